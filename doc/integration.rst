.. ------------------------------------------------------------------
.. integration.rst    choshi-TSYNC notes for chip integration
.. ------------------------------------------------------------------

==============================
choshi-TSYNC Integration Notes
==============================

choshi-TSYNC is a hard macro of 1,676.64 um by 1,122.66 um on IHP SG13G2,
clocked at 8.70 ns. The chip places four copies in a row, one per remote
link. The copies abut east to west, so the tag bus, the register ring and the
scan chains pass from copy to copy through abutted pins without chip-level
wiring. The chip supplies the clocks, resets and scan enable on the north
edge of each copy, the power straps on TopMetal2, the tag router at the west
end of the row, the tag receiver at the east end and the ring master at both
ends.

The figures in these notes come from run R20, the routed macro that was
built with the flow of commit bdaee15 and has the outline and pins of the
earlier runs. Release 1.0 is now run R35: R20 with one antenna diode at an
SRAM input, placed and routed by the flow of commit c522243. R35's LEF
equals R20's, and the own checks on R35 gave R20's clock, hop-slack,
Liberty and scan figures, so the tables keep R20's name. Its sign-off run
meets setup and hold, and the items that remain open for integration are
listed in section 9. Each measured figure names its run.


1 Placement and pins
====================

1.1 Hand-off views
------------------

Table 1 lists the views. ``make views`` writes them from the final database
into ``build/tsync/views``, and ``make gds`` writes the layout to
``build/tsync/6_final.gds``. ``make handoff`` builds both and packs them with
the pin order into ``build/tsync/handoff/``, under the names of Table 1. Its
``manifest.txt`` lists each file with the make target that wrote it and its
SHA-256 checksum. The package of R20 was written in a fresh clone of commit
bdaee15 and holds 12 files.

The repository holds the LEF and the three Liberty models of R20 in
``views/``, beside the pin order. ``make views-commit`` copies them from the
build, and every sign-off run compares them with the views rebuilt from the
database and fails where they differ.

.. list-table:: Table 1. Views
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - File
     - Content
   * - LEF abstract
     - ``tsync.lef``
     - outline, signal pins on Metal3 and Metal4 with their antenna areas,
       supply pins on TopMetal1, obstructions on Metal1 to TopMetal1 over the
       whole outline
   * - Liberty
     - ``tsync_slow.lib``, ``tsync_typ.lib``, ``tsync_fast.lib``
     - port arcs and clock-tree latency at 1.08 V and 125 C, 1.20 V and
       25 C, 1.32 V and -40 C
   * - Netlist
     - ``tsync.v``
     - scan-inserted, routed netlist
   * - SPEF
     - ``tsync_slow.spef``, ``tsync_typ.spef``, ``tsync_fast.spef``
     - extracted parasitics, nominal for typical, capacitance scaled by
       1.12 for slow and 0.88 for fast
   * - SDC
     - ``tsync_func.sdc``, ``tsync_shift.sdc``
     - constraints of the two modes (section 3.2)
   * - GDS
     - ``tsync.gds``
     - layout
   * - Pin order
     - ``pin_order.csv``
     - all pins with their edge, offset, layer and direction

The kit models its SRAMs at the fast corner only at -55 C, so the fast model
combines standard cells at -40 C with SRAMs at -55 C.

Each input pin of the LEF carries the gate area of the cells that it drives
inside the macro (``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``), and
each output pin the diffusion area of its driver (``ANTENNADIFFAREA``), both
on the pin's layer and taken from the kit's cell LEF. Every input drives a
port buffer, so the figures are those of the buffers and of the few cells
that share an input net. The LEF gives no metal area for the macro's own
wiring, and the diodes that the macro places on some input nets are not
counted as diffusion, so the chip's antenna check and repair see each input
as its bare gate area. The chip routes the clocks, resets and ``scan_en`` to
the north pins of four copies and the tag bus, the ring and the scan inputs
to the west pins of copy 0, and its antenna check covers those wires from
these figures.

1.2 Row
-------

All copies are placed in orientation R0, as drawn in the LEF. The four copies
stand at one y, side by side at a pitch of 1,676.64 um, the width of the
macro, so the row measures 6,706.56 um by 1,122.66 um. A mirrored or rotated
copy does not abut its neighbours. Copies are counted 0 to 3 from the west.

1.3 Edge pins
-------------

The 68 pins of the west edge and the 68 pins of the east edge lie on Metal3
at identical offsets. Each east pin of a copy therefore meets the west pin of
the next copy that carries the same signal, with ``_in`` in place of
``_out``. All 68 edge pins hop to the next copy: 55 tag, 9 ring and 4 scan
pins. Offsets count upwards from the south edge to the centre of the pin
shape, which is 0.2 um high and reaches 1.0 um into the macro. Table 2 gives
the groups from south to north at a pitch of 2.52 um. The pin order lists
all pins, and the document choshi-TSYNC Pin Order describes it.

.. list-table:: Table 2. Edge pins, south to north
   :header-rows: 1
   :widths: 30 30 10 30

   * - West edge, inputs
     - East edge, outputs
     - Pins
     - Offsets (um)
   * - ``scan_in[3]`` to ``scan_in[0]``
     - ``scan_out[3]`` to ``scan_out[0]``
     - 4
     - 200.34 to 207.90
   * - ``ring_in_data[7]`` to ``ring_in_data[0]``
     - ``ring_out_data[7]`` to ``ring_out_data[0]``
     - 8
     - 210.42 to 228.06
   * - ``ring_in_valid``
     - ``ring_out_valid``
     - 1
     - 230.58
   * - ``tag_in_time[47]`` to ``tag_in_time[0]``
     - ``tag_out_time[47]`` to ``tag_out_time[0]``
     - 48
     - 233.10 to 351.54
   * - ``tag_in_source[5]`` to ``tag_in_source[0]``
     - ``tag_out_source[5]`` to ``tag_out_source[0]``
     - 6
     - 354.06 to 366.66
   * - ``tag_in_valid``
     - ``tag_out_valid``
     - 1
     - 369.18

The abutment check (``make abutment``) placed two copies of R20 from the LEF
and found no gap between any of the 68 pin pairs.

At the ends of the row, the tag router drives the west tag pins of copy 0 and
the chip's tag receiver takes the east tag pins of copy 3, both with the port
timing of Ports and Registers, section 1. The ring master drives the west
ring pins of copy 0 and receives the east ring pins of copy 3. The chip's
scan source drives ``scan_in`` of copy 0 and observes ``scan_out`` of
copy 3.

1.4 North pins
--------------

The clock, reset and scan-enable pins lie on Metal4 on the north edge, above
the channel of the north SRAM row. Each is 0.2 um wide and reaches 1.0 um into
the macro, and the chip routes to them from the north. Table 3 gives their
offsets, counted eastwards from the west edge of the copy to the pin centre.

.. list-table:: Table 3. North pins
   :header-rows: 1
   :widths: 22 18 60

   * - Pin
     - Offset (um)
     - Driven by the chip
   * - ``scan_en``
     - 737.76
     - 0 in functional operation, 1 during shift, shared by the row
   * - ``rst_core_n``
     - 740.64
     - core reset, active low (section 6)
   * - ``clk_core``
     - 743.52
     - 8.70 ns, one tree for the row (section 2)
   * - ``clk_ring``
     - 746.40
     - 40 ns, one tree for the row
   * - ``rst_ring_n``
     - 749.28
     - ring reset, active low (section 6)

The supply pins are described in section 4.


2 Clocks
========

2.1 Clock pins and modes
------------------------

In functional mode ``clk_core`` runs at 8.70 ns and ``clk_ring`` at 40 ns,
and the two are asynchronous. In shift mode both run at 50 ns (20 MHz) from
one test clock. Each copy contains one clk_core tree and one clk_ring tree,
rooted at its north pins. The two clock gates inside the copy are opened by
``scan_en`` during shift.

2.2 Latency
-----------

The Liberty models carry the latency of each tree as minimum and maximum
clock-tree paths at the ``clk_core`` and ``clk_ring`` pins, measured from the
pin without a driver. The port arcs of the models already contain this
latency, so the chip's timing must not add it again with
``set_clock_latency``. The clock check (``make clock-check``) measures the same
trees on the extracted layout, with the pin driven by ``sg13g2_buf_4`` as in
the SDC, and reports the late arrival with the 5% OCV derate. It gives the
same figures in both modes. Table 4 gives both for clk_core and Table 5 for
clk_ring, at the rising edge.

.. list-table:: Table 4. clk_core latency inside one copy, run R20 (ns)
   :header-rows: 1
   :widths: 13 12 12 19 19 12 13

   * - Corner
     - Liberty min
     - Liberty max
     - Clock check, all clock pins
     - Clock check, port registers
     - Skew
     - Run
   * - slow
     - 1.482
     - 1.837
     - 1.688 to 2.061
     - 1.807 to 1.856
     - 0.373
     - R20
   * - typical
     - 0.941
     - 1.186
     - 1.066 to 1.324
     - 1.153 to 1.184
     - 0.258
     - R20
   * - fast
     - 0.652
     - 0.821
     - 0.730 to 0.908
     - 0.792 to 0.820
     - 0.177
     - R20

.. list-table:: Table 5. clk_ring latency inside one copy, run R20 (ns)
   :header-rows: 1
   :widths: 16 18 18 34 14

   * - Corner
     - Liberty min
     - Liberty max
     - Clock check, all clock pins
     - Run
   * - slow
     - 1.245
     - 1.308
     - 1.408 to 1.474
     - R20
   * - typical
     - 0.792
     - 0.835
     - 0.889 to 0.934
     - R20
   * - fast
     - 0.550
     - 0.582
     - 0.610 to 0.643
     - R20

The specification's limits for clk_core inside a copy are an insertion delay
of at most 2.7 ns at the slow corner and a skew of at most 0.6 ns, both read
from the clock check, and R20 meets both. The specification also requires
the 113 port registers to lie within 0.1 ns of one another at every corner.
Their spread, the width of the port-register column of Table 4, is at most
0.048 ns (slow) and meets that limit at every corner in both modes. The worst
slew on the clock paths is 0.233 ns (clk_core at slow), against the clock
check's limit of 1.0 ns.

2.3 Balancing the four copies
-----------------------------

The chip drives the four ``clk_core`` pins from one tree and balances them to
one another. The copies are identical, so equal arrivals at the four pins
also give equal arrivals at their port registers. The chip's tree sees each
pin as a sink with the latency of Table 4 behind it. Chip registers that
exchange data with the row (tag router, tag receiver, ring master) are
balanced against the port registers of the copies rather than against their
pins.

The hop between neighbouring copies is short, and its hold slack is small
(section 3.1), with the spread of the port registers inside a copy already
taken from it. Any amount by which clk_core reaches an east copy later than
its west neighbour comes out of that slack, together with the OCV of the
chip's tree below the point where the two branches part. The difference must
stay well below the hold slack of the tag hop at the fast corner (Table 6).
Where the chip cannot balance the pins closely, it lets the clock reach the
east copies first, because the setup slack of the hop is far larger than its
hold slack.
The same rule holds for ``clk_ring`` and for the test clock in shift mode,
with the ring and scan hops.


3 Timing at the boundary
========================

3.1 Abutted hop
---------------

The hop runs from a port register of one copy through its output buffer and
the abutted pins into the input buffer and port register of the next copy.
The abutment check times two copies from the LEF and the Liberty models at
the slow and fast corners in both modes. Both copies hang on one clock net,
so they see the same arrival at their pins, and the capturing copy's share of
the 5% OCV derate is taken off the slack. Table 6 gives the result in
functional mode. In shift mode the hold slacks are the same, and the setup
slacks grow with the 50 ns period.

.. list-table:: Table 6. Hop slack of two abutted copies, functional mode, run R20 (ns)
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Hop
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Run
   * - tag
     - 5.433
     - 0.913
     - 7.284
     - 0.308
     - R20
   * - scan
     - 6.165
     - 1.542
     - 7.505
     - 0.620
     - R20
   * - ring
     - 33.787
     - 1.931
     - 37.489
     - 0.719
     - R20

The slacks contain the spread of the port registers (section 2.2), because
each port arc of the models carries the latency of its own register. The
check covers two copies at equal clock arrival. Four copies, the chip's tree
and the chip's OCV are not covered, and the chip's timing of the row must add
them.

3.2 Constraints by mode
-----------------------

The macro is constrained in two modes, each by one SDC file. Table 7 gives
what each file sets and what it holds constant. Both files set a setup
uncertainty of 0.26 ns, a hold uncertainty of 0.05 ns, a derate of 0.95 early
and 1.05 late on cell and net delays, a fanout limit of 8 and a load of
20 fF on the outputs. Port delays, drivers and loads are those of Ports and
Registers, section 1. In shift mode the tag and ring ports keep their
functional delays, because the neighbouring copies shift at the same time.

.. list-table:: Table 7. Modes
   :header-rows: 1
   :widths: 10 20 20 25 25

   * - Mode
     - File
     - Clocks
     - Held constant
     - Exceptions
   * - func
     - ``constraints/tsync_func.sdc``
     - clk_core 8.70 ns and clk_ring 40 ns, asynchronous
     - ``scan_en`` at 0, so the flip-flops take their functional data and
       the clock gates follow their enables
     - crossing from clk_ring to clk_core within 17.40 ns and back within
       8.70 ns, without hold, and reset pins within 8.70 ns of their
       synchronizers, without hold
   * - shift
     - ``constraints/tsync_shift.sdc``
     - both 50 ns from one source, related
     - ``scan_en`` at 1, so the flip-flops take their scan inputs, the clock
       gates are open and the synchronized resets are inactive
     - reset pins within 8.70 ns of their synchronizers, without hold

Port delays count from the clock arrival at the register nearest the mean
arrival over all registers of the macro. A procedure that the sign-off
command supplies to the SDC (``at_mean_arrival``) picks that register, so both
files read only where that command is installed. The reasons for the
exceptions are written in the files.

The chip times the row with the Liberty models, which already contain the
exceptions. Its own SDC holds ``scan_en`` at 0 in functional mode and at 1
in shift mode, as above.


4 Power
=======

4.1 Supply pins
---------------

The VDD and VSS pins are the TopMetal1 straps of the macro's grid. They run
north to south across the full height, 2.20 um wide at a pitch of 75.60 um
for each net, with each VSS strap 37.80 um west of a VDD strap. Four shorter
VSS shapes on TopMetal1 belong to the pin as well. The macro has no ring and
no shape on TopMetal2. Table 8 gives the positions in the LEF of R20,
counted eastwards from the west edge to the centre of each strap.

.. list-table:: Table 8. Supply pins on TopMetal1, LEF of run R20
   :header-rows: 1
   :widths: 10 10 36 14 30

   * - Net
     - Shapes
     - Centres (um)
     - Width (um)
     - North-south extent (um)
   * - VDD
     - 22
     - 59.08 to 1,646.68 at 75.60
     - 2.20
     - 0 to 1,122.66
   * - VSS
     - 22
     - 21.28 to 1,608.88 at 75.60
     - 2.20
     - 0 to 1,122.66
   * - VSS
     - 1
     - 806.48
     - 2.20
     - 6.93 to 212.31
   * - VSS
     - 1
     - 1,490.22
     - 1.64
     - 883.89 to 1,115.32
   * - VSS
     - 1
     - 1,638.68
     - 2.20
     - 6.93 to 212.31
   * - VSS
     - 1
     - 1,654.64
     - 2.20
     - 687.33 to 1,115.32

4.2 Chip straps
---------------

The chip's TopMetal2 straps run east to west across the row and connect to
the TopMetal1 pins through TopVia2 wherever they cross a pin of their own
net. The four copies stand at one y, so one set of straps serves the row. A
2.20 um pin holds one column of TopVia2 (0.90 um vias inside 0.50 um of
TopMetal1 enclosure, rules TV2.a and TV2.c), which needs 1.9 um of width.
The VSS shape of 1.64 um is too narrow for it.

The IR analysis of the macro assumes the straps of Table 9, which
``IR_STRAP_PITCH``, ``IR_STRAP_WIDTH`` and ``IR_STRAP_OFFSET`` in the Makefile
set. ``make ir-sources`` writes the feed points where these straps cross the
TopMetal1 pins, and it skips every TopMetal1 piece narrower than 1.9 um.

.. list-table:: Table 9. Chip straps assumed for the IR feed points
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Layer and direction
     - TopMetal2, east to west across the row
   * - Width
     - 10 um
   * - Pitch of each net
     - 100 um
   * - VDD strap centres above the south edge
     - 25 um and every 100 um above, 11 straps up to 1,025 um
   * - VSS strap centres
     - 50 um above each VDD strap, 11 straps up to 1,075 um
   * - Space between neighbouring straps
     - 40 um
   * - Feed points
     - 242 on VDD, 250 on VSS

The 1.64 um shape at x = 1,490.22 um crosses the VSS straps at 975 um and
1,075 um, but it carries no feed point, so the chip need not place a TopVia2
there. The IR analysis of R20 ran with the 250 VSS points and no feed on
that shape. Straps at another offset or pitch give other feed points, and
the drop has not been analysed for them. The TopMetal1 pins also reach the
north and south edges, but the analysis assumes no feed there.

TopMetal2 lines must stay 5.0 um apart where at least one of them is wider
than 5.0 um and they run side by side for more than 50.0 um (rule TM2.bR of
the kit's SG13G2 layout rules, section 5.25). The assumed straps are 10 um
wide and run the length of the row, so the rule applies between them, and
their space of 40 um meets it. It applies equally to any other TopMetal2
line that the chip lays beside them, rings included. The macro adds no
TopMetal2 (section 8), so the chip's DRC decides TM2.bR over the row.

4.3 IR-drop budget
------------------

The specification's limit of 3% per rail covers the whole static drop from
the chip's supply to the cells. The chip's drop up to the feed points and the
macro's drop from them add, so the limit is shared. These notes give the
macro 0.5% per rail, about two and a half times the drop measured in R20,
to leave room for a new placement and for the estimate in its power. The chip
keeps 2.5% per rail from its supply pins to the feed points, including the
TopMetal2 straps and the TopVia2 at the crossings. Table 10 gives the shares
at 1.20 V. The macro's own sign-off judges its drop against the full 3%, so
the shares of Table 10 are the ones the chip plans with.

.. list-table:: Table 10. IR-drop budget per rail, run R20
   :header-rows: 1
   :widths: 12 18 34 28 8

   * - Level
     - Share
     - Covers
     - Drop
     - Run
   * - Macro
     - 0.5% (6 mV)
     - feed points to the cells
     - 0.19% on VDD (2.34 mV) and 0.19% on VSS (2.29 mV), at 34.99 mW
     - R20
   * - Chip
     - 2.5% (30 mV)
     - supply pins to the feed points
     - not analysed
     - n/a
   * - Total
     - 3% (36 mV)
     -
     -
     -

The sign-off command analysed the macro's drop statically, with ideal
supplies at the feed points of Table 9. The power of 34.99 mW is that of the
testbench workload in functional mode at the typical corner. Its activity
comes from a run without cell delays, which leaves out glitch power, so the
power and the drop are estimates. At 1.20 V the power of R20 comes to about
29 mA per copy and 117 mA for the row.


5 Scan
======

5.1 Chains
----------

Each copy has four scan chains that enter on ``scan_in[3:0]`` on the west
edge and leave on ``scan_out[3:0]`` on the east edge. Abutment continues chain
i of one copy into chain i of the next, so the row has four chains of four
segments each. ``scan_en`` is shared by the row, and shift runs at 20 MHz with
``scan_en`` high. Each chain starts and ends on a clk_core flip-flop of the
port branch of the tree, so the hop between copies stays within one clock. A
lockup latch sits inside the copy wherever a chain passes between clk_core
and clk_ring flip-flops. Table 11 gives the chain lengths.

.. list-table:: Table 11. Scan chains, run R20 (placement of R14)
   :header-rows: 1
   :widths: 12 22 22 26 18

   * - Chain
     - Flip-flops per copy
     - Lockup latches per copy
     - Flip-flops in the row of four
     - Run
   * - 0
     - 764
     - 2
     - 3,056
     - R20
   * - 1
     - 765
     - 0
     - 3,060
     - R20
   * - 2
     - 765
     - 2
     - 3,060
     - R20
   * - 3
     - 765
     - 2
     - 3,060
     - R20

The chains are stitched at placement, and R20 takes its placement from run
R14, whose scan report gives these lengths. The longest chain sets the load
of the row at 3,060 shift cycles (153 us at 50 ns).

5.2 Reset synchronizers in a pattern
------------------------------------

The flip-flops of both reset synchronizers are on the chains. The
synchronized reset is forced inactive while ``scan_en`` is 1, so shifting
cannot reset the design. During capture, however, ``scan_en`` is 0 and the
synchronized reset follows the second flip-flop of its synchronizer. Each
scan pattern must therefore load 1 into both flip-flops of each reset
synchronizer, with ``rst_core_n`` and ``rst_ring_n`` held high through load,
capture and unload. Table 12 lists the four flip-flops by their names in the
netlist.

.. list-table:: Table 12. Reset synchronizer flip-flops
   :header-rows: 1
   :widths: 50 20 30

   * - Instance
     - Clock
     - Value loaded
   * - ``u_core_reset/first_stage$_DFF_PN0_``
     - clk_core
     - 1
   * - ``u_core_reset/second_stage$_DFF_PN0_``
     - clk_core
     - 1
   * - ``u_ring_reset/first_stage$_DFF_PN0_``
     - clk_ring
     - 1
   * - ``u_ring_reset/second_stage$_DFF_PN0_``
     - clk_ring
     - 1

A 0 in a second flip-flop would reset the registers of its clock as soon as
``scan_en`` falls. A 0 in a first flip-flop would move into the second at the
capture edge and reset them before unload. In either case the captured state
is lost. The synchronizer that carries the core reset into the ring node
(``u_ring/u_core_reset_sync``) resets nothing and may take any value.

A pattern is applied in three steps.

#. Load. With both reset pins high and ``scan_en`` at 1, the pattern is
   shifted in. It holds 1 in all four reset synchronizer flip-flops.
#. Capture. ``scan_en`` falls to 0 and the capture clock pulses are applied.
   The second flip-flops hold 1, and the first flip-flops capture 1 from
   their high reset pins, so both synchronized resets stay inactive.
#. Unload. ``scan_en`` rises to 1 and the captured state is shifted out while
   the next pattern is shifted in.

The scan simulation (``make scan-sim``) ran on the placed database of R20,
which is the placement of R14, so its chains are those of Table 11. It ended
SCAN PASS. It simulates one copy, not the row. It applied these three steps to three random
patterns with all four synchronizer flip-flops loaded with 1, and in each
pattern all 3,059 unloaded bits matched the prediction with no flip-flop
reset. With 0 loaded into either flip-flop of the core reset synchronizer, the
capture cleared all 537 clk_core flip-flops that the synchronized reset
reaches. A 0 in the ring reset synchronizer was not simulated.


6 Resets and start-up
=====================

6.1 Reset pins
--------------

Each clock domain has its own active-low reset pin. The reset asserts
asynchronously and is released through a two-flop reset synchronizer in its
domain. The chip's reset nets therefore need no timing against the clocks,
apart from the 8.70 ns from the pin to the synchronizers that the SDC bounds
inside the macro. Both clocks must run during a reset. Table 13 gives the
minimum lengths, which are derived in the specification, section 3.6.

.. list-table:: Table 13. Resets
   :header-rows: 1
   :widths: 16 24 30 30

   * - Pin
     - Minimum low
     - Synchronizer
     - Length set by
   * - ``rst_core_n``
     - 160 ns (four clk_ring cycles)
     - ``u_core_reset`` on clk_core
     - the ring node must see the core reset and withdraw its request
   * - ``rst_ring_n``
     - 80 ns (two clk_ring cycles)
     - ``u_ring_reset`` on clk_ring
     - the core must see the request fall and lower its acknowledge

The ring node sees the synchronized core reset through a further two-flop
synchronizer on clk_ring (``u_ring/u_core_reset_sync``).

6.2 Order and start-up
----------------------

The resets may be asserted alone or together and released in either order.
The four copies may share their reset pins or have their own. At power-up
both resets are asserted with both clocks running. After the release of
``rst_core_n`` the binner clears its banks in 512 clk_core cycles (4.5 us),
then sets STATUS.ready, and the first window opens in the same cycle. A ring
packet whose request point comes at the fourth clk_ring edge after the
synchronized core reset goes high, or later, is performed, and an earlier one
is answered 0x03 (Ports and Registers, section 7.2).

Each copy is then started in this order.

#. ID is read and checked against the ID of the release (Table 17).
#. TWIDDLE_ADDRESS is written with 1, and the 255 twiddle entries are written
   to TWIDDLE_DATA in order.
#. SOURCE, TRACK, ACQUIRE and LOOP are written where they differ from the
   reset values. When both k values rise, TRACK goes before ACQUIRE so that
   no write breaks the rule k_acq <= k_trk + 6. The macro is built with one
   butterfly lane, so w_acq must be at least 15 and w_trk at least 12.
#. OFFSET_LOW, OFFSET_HIGH and DRIFT are written if an estimate is known.
#. CONTROL is written with enable = 1.

The twiddle load takes 255 packets, about 163 us per copy. The twiddle table
keeps its contents through any reset, so it is loaded only after power-up.
All registers return to their reset values on a core reset, and the engine
is disabled until CONTROL is written again. Every CONTROL write sets the
enable bit from bit 0, so a restart of a running copy is written as
0x00000003.

After the engine is enabled, an acquisition takes 24,275 clk_core cycles
(about 211 us) from the close of its 2^15-cycle window to the corrected
offset, and each tracking correlation 2,403 cycles (about 21 us) after its
2^12-cycle window, at the reset values.

6.3 Reset of one copy in the row
--------------------------------

A core reset of one copy stops the tag bus at that copy, so the copies east
of it see no tags until it is out of reset. Their current windows count
fewer tags and can give invalid results. Where that matters, those copies are
restarted (CONTROL.restart) after the reset. A ring reset of one copy leaves
its core and the tag bus running, and only the ring packets passing it at
the time are lost.


7 Register ring chain
=====================

The ring master drives ``ring_in`` of copy 0, and ``ring_out`` of copy 3
returns to the master. Each copy delays the ring by one clk_ring cycle, so a
packet crosses the row in four cycles plus the chip's own wiring. A packet is
addressed by its hop count. Table 14 gives the hop count of each copy and
byte 0 as it returns to the master.

.. list-table:: Table 14. Hop counts
   :header-rows: 1
   :widths: 40 30 30

   * - Copy, west to east
     - Hop count sent
     - Byte 0 returned
   * - 0
     - 0
     - 0xFC
   * - 1
     - 1
     - 0xFD
   * - 2
     - 2
     - 0xFE
   * - 3
     - 3
     - 0xFF

A packet is 15 bytes, and packets are separated by at least one idle cycle.
One packet thus takes 16 clk_ring cycles (640 ns). At the rated clock periods
each copy finishes its own access within the packet that carries it, so
packets to any copies may follow one another at that spacing. A returned
status of 0x00 means that no copy acted, which points to a hop count of 4 or
more. Status codes and packet formats are given in Ports and Registers,
section 3.

A ring reset of any copy cuts the packets that are passing it at the time,
including replies from copies west of it on their way to the master. A packet
that does not return whole has an unknown outcome. Before a write is sent
again, the register is read back.


8 Keep-outs, layers and fill
============================

Table 15 gives what the macro occupies on each layer over its outline and
what it leaves to the chip.

.. list-table:: Table 15. Layers over the macro
   :header-rows: 1
   :widths: 20 50 30

   * - Layer
     - Over the macro
     - Checked
   * - Metal1 to Metal5
     - signals and grid of the macro, obstructed in the LEF over the whole
       outline
     - LEF of R20
   * - TopMetal1
     - supply pins of the macro, obstructed elsewhere over the outline
     - LEF of R20
   * - TopMetal2
     - free for the chip, no shape of the macro
     - ``make topmetal2`` on the GDS and database of R20

The copies abut with no gap and need no halo between them. The macro keeps
its standard cells 7.68 um inside its east and west edges and 7.56 um inside
its north and south edges, and the SRAM keep-outs lie inside the outline. The
chip therefore needs no placement halo for the macro's sake, and its router
keeps its own spacing to the outline through the LEF obstructions.

Routing of the macro does come close to its edges. In the GDS of R20, taking
each layer's bounding box over the whole layout, Metal2 comes within 0.85 um
of the west edge and 4.22 um of the east edge, Metal4 within 0.85 um and
8.54 um, and Metal5 within 0.82 um and 8.50 um. The Metal3 pins with their wires touch both edges. At each of the three seams
of the row these shapes of two copies face one another with no obstruction
between them. No DRC of abutted copies has been run, so the chip's DRC of the
row must cover the seams.

The macro holds no metal fill, and no density check has been run on R20.
The sign-off DRC of R20 checked the seven SRAMs as black boxes. In the LEF
of R20, TopMetal1 covers about 6% of the outline and TopMetal2 none. The
kit's minimum global densities (35% on Metal1 to Metal5, 25% on TopMetal1 and
TopMetal2) are therefore judged on the chip, whose fill must cover the macro
or whose totals must meet them without it.


9 Open items
============

The sign-off runs of R20 and R35 meet setup at the slow corner (+0.377 ns)
and hold at the fast corner (+0.047 ns), and ended SIGNOFF PASS. The project's own
checks all passed, and ``signoff/pending`` is empty. The outline, the pins and the supply pins
are fixed with the RTL, so no repair changes them. A new run would renew the
Liberty models and Tables 4 to 6. Table 16 lists what remains open for
integration.

.. list-table:: Table 16. Open items of runs R20 and R35
   :header-rows: 1
   :widths: 26 30 44

   * - Item
     - State in R20 and R35
     - Effect on integration
   * - Strict antenna deck
     - R20: the net into B_ADDR[7] of FFT bank 1 at 270.8 against the
       kit's limit of 200. R35 has a diode at that pin and passes the
       own check (bar 220); three SRAM inputs stand at 200.1, 208.1 and
       208.4.
     - Use R35, not R20. The chip's antenna check with the strict deck
       must cover the nets of the macro, and the three nets over 200
       stand in it.
   * - DRC of abutted copies
     - run on R20's GDS by ``make seam-drc`` with two and with four copies:
       no marker at a seam that one copy lacks
     - The chip's DRC of the row still covers the seams with the chip's own
       layers over them (section 8).
   * - Density and fill
     - density not checked, no metal fill in the macro
     - The chip's fill must cover the macro, or the chip's totals must meet
       the kit's minimum densities without it (section 8).
   * - SRAMs in the sign-off DRC
     - checked as black boxes
     - The chip's DRC must cover the inside of the SRAMs, with the kit's SRAM
       layouts merged.
   * - Buffers at rule misses
     - placed 25 to 673 um from their drivers, because the rows near many
       drivers are full
     - Internal to the macro. Every net met its slew and capacitance limits
       once extracted, and the timing of the views includes these wires.

10 Release 1.1
==============

Release 1.1 is run R36, the ECO of the source masks and the validity
patch on release 1.0's database (R35). Its outline, pins, pin order and LEF pins equal
release 1.0's, and its LEF and Liberty models are in ``views/eco1/``.
Sections 1 to 9 hold for it except where this section says otherwise.
Beside the masks it mends three faults of release 1.0 (choshi-TSYNC
Releases, section 1.3). A window with an empty local or remote histogram
gives an invalid result, so a silent remote link counts towards the loss
of lock instead of moving the offset, STATUS.locked is 0 after any
accepted invalid result, and a loss count written below the current
invalid count ends tracking at the next invalid result.

10.1 Register map
-----------------

Table 17 gives the registers that changed. Software written for release
1.0 must write 0x3F into both mask fields of SOURCE to keep its behaviour
(Ports and Registers, section 4.2).

.. list-table:: Table 17. Changed registers of release 1.1
   :header-rows: 1
   :widths: 10 14 26 50

   * - Addr
     - Name
     - Reset value
     - Change
   * - 0x00
     - ID
     - 0x54530101
     - new revision (release 1.0: 0x54530100)
   * - 0x02
     - SOURCE
     - 0x3F3F0100
     - local mask in bits 21 to 16 and remote mask in bits 29 to 24, both
       reset to 0x3F

10.2 Scan chains
----------------

The 12 mask registers are spliced into chain 2, between
``u_regs/write_data[23]`` and ``u_regs/write_data[20]``, both clk_core
registers of the register file. Table 18 gives the chain lengths of R36.
The longest chain now sets the load of the row at 3,108 shift cycles
(155.4 us at 50 ns).

.. list-table:: Table 18. Scan chains, run R36
   :header-rows: 1
   :widths: 12 22 22 26 18

   * - Chain
     - Flip-flops per copy
     - Lockup latches per copy
     - Flip-flops in the row of four
     - Run
   * - 0
     - 764
     - 2
     - 3,056
     - R36
   * - 1
     - 765
     - 0
     - 3,060
     - R36
   * - 2
     - 777
     - 2
     - 3,108
     - R36
   * - 3
     - 765
     - 2
     - 3,060
     - R36

The scan simulation of the own checks (``make final-scan-sim`` in
``make eco1-own-checks``) traced these chains on R36's final database and
ended SCAN PASS: every chain shifts its bits out unchanged after its own
length, three patterns with 1 in every synchronizer flop unload all 3,071
bits as predicted, and a 0 in either core synchronizer stage resets all
549 clk_core flops at capture (the 537 of release 1.0 and the 12 mask
registers), as section 5.2 describes.

10.3 Clock
----------

The new registers hang on two new leaves of six registers each, copies of
neighbouring leaf buffers driven from those buffers' own input nets, so
every leaf keeps eight sinks or fewer. Tables 19 and 20 give the latency
and the hop slack of R36 in the form of Tables 4 and 6.

.. list-table:: Table 19. clk_core and clk_ring inside one copy, run R36, clock check (ns)
   :header-rows: 1
   :widths: 14 18 14 24 16 14

   * - Corner
     - clk_core insertion
     - clk_core skew
     - Port registers
     - clk_ring insertion
     - Run
   * - slow
     - 2.062
     - 0.374
     - 1.806 to 1.850
     - 1.479
     - R36
   * - typical
     - 1.331
     - 0.265
     - 1.153 to 1.180
     - 0.937
     - R36
   * - fast
     - 0.929
     - 0.199
     - 0.791 to 0.817
     - 0.645
     - R36

.. list-table:: Table 20. Hop slack of two abutted copies, functional mode, run R36 (ns)
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Hop
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Run
   * - tag
     - 5.353
     - 0.912
     - 7.257
     - 0.307
     - R36
   * - scan
     - 6.159
     - 1.549
     - 7.503
     - 0.621
     - R36
   * - ring
     - 33.482
     - 2.084
     - 37.392
     - 0.745
     - R36

The insertion delays are the late arrivals with the 5% OCV derate, and the
port-register spread is 0.043 ns at slow, within the specification's
0.1 ns.

10.4 Open items of release 1.1
------------------------------

The macro carries no metal or active fill, in release 1.0 as in 1.1. The
kit's density deck on the GDS of R20 and R22 (not run on R35 or R36) read Activ at 34.2% (minimum
35%), Metal1 to Metal5 at 18% to 32% (minimum 35%), TopMetal1 at 5.9% and
TopMetal2 at 0% (minimum 25%), over the whole outline. The chip's fill
must cover the macro's area.

The kit's antenna deck with a driver or diode counted only from the metal
that joins it (the strict copy of the kit's deck, ``make antenna-strict``)
marks three nets into SRAM inputs in R35 and R36, at cumulative ratios of
200.1, 208.1 and 208.4 against the kit's limit of 200; they stand under the
check's bar of 220. R20, R22 and R33 also had the net into B_ADDR[7] of
``u_fft/u_fft_bank1`` at 270.8, which has a diode at its pin from R35 on.
The sign-off command's antenna check passes all these layouts.


11 Release 2.0: two-lane derivative
===================================

Release 2.0 is the two-lane derivative ``tsync_l2``, run R34 (run record
"R32 to R34"). It has the ports, registers, modes and pin order of
release 1.1 with ``LANES = 2``, on a larger outline of its own. Sections
2 to 8 hold for it except where this section gives other figures. A row of copies must be all of release
2.0 or all of release 1.x, because the pin offsets differ (section 11.2).

11.1 Views
----------

``make l2-handoff`` writes the package of release 2.0 from the clock
ECO's database into ``build/tsync_l2_clock/handoff/``, with the files and
names of Table 1 and a manifest of their checksums. The LEF and the three
Liberty models are also held in ``views/l2/``, beside the pin order, and
every sign-off run of the derivative compares them with the rebuilt ones.
The Liberty models carry the clock-tree latency in the same form as
release 1.x (section 2.2).

11.2 Outline and pins
---------------------

The outline is 1,832.64 um by 1,224.72 um, so the row of four measures
7,330.56 um by 1,224.72 um, with the copies at a pitch of 1,832.64 um in
orientation R0. The 68 edge pins of each side lie on Metal3 at a pitch of
2.10 um, and the north pins on Metal4 at 2.88 um. Table 21 gives the
offsets, counted as in Tables 2 and 3. The order of the pins is that of
release 1.x, but every offset differs, so a tag router, tag receiver or
ring master built for one release does not meet the pins of the other.

.. list-table:: Table 21. Pin offsets of release 2.0 against release 1.x (um)
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - Release 2.0
     - Release 1.x
   * - ``scan_in`` and ``scan_out``, bits 3 to 0
     - 202.44 to 208.74
     - 200.34 to 207.90
   * - ``ring_in_data`` and ``ring_out_data``, bits 7 to 0
     - 210.84 to 225.54
     - 210.42 to 228.06
   * - ``ring_in_valid`` and ``ring_out_valid``
     - 227.64
     - 230.58
   * - ``tag_in_time`` and ``tag_out_time``, bits 47 to 0
     - 229.74 to 328.44
     - 233.10 to 351.54
   * - ``tag_in_source`` and ``tag_out_source``, bits 5 to 0
     - 330.54 to 341.04
     - 354.06 to 366.66
   * - ``tag_in_valid`` and ``tag_out_valid``
     - 343.14
     - 369.18
   * - ``scan_en``, ``rst_core_n``, ``clk_core``, ``clk_ring``, ``rst_ring_n``
     - 778.08 to 789.60
     - 737.76 to 749.28

The abutment check placed two copies of R34 from the LEF and found no gap
between any of the 68 pin pairs.

11.3 Clock latency
------------------

Table 22 gives the latency of both trees of R34 in the form of Table 4.
The chip balances the four ``clk_core`` pins to one another as in section
2.3, against the latency of this table, and balances its own registers
that exchange data with the row against the port registers.

.. list-table:: Table 22. Latency inside one copy, run R34, clock check and Liberty (ns)
   :header-rows: 1
   :widths: 11 13 13 19 18 11 15

   * - Corner
     - clk_core Liberty min, max
     - clk_ring Liberty min, max
     - Clock check, clk_core pins
     - Clock check, port registers
     - Skew
     - Clock check, clk_ring pins
   * - slow
     - 1.679, 2.078
     - 1.511, 1.556
     - 1.899 to 2.318
     - 1.960 to 2.057
     - 0.419
     - 1.691 to 1.739
   * - typical
     - 1.074, 1.333
     - 0.968, 0.994
     - 1.207 to 1.479
     - 1.248 to 1.308
     - 0.272
     - 1.075 to 1.102
   * - fast
     - 0.750, 0.934
     - 0.676, 0.692
     - 0.834 to 1.027
     - 0.860 to 0.903
     - 0.193
     - 0.743 to 0.759

Against release 1.x the clk_core tree of release 2.0 is about 0.26 ns
longer at slow, so a chip tree balanced for one release is off by that
much for the other. The tag hop between two copies has +0.408 ns of hold
slack at fast and +5.116 ns of setup slack at slow in functional mode
(``make l2-own-checks``, abutment).

11.4 Power
----------

The supply pins are TopMetal1 straps, 2.20 um wide, full height, with 24
VDD straps at 59.08 um to 1,797.88 um and 24 VSS straps at 21.28 um to
1,760.08 um, both at a pitch of 75.60 um, and two shorter VSS shapes at
806.48 um (6.93 um to 212.31 um) and 1,577.12 um (982.17 um to
1,217.79 um). The chip straps of Table 9 cross them at 288 VDD and 292 VSS
feed points, which ``flow/checks/ir_sources_l2.toml`` lists.

The sign-off command's static analysis of R34 with ideal supplies at those
points read 0.160% (1.92 mV) on VDD and 0.156% (1.87 mV) on VSS at
42.1 mW, the workload's power at the typical corner. That is well within
the macro's share of 0.5% per rail in Table 10, which holds for release
2.0 as well. At 1.20 V the power comes to about 35 mA per copy and 140 mA
for the row.

11.5 Density, antennas and TopMetal2
------------------------------------

The macro carries no fill. The kit's density deck on R34's GDS read the
layers of Table 23 over the whole outline, so the chip's fill must bring
Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 up to their minimums
over the macro.

.. list-table:: Table 23. Density of release 2.0, R34's GDS
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - Density
     - Kit's minimum
   * - Activ
     - 33.78%
     - 35%
   * - GatPoly
     - 17.94%
     - 15%
   * - Metal1, Metal2, Metal3
     - 30.88%, 23.21%, 29.14%
     - 35%
   * - Metal4, Metal5
     - 22.78%, 14.64%
     - 35%
   * - TopMetal1, TopMetal2
     - 5.81%, 0.00%
     - 25%

The kit's antenna deck with a diode counted only where it joins at or
below a layer (``make antenna-strict``) found no ratio over 220 on R34's
GDS. Three SRAM inputs stand at 208.7, 204.6 and 204.1 against the kit's
200 (``u_fft/u_fft_bank2`` A_BIST_DIN[28] and A_BIST_BM[5],
``u_fft/u_twiddle`` A_BIST_DIN[26]), and two SRAM inputs carry a diode
placed by the flow for that deck (run record "R28 to R31", section 4). The
chip's antenna check with the strict deck should expect those three nets.

The macro has no shape on TopMetal2 (``make topmetal2`` on R34's GDS and
database), which is the chip's layer for its straps.

11.6 Four copies in a row
-------------------------

The seam DRC (``make seam-drc`` with the kit's main rules) on R34's GDS
found no marker at the seam of two copies, nor with ``SEAM_COPIES=4`` at
the three seams of four copies, that one copy alone lacks. The copies abut with no gap, as in
section 8, and the chip's DRC of the row covers the seams with its own
layers over them. The two-copy timing check covers the tag, ring and scan
hops (section 11.3). A row of four was not timed flat.

11.7 What was run
-----------------

On R34 the sign-off command ran with the release bars in both modes at the
three corners, and the own checks, the scan shift simulation of the final
netlist, the density deck and the seam DRC ran as this section states. Flat timing of a row of
four copies, the chip's tree and the chip's IR drop up to the feed points
were not run. The sign-off DRC checks the SRAMs as black boxes, and the
seam DRC reads their layouts.
