.. ------------------------------------------------------------------
.. r21_eco1_source_masks.rst    source-mask ECO on R20, trials and R21
.. ------------------------------------------------------------------

==============================================================
R21. The source masks as a functional ECO on R20's database
==============================================================

Release 1.1 adds a local and a remote source mask to SOURCE. The change is
a patch of the frozen RTL, bench, model and cases (``eco/source_masks.patch``,
21 RTL lines in four files), synthesized with the release 1.0 script, and
laid into R20's routed and filled database by ``flow/eco1.tcl``. The trials
below ran that stage by hand in scratch folders of the build tree, at four
to eight threads. Their figures come from the stage's reports
(``6_eco1_place.rpt``, ``6_eco1_route.rpt``, ``eco1_cones.rpt``) and from
the detailed router's log. R21 is the run of record, made by
``make eco1-gds`` at eight threads.

1. The whole cones did not route
================================

The first patch copied the whole fan-in cone of every changed register
input from the new netlist, cut at the nets that simulation matched to a
net of R20. It changed 127 register inputs (the binner's FIFO, count and
drop registers, the tag path's stage-2 time and 13 read-data bits), added
737 cells and swept 557::

    changed register inputs               127
    new registers                          12
    cells added                           737
    cells removed                         557

Legalized with the release 1.0 padding of one site each side, 394 of the
737 cells landed over 20 um from their planned places, because the gaps
that the fill had held were too narrow. Without padding it was 100, with
a largest distance of 193 um. The incremental global route then found the
tag band full and planned the new nets across the binner SRAMs on Metal4,
whose supply pins it does not see as blockages. The detailed router
stalled at about 2,400 violations, most of them shorts to VDD and VSS on
Metal4 over the SRAMs (2,124 of 2,410 at iteration 15). Global-route
region adjustments over the SRAMs did not change the guides.

2. Rectification points
=======================

Most of the 737 cells were the last levels of the offset adder and of the
match trees, which the new netlist had merged with the changed logic. The
patch now looks for the nets where the change enters: a net of the new
netlist that the new registers reach and that equals a net of R20 once
the new registers are held at their reset value. That R20 net is driven
from a copy of the new net's gates, and the old logic behind it stays.
With 12 such points the patch took 275 cells, and its routing converged
(4,408, 576, 597 and then 0 violations).

The sign-off command's equivalence check then found two loops, closed by
points whose copies took an input from their own fanout, and, once those
were barred, one wrong register input (ID bit 0 of the read data), whose
copied cone rested on a match of a rarely active read decode. Simulation
alone cannot settle such matches, so every register, latch, clock gate
and macro input of the patched netlist is now proved equal to the new
netlist's by ABC (``cec``, about 5 s for the whole macro), and an input
that fails gets its cone copied again with fewer matches, down to the
register outputs if need be. In R21 two inputs went that way, and the
patch has 429 cells.

3. Placement, room and timing
=============================

A new cell is planned at the mean of the pins that it connects. A plan
that falls on an SRAM or its keep-out moves to the nearest edge of that
blockage. Where a cell still lands over 20 um from its plan, it is set
at the nearest spot within 30 um that covers only logic cells, and those
step aside, by up to 60 um. On the 275-cell patch this took the cells
over 20 um from 25 to 7 and moved 95 logic cells.

With equal weights on inputs and loads, the binner's new match gates
spread along the 900 um between the register file and the binner, each
driving a long stretch, and setup at slow read -7.8 ns once the route was
extracted. The loads now weigh four times as much as the inputs, so that a
cone gathers at the registers it feeds, and the stage repairs slew, load
and setup on the placement estimate before routing (+0.211 ns at slow
there). The extracted wires of the tag band are longer than that estimate,
and the repair stage starts from -3.055 ns.

``repair_antennas`` crashed (signal 11 in ``setDiodeLoc``) on the ECO's
database in the patch stage, in a session of its own and in the release
1.0 repair stage after its repairs. Each gate pin over the antenna rule
now gets an ``sg13g2_antennanp`` beside it from ``flow/eco1_antennas.tcl``,
and the release 1.0 repair stage runs with that procedure in place of
``repair_antennas`` (``flow/eco1_repair.tcl``).

4. R21
======

R21 is ``make eco1-gds`` with the flow of commit 262c6ba, at eight threads,
from R20's final database, 44 minutes of wall time. Its patch stage took
535 s and the repair stage 2,024 s.
Table 1 gives the patch and its placement, Table 2 the timing before and
after, both from the flow's reports.

.. list-table:: Table 1. Patch of R21
   :header-rows: 1
   :widths: 60 40

   * - Item
     - R21
   * - changed register inputs, rectification points, inputs re-coned
     - 13, 12, 2
   * - cells added by the patch (12 scan registers among them), swept
     - 429, 193
   * - new cells over 20 um from their plans, first pass and final
     - 85, 17
   * - median and largest distance from the plan
     - 8.95 um, 269.19 um
   * - logic cells moved to make room
     - 213
   * - new clock leaves
     - 2, of 6 registers each, legalized 23.5 and 137.7 um from their
       registers' mean
   * - scan chain 2
     - 765 registers before, 777 after
   * - nets routed again, router markers, antenna diodes
     - 1,200, 0, 9

.. list-table:: Table 2. Timing of R20 and R21, flow reports (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - R20 final
     - R21 patch, extracted
     - R21 final
   * - setup, slow
     - +0.377
     - -3.055
     - -4.504
   * - setup TNS, slow
     - 0.000
     - -154.428
     - -152.895
   * - hold, slow
     - +0.175
     - +0.175
     - +0.175
   * - hold, fast
     - +0.047
     - +0.047
     - +0.066
   * - slew and load misses
     - 0, 0
     - 177, 13
     - 12, 0

The repair rounds went from -3.055 to -2.283, -5.272, -4.112 and -4.504
ns. The worst path after the last round runs from ``u_regs/local_mask[2]``
through the new match gates of the binner into ``u_binner/fifo_entry[8]``,
and its largest stage is an old ``sg13g2_nor2_1`` driving 0.244 pF into a
rule-miss buffer that was legalized far from it, because the rows by the
binner are full. The release 1.0 repair stage places its buffers where the
legalizer finds room, and on this database that undid part of each
round's gain. Release 1.1 is therefore not signed off.

``make eco1-signoff`` ran the sign-off command with ``--release`` on R21
and then the own checks, 21 minutes of wall time in all. The command ended
as follows (lines cut)::

    FAIL  electrical   13 of 19 items passed, 100 s
            fail slew/func/slow_1p08V_125C: 12 pins over; worst eco_rule14704/A 3.713 ns (at most 1), eco1_cell_448/Y 3.705 ns (at most 1)
    FAIL  slack        38 of 39 items passed, 102 s
            fail setup/func/slow_1p08V_125C: -4.5037 ns (at least 0), u_regs/local_mask[2]$_DFFE_PN1P_/Q to u_binner/fifo_entry[36]$_DFFE_PP_/D; 67 of 6559 endpoints miss, by 152.9 ns in all
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  lvs          12 of 12 items passed, 594 s
    PASS  drc          3 of 3 items passed, 598 s
    FAIL  goals        4 of 7 items passed, 0 s
    PASS  faults       8 of 8 items passed, 188 s
    SIGNOFF FAIL tsync_eco1 (not signed off): 28 passed; failed: frozen, slack, electrical, goals, record; not applicable: levels

The frozen check failed in that run on an exception list that named the
added logic cells, which the check does not count as changes, and one
removed antenna diode. The list of commit 6499499 names only the new
registers and leaf buffers, the removed cells and the moved ones, and a
run of the frozen check alone then passed all seven items. The record
check found no row for ``tsync_eco1`` in ``runs/signoff.csv``. The own
checks all passed on R21: insertion delay 2.070 ns, skew 0.382 ns and
port-register spread 0.057 ns at slow, clock-path slew at most 0.233 ns,
hold-buffer share 1.86%, the Liberty models within 0.1 ns of the flat
timing, tag hop hold +0.306 ns at fast, no new seam marker, and the IR
feed points unchanged. ``make eco1-scan-sim`` ended SCAN PASS on R21's
chains (764, 765, 777 and 765 registers).

Not done in R21: a second run to show that the stage repeats exactly, a
fresh clone of the release commit, and the strict antenna deck.

