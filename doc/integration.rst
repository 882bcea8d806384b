.. ------------------------------------------------------------------
.. integration.rst    choshi-TSYNC notes for chip integration
.. ------------------------------------------------------------------

==============================
choshi-TSYNC Integration Notes
==============================

choshi-TSYNC is placed four times in a row on the chip, one copy per remote
link. The copies abut east to west, so the tag bus, the register ring and the
scan chains pass from copy to copy without chip-level wiring. The chip
supplies the clocks, resets and scan enable on the north edge, the power
straps on TopMetal2, the tag router at the west end of the row and the ring
master at both ends.


1 Abutment
==========

The east edge of one copy abuts the west edge of the next. All copies have
the same orientation. The 68 tag, ring and scan pins of each edge lie on
Metal3 within the tag band, and each east pin has the same offset as its
partner on the west edge, so the pins of neighbouring copies meet directly.
Table 1 lists the pairs.

.. list-table:: Table 1. Abutted pin pairs
   :header-rows: 1
   :widths: 40 40 20

   * - East pins of a copy
     - West pins of the next copy
     - Pins
   * - ``tag_out_valid``, ``tag_out_source``, ``tag_out_time``
     - ``tag_in_valid``, ``tag_in_source``, ``tag_in_time``
     - 55
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_in_valid``, ``ring_in_data``
     - 9
   * - ``scan_out[3:0]``
     - ``scan_in[3:0]``
     - 4

Each copy is signed off alone with the port delays of Ports and Registers,
section 1. They count from the mean clock arrival over the macro's
registers, and every port has a minimum delay of 0. The port registers are
clocked about 0.2 ns ahead of that mean at the slow corner (Specification,
section 12.6). The hop between two copies runs from a
port register of one copy to a port register of the next through one buffer
on each side. Its setup path is short. Its hold margin is small, about
0.07 ns at the fast corner before the hold time of the capturing flip-flop is
credited, as derived in the specification, section 13.5. The chip must keep
the difference between the clk_core arrivals at the pins of neighbouring
copies well inside that margin. Two abutted copies are to be checked from the
Liberty models and the LEF at the slow and fast corners in both modes
(``make abutment``).

On the routed macro of run R10 the check is clean at both corners in both
modes. The tag hop has a hold slack of 0.143 ns at the fast corner and a
setup slack of 5.373 ns at the slow corner, and the scan hop 0.349 ns of
hold at fast.

The tag router drives the west pins of the west-most copy and must meet the
same port timing. The east pins of the east-most copy drive the chip's tag
receiver with the output timing of Ports and Registers, section 1.


2 Register ring chain
=====================

The ring master drives ``ring_in`` of the west-most copy, and ``ring_out`` of
the east-most copy returns to the master. Each copy delays the ring by one
clk_ring cycle, so a packet crosses the row in four cycles plus the chip's
own wiring. A packet is addressed by its hop count. Table 2 gives the hop
count of each copy and byte 0 as it returns to the master.

.. list-table:: Table 2. Hop counts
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
One packet thus takes 16 clk_ring cycles (640 ns). Each copy finishes its own
access within the packet that carries it, so packets to any copies may follow
one another at that spacing. A returned status of 0x00 means that no copy
acted, which points to a hop count of 4 or more. Status codes and packet
formats are given in Ports and Registers, section 3.

A ring reset of any copy cuts every packet that is passing it at the time,
including replies from copies west of it on their way to the master. A packet
that does not return whole has an unknown outcome. Before a write is sent
again, the register is read back.


3 Clocking
==========

``clk_core`` (8.70 ns) and ``clk_ring`` (40 ns) enter on Metal4 on the north
edge. They are asynchronous to each other. Inside the macro the clk_core
insertion delay is at most 2.7 ns at the slow corner and the skew at most
0.6 ns, because the chip balances four copies from one tree. The Liberty
models carry the clock latency of each copy. Since the copies are identical,
balancing the clock pins of the four copies also balances their port
registers.

The hop of section 1 depends on the clk_core arrivals of neighbouring copies
being close. Any difference that the chip leaves between them comes out of
the hold margin of the hop.

In shift mode both clocks run at 50 ns (20 MHz) and are driven from the same
test clock.

The Liberty models of a routed macro have not been written yet, so the
latencies they carry are not given here.


4 Power
=======

The VDD and VSS pins of the macro are TopMetal1 straps that run across its
full height, north to south. The chip's TopMetal2 straps run east to west
across them and connect to them where they cross. The macro has no power
ring and no shape on TopMetal2, so the chip may route TopMetal2 freely over
it. Where two chip TopMetal2 lines run side by side for more than 50 um and
one of them is wider than 5 um, the kit's rule TM2.bR requires 5 um between
them, in power straps too.

The IR analysis of the macro assumes one TopMetal2 strap pair (VDD and VSS)
every 100 um over the macro, with the feed points at the crossings with the
TopMetal1 pins. The chip must provide at least that strap density for the
result to hold. The limit of 3% per rail covers the drop inside the macro
from the feed points. The chip's own drop up to the feed points adds to it,
so the chip's IR budget must leave the macro its 3%.

The analysis takes the TopMetal2 straps as 10 um wide. A VDD strap is
centred 25 um above the south edge of the macro and every 100 um above that,
and a VSS strap lies 50 um above each VDD strap. Neighbouring straps are then
40 um apart, so TM2.bR holds between them. ``make ir-sources`` writes the
feed points from these straps and the TopMetal1 pins.

The TopMetal1 straps are 2.20 um wide at a pitch of 75.60 um.

The static IR drop has not been analysed yet, because it needs the routed
macro and its workload power.


5 Scan
======

Each copy has four scan chains that enter on ``scan_in[3:0]`` on the west
edge and leave on ``scan_out[3:0]`` on the east edge. Because the pins abut,
chain i of each copy continues into chain i of the next. The chip drives
``scan_in`` of the west-most copy and observes ``scan_out`` of the east-most
copy, which gives four chains through the row. Every chain starts and ends on
a clk_core register, so the hop between copies stays within one clock.
``scan_en`` enters on the north edge and is shared by all copies. Shift runs
at 20 MHz with ``scan_en`` high.

Each of the four chains holds 757 flops (placed database of commit 4f421e1).

Each clock domain is reset through a two-flop reset synchronizer
(``u_core_reset`` for clk_core and ``u_ring_reset`` for clk_ring), whose
flip-flops are on the chains. The synchronized reset is forced inactive while
``scan_en`` is 1, so shifting cannot reset the design. During capture,
however, ``scan_en`` is 0 and the synchronized reset follows the second flop
of its synchronizer. Every scan pattern must therefore load 1 into both flops
of each reset synchronizer, with ``rst_core_n`` and ``rst_ring_n`` held high.
A 0 in the second flop would reset the clk_core or clk_ring registers as soon
as ``scan_en`` falls. A 0 in the first flop would move into the second at the
capture edge and reset them before unload. In either case the captured state
is lost.

A pattern is applied in three steps.

#. Load. With both reset pins high and ``scan_en`` at 1, the pattern is
   shifted in. It holds 1 in all four reset synchronizer flops.
#. Capture. ``scan_en`` falls to 0 and the capture clock pulses are applied.
   The second synchronizer flops hold 1, and the first flops capture 1 from
   their high reset pins, so both synchronized resets stay inactive.
#. Unload. ``scan_en`` rises to 1 and the captured state is shifted out while
   the next pattern is shifted in.

The scan simulation (``make scan-sim``, on the placed database of commit
779c2a2) runs these three steps with three random patterns. With all four
reset synchronizer flops loaded with 1, every unloaded bit matched the
prediction and no flop saw its reset. With 0 loaded into the second flop of
the core reset synchronizer, the capture cleared all 537 clk_core flops that
the synchronized reset reaches.


6 Reset sequencing and start-up
===============================

At power-up both resets are asserted with both clocks running,
``rst_core_n`` for at least 160 ns and ``rst_ring_n`` for at least 80 ns.
They may be released in either order. After the release of ``rst_core_n`` the
binner clears its banks in 512 clk_core cycles (4.5 us) and then sets
STATUS.ready, and the first window opens in the same cycle. A ring access
reaches the registers once the ring node has seen the core out of reset, a
few clk_ring cycles after the release (Ports and Registers, section 7.2). An
earlier access is answered 0x03.

Each copy is then started in this order.

#. ID is read and checked against 0x54530100.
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
All registers return to their reset values on a core reset, and the engine is
disabled until CONTROL is written again. Every CONTROL write sets the enable
bit from bit 0, so a restart of a running copy is written as 0x00000003.

After the engine is enabled, an acquisition takes 24,275 clk_core cycles
(about 211 us) from the close of its 2^15-cycle window to the corrected
offset, and each tracking correlation 2,403 cycles (about 21 us) after its
2^12-cycle window, at the reset values.

A core reset of one copy stops the tag bus at that copy, so the copies east
of it see no tags until it is out of reset. Their current windows count fewer
tags and can give invalid results. Where that matters, those copies are
restarted (CONTROL.restart) after the reset. A ring reset of one copy leaves
its core and the tag bus running, and only the packets passing it at the time
are lost.
