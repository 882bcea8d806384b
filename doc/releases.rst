.. ------------------------------------------------------------------
.. releases.rst    released versions of the tsync macro
.. ------------------------------------------------------------------

=====================
choshi-TSYNC Releases
=====================

1 Release 1.0
=============

Release 1.0 is the routed macro of run R35 with one butterfly lane, on IHP
SG13G2 at 8.70 ns. It is commit c522243: the layout of R20 with a diode at
the address input B_ADDR[7] of FFT bank 1, which the strict antenna deck
marked on R20 (section 1.6). It was first released as R20, commit
796ad06, whose flow, views and constraints are those of commit bdaee15.
Each release is named by its commit, since
the repository carries no tags. ``make signoff`` and
``make handoff`` rebuild the layout, the timing figures and the views from
the RTL.

1.1 Views
---------

``make handoff`` writes the package into ``build/tsync/handoff/`` with a
manifest that lists each file, the make target that wrote it and its SHA-256
checksum. The LEF, the three Liberty models and the pin order are also held
in ``views/``, and every sign-off run compares them with the rebuilt ones.

.. list-table:: Table 1. Hand-off package
   :header-rows: 1

   * - File
     - Target
     - Content
   * - ``tsync.gds``
     - ``make gds``
     - layout, with filler cells
   * - ``tsync.lef``
     - ``make lef``
     - abstract with pins, TopMetal1 supply pins and obstructions
   * - ``tsync_slow.lib``, ``tsync_typ.lib``, ``tsync_fast.lib``
     - ``make liberty``
     - port timing with clock latency, one corner a session
   * - ``tsync.v``
     - ``make netlist``
     - routed netlist
   * - ``tsync_slow.spef``, ``tsync_typ.spef``, ``tsync_fast.spef``
     - ``make spef``
     - extracted parasitics
   * - ``tsync_func.sdc``, ``tsync_shift.sdc``
     - ``make sdc``
     - constraints of the two modes
   * - ``pin_order.csv``
     - ``make pin-order``
     - pin names, edges, layers and offsets

1.2 What is signed off
----------------------

The sign-off command passed every check in both modes at the slow, typical
and fast corners, and the project's own checks passed: clock insertion delay,
skew, port-register spread and clock-path slew, hold-buffer share, TopMetal2,
the Liberty models against the extracted macro, two abutted copies, and the IR
feed points. The README's table gives each figure with its run and commit,
and section 1.4 gives the run from a fresh clone.

1.3 Pending items and known weaknesses
--------------------------------------

``signoff/pending`` is empty in this release. The known weaknesses are these:

- Mutant 5 of the sign-off draw (the FFT clock gate's enable stuck at 1)
  survives the sign-off bench, which sees only the ports. The internal-net
  checks of ``make internal-checks`` catch it.
- The repair stage's buffers at slew and load misses stand 25 to 673 um from
  their drivers, because the rows near many drivers are full. Every net met
  its limits once extracted again.
- The strict antenna deck, an own check since commit c522243, passes R35
  with three SRAM inputs standing at 200.1, 208.1 and 208.4, under its bar
  of 220 and over the kit's limit of 200, without a diode.
- The density rules were run on R20, not on R35, and the macro has no
  metal fill. The sign-off DRC checks the SRAMs as black boxes. A DRC
  of abutted copies passed on
  R20's GDS with two and four copies and on R35's with two
  (``make seam-drc``, run record "Seam
  DRC of abutted copies, on R20's GDS").
- The locked limits plan 62,000 cells, twice the specification's size of about
  31,000 standard cells, so the size check does not hold the design to it.

Release 1.0 also carries three faults of the RTL that releases 1.1 and 2.0
mend (choshi-TSYNC Design Review, DR35 to DR37). Its layout is kept, so
software that drives a copy of release 1.0 must allow for them:

- A window with an empty local or remote histogram can give a valid
  result, which moves the offset and, in acquisition, starts tracking. A
  remote link that falls silent thus lets the loop follow noise with
  STATUS.locked at 1.
- STATUS.locked stays 1 after an accepted invalid result whose update a
  register-file event dropped.
- A loss count written below the current invalid count ends tracking only
  after the 4-bit invalid count wraps round to it.

The LEF of commit 796ad06 has no antenna areas on its pins. The LEF
that ``make lef`` writes from the same layout at later commits, and the one
in ``views/``, carry them (choshi-TSYNC Integration Notes, section 1.1).

1.4 Fresh-clone run
-------------------

A fresh clone of commit bdaee15 with an empty ``build/`` ran ``make signoff``
and then ``make handoff``. The sign-off took 75 minutes of wall time, part of
it beside another sign-off run, and the package 42 seconds more. The
placement, tree, routing, repair and final reports came out identical to
those of R20 in the build folder, the committed views equalled the rebuilt
ones, and the own checks gave the same output::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tsync: 31 passed; not applicable: lock, frozen, levels
    own checks: 0 failed, output in build/checks
    handoff: 12 files and their checksums in build/tsync/handoff/manifest.txt

The lock check did not apply in the clone, because no locked limits stood
beside it. In the build folder, where they do, the same commit ended
SIGNOFF PASS with 32 checks passed, the lock among them.

1.5 Release bars
----------------

None of the runs above used ``--release``, so the release fault
``liberty_arc_moved`` had not run inside sign-off. ``signoff run
signoff/tsync.toml --release`` on the build of R20 at commit a8e27d5 took 12
minutes and ended as follows, with the release fault among the nine faults
caught::

    PASS  faults       9 of 9 items passed, 348 s
    SIGNOFF PASS tsync: 32 passed; not applicable: frozen, levels

The same run on the same build at commit 6499499, whose configuration adds
the seam fault ``seam_pin_off_twin``, ended with 10 faults of 10 caught and
``SIGNOFF PASS tsync: 32 passed``, and ``make own-checks`` then passed all
seven own checks, the seam DRC among them. The two took 19 minutes
together.

From release 1.1 on, ``make signoff`` runs the command with ``--release``,
and a release is made from that verdict.

1.6 The antenna fault of R20 and R35
------------------------------------

On R20's GDS the strict antenna deck, which counts a driver or diode only
from the metal that joins it, marks the net into ``u_fft/u_fft_bank1``
pin B_ADDR[7] at 270.8 on Metal4 against the kit's limit of 200. Its
driver stands 505 um away and is joined only through Metal5. The sign-off
command's antenna check and the kit's own deck pass it. A copy of R20
(commit 796ad06) carries that fault.

R35 adds an ``sg13g2_antennanp`` at that pin in the repair stage
(``flow/sram_diodes.tcl``, with the list ``flow/antenna_pins.txt``),
10.63 um from it, and routes that one net again. Setup (+0.377 ns),
hold (+0.047 ns), the clock figures and the LEF are those of R20; the
Liberty area grows by 0.125 um2. The strict deck passes R35 with a
highest ratio of 208.4. ``make signoff-tsync`` at commit c522243 ended
``SIGNOFF PASS tsync: 32 passed``, and the ten own checks passed, the
strict deck among them (run record "R35 and R36").


2 Release 1.1
=============

Release 1.1 adds source masks to release 1.0 as a functional ECO on the
routed database of release 1.0 (R35). SOURCE gains a 6-bit local and a 6-bit remote mask,
reset to all ones, a tag matches a source when ``((source ^ id) & mask)``
is 0, and ID reads 0x54530101 (Ports and Registers, section 4.2). It also
mends the three faults of section 1.3: a window with an empty histogram is
never valid, STATUS.locked follows the last accepted result, and tracking
ends when the invalid count reaches or passes the loss count. With the
masks at their reset value the macro behaves as release 1.0 apart from
those mends. Its layout is run R36, built by the flow of commit c522243
(section 2.4). R21 and R22 laid out the source masks alone on R20, and
R32 and R33 the same patches as R36 on R20 (section 2.5).

2.1 How the ECO is built
------------------------

The RTL, bench, model and case changes are two patches,
``eco/source_masks.patch`` and ``eco/validity_and_lock.patch``, which
``make eco1-source`` applies in that order to a copy of the frozen sources
in ``build/eco1/src``. The RTL of release 1.0 is unchanged, so
``make`` still rebuilds release 1.0. The ECO then runs as scripted stages
on release 1.0's final database:

.. list-table:: Table 2. ECO stages
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Work
   * - ``make eco1-synth``
     - the release 1.0 synthesis script on the patched RTL
   * - ``make eco1-patch``
     - the functional patch against release 1.0, placement of the new cells with
       the others held and room made beside them, clock leaves, scan
       splice, repair on placement, incremental route and antenna diodes
       (``flow/eco1.tcl``, ``flow/eco1_room.tcl``)
   * - ``make eco1-repair``
     - the release 1.0 repair stage on the extracted wires, with the ECO's
       antenna diodes and room for its buffers (``flow/eco1_repair.tcl``)
   * - ``make eco1-gds``, ``make eco1-views``
     - the release 1.0 finishing, stream and view targets in ``build/eco1``
   * - ``make eco1-frozen``
     - the frozen-table exceptions, written from the ECO's cells
   * - ``make eco1-signoff``
     - the sign-off command with ``--release`` on ``signoff/tsync_eco1.toml``
       and the own checks on the ECO's database

No tool computes a functional patch here. The patch stage simulates the
patched netlist and R20's netlist on random patterns, cut at register,
macro and port outputs, to find the nets of R20 that the new netlist
still needs. Where the change first enters the logic, a new net that
equals an old one with the new registers held at their reset value
drives that old net's loads (a rectification point), so that the old
logic behind it is kept. A change that adds no register, such as the
loss-count comparison, has no held value to match: the new nets in the
fan-in of the register inputs still wrong are then tried against the old
net whose value differs on the fewest patterns, and the point that rights
the most inputs is taken first. Of the nets of R20 that carry a copied gate's
input, the one that runs nearest to the point the copy serves is taken,
so that a copy by the binner reads the repeaters' copy of a source ID and
not the register at the other end of the tag band. The remaining changed
register inputs get copies of their cones from the new netlist, without
its buffers, whose loads take the buffer's input. ABC then
proves every register, latch, clock gate and macro input of the patched
netlist equal to the new netlist's, and any input that fails gets its cone
copied again with fewer matches. The gates that drive nothing afterwards
are swept.

2.2 Frozen figures
------------------

The frozen table of ``signoff/tsync_eco1.toml`` starts at release 1.0's
final database and keeps the ports, pins, pin order, outline, placement and clock
tree. Its exceptions are written by ``make eco1-frozen`` into
``signoff/tsync_eco1_frozen.toml``: the 12 new registers and 2 new leaf
buffers of the clock tree, the cells that the sweep and the repair stage
removed, and the logic cells that stepped aside for the new cells or the
repair stage's buffers. The frozen check of the sign-off run on R36 passed
all seven items with these figures: 371 cells added, 146 removed, 16
resized, 159 moved and 1,474 nets routed again. The diode of release 1.0
and its wire are kept as they are.

The ECO's own bounds are 410 cells added, 310 moved and 1,850 nets routed
again, derived for the source masks from a trial of their stages before
R22 ran (run record of R22, section 3). R36 is within all three. Of the
371 cells added, 272 are the patch's (12 of them registers), 2 the leaf
buffers, and 97 buffers and delay cells of the repairs on placement and on
the extracted wires. On R33, a count of the final database against R20
without fill gave 384 new cells, 13 more than the figure, which matches the
13 antenna diodes of the patch and repair stages; R36 was not counted.

2.3 What its sign-off covers
----------------------------

``make eco1-frozen`` built R36 with the flow of commit c522243, at eight
threads. A sign-off run with ``--record`` on it wrote the ECO's figures to
``runs/signoff.csv``: setup +0.161 ns at slow, hold +0.059 ns at fast,
35.26 mW. ``make eco1-signoff`` runs the sign-off command with ``--release``
on R36 in both modes at the slow, typical and fast corners and then the own
checks on its database, among them the scan simulation of the final
netlist and the four-state run of the patched copy.

At commit c522243 in the build folder it ended::

    SIGNOFF PASS tsync_eco1: 33 passed; not applicable: levels

Every check passed: setup (+0.161 ns at slow, recovery +8.083 ns in shift
mode) and hold (+0.059 ns at fast in both modes), slew, load
and fanout, clocks, DRC, LVS, antennas, routing, IR drop (0.195%, 2.34 mV,
at 35.26 mW), the equivalence with the resynthesized RTL, the comparison
with the RTL, gate-level simulation, the bench of the patched copy (16
runs, ``+test=invalid`` among them), mutants (96.7%) and coverage (99.1%
of lines), crossings, the ten faults, the rebuilt views, the frozen table,
the ECO's bounds and the record 21 of 21. The sign-off DRC reads the SRAMs
as black boxes; the seam DRC reads their layouts. Density and the strict
antenna deck are outside the sign-off; the strict deck is an own check
(choshi-TSYNC Integration Notes, section 10.4).

Two mutants survive the copy's mutant draw: the FFT clock gate's enable
stuck at 1 and the lost reset on the offset-write pulse. No port shows
either. The internal-net checks of the copy (``make eco1-internal-checks``,
part of ``make eco1-own-checks``) catch both, and both are faults of
``signoff/tsync_eco1.toml``, caught through those checks.

2.4 Release commit and fresh clone
-----------------------------------

Release 1.1 is commit c522243, R36 with its flow, frozen exceptions, views
and record. The commits after it change only the documents and the run
records.

A fresh clone of c522243 with an empty build folder and the locked limits
beside it ran ``make signoff-1x`` at eight threads, release 1.0 and its
ECO in one sequence, in 152 minutes, and printed::

    SIGNOFF PASS tsync: 32 passed; not applicable: frozen, levels
    own checks: 0 failed, output in build/checks
    SIGNOFF PASS tsync_eco1: 33 passed; not applicable: levels
    own checks: 0 failed, output in build/checks_eco1

It rebuilt R35 from the RTL and R36 on it, with final DEF files equal to
the build folder's byte for byte, and ``make eco1-frozen`` found the
committed exceptions up to date. The sequence of release 2.0 was not run
there (section 3.4).

2.5 Earlier layouts
-------------------

R21 laid the source masks alone into R20 with the flow of commit 262c6ba
and missed setup at slow by 4.504 ns on 67 endpoints, with 12 slew pins over
the limit and its bounds of 475 cells added, 150 moved and 1,600 nets
routed again missed (648, 243 and 2,092). Its sign-off with ``--release``
ended ``SIGNOFF FAIL tsync_eco1: 28 passed; failed: frozen, slack,
electrical, goals, record``.

R22 laid the source masks alone with the flow of commit 26110c4 and was
release 1.1 until the validity patch. Its sign-off with ``--release``
ended ``SIGNOFF PASS tsync_eco1: 33 passed; not applicable: levels``, with
setup +0.334 ns, hold +0.051 ns, 370 cells added, 268 moved and 1,646 nets
routed again. A fresh clone of commit 23f98b3 rebuilt R20 and R22 and
signed both off with ``make signoff`` in 1 hour 53 minutes. That commit
still rebuilds R22.

R32 laid the same patches as R33 with the new netlist's buffers copied.
It added 434 cells against the bound of 410 and was not signed off.

R33 laid the patches of R36 on R20 with the flow of commit 68bdd91 and was
release 1.1 until the diode of release 1.0. Its GDS carries R20's net at
270.8 in the strict antenna deck. A fresh clone of 68bdd91 with an empty
build folder and the locked limits beside it ran ``make signoff`` at eight
threads and printed::

    SIGNOFF PASS tsync: 32 passed; not applicable: frozen, levels
    own checks: 0 failed, output in build/checks
    SIGNOFF PASS tsync_eco1: 33 passed; not applicable: levels
    own checks: 0 failed, output in build/checks_eco1
    SIGNOFF PASS tsync_l2: 32 passed; not applicable: frozen, levels
    own checks: 0 failed, output in build/checks_l2
    make signoff: 224 min, passed

Its setup was +0.189 ns at slow and hold +0.057 ns at fast, with 371
cells added, 163 moved and 1,484 nets routed again. The
causes and figures of R21, R22 and R32 are in their run records.


3 Release 2.0
=============

Release 2.0 is the two-lane derivative ``tsync_l2``: release 1.1's logic
with ``LANES = 2`` and each lane keeping its own pass-setting registers,
on an outline of 1,832.64 um by 1,224.72 um (choshi-TSYNC Specification,
section 15). It carries the validity patch of release 1.1. Its layout is
run R34, built by the flow of commit 68bdd91 from the derivative's RTL
(run record "R32 to R34"). R31, the layout before the validity patch, was
built by the flow of commit 8d6512e from the placement of R24 (run record
"R28 to R31") and signed off there (section 3.4).

3.1 Changes from release 1.1
----------------------------

Table 3 sets release 2.0 beside release 1.1.

.. list-table:: Table 3. Release 2.0 against release 1.1
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.1
     - Release 2.0
   * - Butterfly lanes
     - 1
     - 2
   * - Outline
     - 1,676.64 x 1,122.66 um
     - 1,832.64 x 1,224.72 um
   * - Cell area
     - 510,246 um2 (R33)
     - 689,871 um2 (R34)
   * - FFT channels, lane band, tag band
     - release 1.0's floorplan
     - 180 um, 431 um, 148 um
   * - Edge pin pitch
     - 2.52 um
     - 2.10 um, at other offsets
   * - Tag-band clock
     - one tap
     - four segments with their own trunks
   * - Clock-leaf and diode ECO on the routed database
     - none
     - ``make l2-clock-eco``: two leaves of the east port branch resized
       in R34, diodes at two SRAM inputs

The ports and modes are those of release 1.1, and its function is
release 1.1's with both lanes (choshi-TSYNC Specification, section 15.1).
The bench measures 13,011 cycles for a 2,048-point correlation against the
limit of 15,000.

3.2 What is signed off
----------------------

A sign-off run with ``--record`` on R34 wrote its figures to
``runs/signoff.csv``: setup +0.603 ns at slow, hold +0.052 ns at fast,
42.1 mW. ``make l2-signoff`` runs the sign-off command with ``--release``
on R34 in both modes at the slow, typical and fast corners, with the
locked outline goal, and then the own checks, among them the strict
antenna deck, the scan simulation of the final netlist and the four-state
run of the two-lane copy.

In the fresh clone of section 3.4 it ended::

    SIGNOFF PASS tsync_l2: 32 passed; not applicable: frozen, levels

Setup is +0.603 ns at slow (+7.688 ns in shift mode) and hold +0.052 ns at
fast, the clock-pin slew at typical 106.0 ps, the static drop 0.160% at
42.1 mW, DRC and LVS clean, the bench of the two-lane copy 16 runs of 16,
mutants 96.7% and coverage 99.5% of lines, its two faults caught by the
internal-net checks, the rebuilt views and the record 19 of 19. The own
checks all passed on the same database: clock insertion delay 2.318 ns,
skew 0.419 ns and port-register spread 0.097 ns at slow, hold share 1.53%,
TopMetal2, the Liberty models within 49 ps, two abutted copies with the
seam DRC (tag-hop hold +0.408 ns at fast), the IR feed points, the scan
simulation of the final netlist (SCAN PASS), the four-state run of the
two-lane copy, the strict antenna deck (highest ratio 208.7, three nets
over 200 and none over 220) and the copy's internal-net checks. The seam
DRC of four copies (``SEAM_COPIES=4``) found no new marker at the three
seams. The density deck read the figures of Integration Notes, section
11.5.

3.3 Pending items and known weaknesses
--------------------------------------

``signoff/pending`` is empty in this release. The known weaknesses are these:

- The pin offsets differ from release 1.x (DR26), so a row holds copies of
  one release only.
- The tag band stands at 0.82 of its horizontal capacity at placement
  (DR24). The global router counts no Metal5 over the SRAMs, with or
  without the straps (R29), and opening it was not tried.
- The twiddle table faces bank 1 (DR25). No run has met congestion there.
- The port-branch spread at slow is 0.097 ns against 0.1 ns.
- The macro carries no fill, and the density deck reads every metal under
  its minimum (Integration Notes, section 11.5).
- The ECO's scripts, the clock ECO among them, repeat exactly only at eight
  threads. ``flow/l2_clock_eco.tcl`` repeats the repair stage's extraction
  procedure, because moving it into a shared file would change an input of
  release 1.0's repair stage.
- The locked limits plan 62,000 cells, twice the specification's size of
  about 31,000 standard cells, so the size check does not hold the design
  to it.

3.4 Release commit and fresh clone
----------------------------------

Release 2.0 is commit 68bdd91, R34 with its flow, diode list, views and
record, signed off in the fresh clone of 68bdd91 (section 2.5). Commit
c522243 leaves the inputs and settings of its stages as they were: its
repair stage is given an empty SRAM diode list, and its own checks are the
same ten and the copy's internal-net checks. R34 was not built again at
c522243.

Release 2.0 was first R31 at commit 8d6512e, signed off there with
``SIGNOFF PASS tsync_l2: 32 passed`` and rebuilt from a fresh clone of
that commit; that commit still rebuilds R31.
