.. ------------------------------------------------------------------
.. releases.rst    released versions of the tsync macro
.. ------------------------------------------------------------------

=====================
choshi-TSYNC Releases
=====================

1 Release 1.0
=============

Release 1.0 is the routed macro of run R20 with one butterfly lane, on IHP
SG13G2 at 8.70 ns. It is commit 796ad06, whose flow, views and constraints
are those of commit bdaee15. The commits between them change only the README,
the documents and the run records. Each release is named by its commit, since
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
- The strict antenna deck and the density rules were not run, and the macro
  has no metal fill. The sign-off DRC checks the SRAMs as black boxes. A DRC
  of abutted copies was not run for the release and has since passed on
  R20's GDS with two and four copies (``make seam-drc``, run record "Seam
  DRC of abutted copies, on R20's GDS").
- The locked limits plan 62,000 cells, twice the specification's size of about
  31,000 standard cells, so the size check does not hold the design to it.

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


2 Release 1.1
=============

Release 1.1 adds source masks to release 1.0 as a functional ECO on the
routed database of R20. SOURCE gains a 6-bit local and a 6-bit remote mask,
reset to all ones, a tag matches a source when ``((source ^ id) & mask)``
is 0, and ID reads 0x54530101 (Ports and Registers, section 4.2). With the
masks at their reset value the macro behaves as release 1.0. Its layout is
run R22, built by the flow of commit 26110c4. R21, the first layout of the
same patch by the flow of commit 262c6ba, missed setup and is superseded
(section 2.5). Release 1.1 is commit 23f98b3 (section 2.4).

2.1 How the ECO is built
------------------------

The RTL, bench, model and case changes are one patch, ``eco/source_masks.patch``,
which ``make eco1-source`` applies to a copy of the frozen sources in
``build/eco1/src``. The scripts and RTL of release 1.0 are unchanged, so
``make`` still rebuilds R20. The ECO then runs as scripted stages on R20's
final database:

.. list-table:: Table 2. ECO stages
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Work
   * - ``make eco1-synth``
     - the release 1.0 synthesis script on the patched RTL
   * - ``make eco1-patch``
     - the functional patch against R20, placement of the new cells with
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
logic behind it is kept. Of the nets of R20 that carry a copied gate's
input, the one that runs nearest to the point the copy serves is taken,
so that a copy by the binner reads the repeaters' copy of a source ID and
not the register at the other end of the tag band. The remaining changed
register inputs get copies of their cones from the new netlist. ABC then
proves every register, latch, clock gate and macro input of the patched
netlist equal to the new netlist's, and any input that fails gets its cone
copied again with fewer matches. The gates that drive nothing afterwards
are swept.

2.2 Frozen figures
------------------

The frozen table of ``signoff/tsync_eco1.toml`` starts at R20's final
database and keeps the ports, pins, pin order, outline, placement and clock
tree. Its exceptions are written by ``make eco1-frozen`` into
``signoff/tsync_eco1_frozen.toml``: the 12 new registers and 2 new leaf
buffers of the clock tree, the cells that the sweep and the repair stage
removed, and the logic cells that stepped aside for the new cells or the
repair stage's buffers. The frozen check of the sign-off run on R22 passed
all seven items with these figures: 370 cells added, 171 removed, 24
resized, 268 moved and 1,646 nets routed again.

The ECO's own bounds were derived again for the patch of commit 26110c4,
from a trial of its stages in a scratch folder before R22 ran (run record
of R22, section 3), and committed with that flow: 410 cells added, 310
moved and 1,850 nets routed again. R22 is within all three. Of
the 370 cells added, 275 are the patch's (12 of them registers), 2 the
leaf buffers, 11 antenna diodes, and the rest buffers of the repairs on
placement and on the extracted wires. The moved cells stepped aside by a
few um each (a median of one row in the trial).

2.3 What its sign-off covers
----------------------------

``make eco1-frozen`` built R22 in 22 minutes 44 seconds of wall time with
the flow of commit 26110c4, at eight threads. A sign-off run with
``--record`` at that commit wrote the ECO's figures to
``runs/signoff.csv``. ``make eco1-signoff`` at commit 9e026ba then
rewrote the views, ran the sign-off command with ``--release`` on R22 in
both modes at the slow, typical and fast corners, and ran the own checks
on R22's database, in 22 minutes more. It ended::

    SIGNOFF PASS tsync_eco1: 33 passed; not applicable: levels

Every check passed: setup (+0.334 ns at slow) and hold (+0.051 ns at
fast, shift mode), slew, load and fanout, clocks, DRC, LVS, antennas,
routing, IR drop (0.195%), the equivalence with the resynthesized RTL,
the comparison with the RTL, gate-level simulation, the bench, mutants and
coverage on the patched copy, crossings, the eight fault patches of the
changed logic, the rebuilt views, the frozen table, the ECO's bounds and
the record. The own checks all passed: clock insertion (2.063 ns), skew
(0.375 ns) and port spread (0.046 ns), hold share (1.89%), TopMetal2, the
Liberty models against extraction, two abutted copies with the seam DRC,
and the IR feed points. The sign-off DRC reads the SRAMs as black boxes;
the seam DRC reads their layouts. Density and the strict antenna deck are
outside the sign-off (choshi-TSYNC Integration Notes, section 10.4).

Two mutants survive the copy's mutant draw: the FFT clock gate's enable
stuck at 1 and the lost reset on the offset-write pulse. No port shows
either, and the internal-net checks did not run in the sign-off above. The
internal-net checks of the copy (``make eco1-internal-checks``, part of
``make eco1-own-checks``) passed all eleven runs in 6 minutes 29 seconds.
Both mutants are faults of ``signoff/tsync_eco1.toml``, and ``signoff run
signoff/tsync_eco1.toml --only faults`` caught them through those checks,
with 10 of 10 faults caught in 21 minutes::

    PASS  faults       10 of 10 items passed, 1269 s

2.4 Release commit and fresh clone
-----------------------------------

Release 1.1 is commit 23f98b3, R22 with its flow (commit 26110c4), its
frozen exceptions, views, record and pending list (commit 9e026ba) and
these notes. A fresh clone of 23f98b3 with an empty build folder and the
locked limits beside it ran ``make signoff`` at eight threads in 1 hour 52
minutes 45 seconds of wall time, with the exit status 0. It rebuilt R20 from
the RTL and ended ``SIGNOFF PASS tsync: 32 passed; not applicable: frozen,
levels``, with faults 10 of 10, the record 21 of 21 and all seven own checks
passing. It then built the ECO on that database, and ``make eco1-frozen``
found the committed exceptions up to date. The ECO's sign-off ended
``SIGNOFF PASS tsync_eco1: 33 passed; not applicable: levels``, with the
frozen check 7 of 7, the ECO's bounds, faults 8 of 8 and the record 21 of
21, and its own checks all passed. The clone's final DEF files of R20 and
R22 and the ECO's placement, repair and final reports equal those of the
build folder byte for byte. The commits after 23f98b3 change only the
README, these notes and the run records.

2.5 R21
-------

R21 laid the same patch into R20 with the flow of commit 262c6ba and
missed setup at slow by 4.504 ns on 67 endpoints, with 12 slew pins over
the limit and its bounds of 475 cells added, 150 moved and 1,600 nets
routed again missed (648, 243 and 2,092). Its sign-off with ``--release``
ended ``SIGNOFF FAIL tsync_eco1: 28 passed; failed: frozen, slack,
electrical, goals, record``. Its causes and the changes that R22 makes are
in the run records of R21 and R22.


3 Release 2.0
=============

Release 2.0 is the two-lane derivative ``tsync_l2``: release 1.1's logic
with ``LANES = 2`` and each lane keeping its own pass-setting registers,
on an outline of 1,832.64 um by 1,224.72 um (choshi-TSYNC Specification,
section 15). Its layout is run R31, built by the flow of commit 8d6512e
from the placement of R24 (run record "R28 to R31"), and release 2.0 is
that commit with these notes (section 3.4).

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
   * - Cells placed, cell area
     - 35,531, 510,354 um2 (R22)
     - 50,455, 690,074 um2 (R31)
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
     - ``make l2-clock-eco``: no leaf resized in R31, diodes at two SRAM
       inputs

The ports and modes are those of release 1.1, and its function is
release 1.1's with both lanes (choshi-TSYNC Specification, section 15.1).
The bench measures 13,011 cycles for a 2,048-point correlation against the
limit of 15,000.

3.2 What is signed off
----------------------

``signoff run signoff/tsync_l2.toml --release`` on R31 at commit 8d6512e
passed every check in both modes at the slow, typical and fast corners,
with the locked outline goal, in 23 minutes 45 seconds::

    SIGNOFF PASS tsync_l2: 32 passed; not applicable: frozen, levels

Setup is +0.713 ns at slow and hold +0.056 ns at fast, the clock-pin slew
at typical 111.0 ps, the static drop 0.135% at 41.8 mW, DRC and LVS clean,
the bench, mutants (96.7%) and coverage (99.5% of lines) of the two-lane
copy, its two faults caught by the internal-net checks, the rebuilt views
and the record 19 of 19. ``make l2-own-checks`` passed every own check on
the same database: clock insertion delay 2.256 ns, skew 0.455 ns and
port-register spread 0.077 ns at slow, hold share 1.51%, TopMetal2, the
Liberty models within 22 ps, two abutted copies with the seam DRC, the IR
feed points, the strict antenna deck (highest ratio 207.3) and the copy's
internal-net checks. ``make l2-scan-sim`` on the same database ended
SCAN PASS. The run record "R28 to R31" gives the details.

3.3 Pending items and known weaknesses
--------------------------------------

``signoff/pending`` is empty in this release. The known weaknesses are these:

- The pin offsets differ from release 1.x (DR26), so a row holds copies of
  one release only.
- The tag band stands at 0.82 of its horizontal capacity at placement
  (DR24). The global router counts no Metal5 over the SRAMs, with or
  without the straps (R29), and opening it was not tried.
- The twiddle table faces bank 1 (DR25). No run has met congestion there.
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

Release 2.0 is commit 8d6512e, R31 with its flow, diode list, views and
record. The commits after it change only the README, these notes, the
run records and the step times that ``make test`` prints (b986ec1). A fresh clone of 8d6512e with an empty build folder and the
locked limits beside it ran ``make signoff`` at eight threads in 125
minutes of wall time, with the exit status 0. It rebuilt releases 1.0,
1.1 and 2.0 from the RTL, release 1.0 and its ECO in one sequence and the
derivative beside it, and printed::

    SIGNOFF PASS tsync: 32 passed; not applicable: frozen, levels
    own checks: 0 failed, output in build/checks
    SIGNOFF PASS tsync_eco1: 33 passed; not applicable: levels
    own checks: 0 failed, output in build/checks_eco1
    SIGNOFF PASS tsync_l2: 32 passed; not applicable: frozen, levels
    own checks: 0 failed, output in build/checks_l2
    make signoff: 125 min, passed

Every sign-off ran with the release bars. Faults were caught 10 of 10 in
releases 1.0 and 1.1 and 2 of 2 in release 2.0, and the record passed 21
of 21, 21 of 21 and 19 of 19. ``make eco1-frozen`` found the committed
exceptions up to date. The clone's final DEF files of R20, R22 and R31
equal those of the build folder byte for byte, so the shared tree script's
new setting left releases 1.0 and 1.1 unchanged.
