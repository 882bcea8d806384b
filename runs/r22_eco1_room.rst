.. ------------------------------------------------------------------
.. r22_eco1_room.rst    source-mask ECO on R20 with near inputs and room
.. ------------------------------------------------------------------

=====================================================================
R22. The source-mask ECO with near inputs, wire-length plans and room
=====================================================================

R21 laid the source-mask patch into R20's database and missed setup at
slow by 4.504 ns. R22 is the same patch of the RTL, laid in by the stages
of commit 26110c4, which change how the patch picks its inputs, where it
plans its cells, and where the new registers and the repair stage's
buffers find room. The trials below ran the patch stage by hand in
scratch folders of the build tree at four threads, and the repair stage
at eight. R22 is ``make eco1-frozen`` at commit 26110c4, at eight threads.
Its figures come from the stage reports (``eco1_cones.rpt``,
``6_eco1_place.rpt``, ``6_eco1_repair.rpt``, ``6_eco1_route.rpt``,
``6_eco1_scan.rpt``, ``6_eco.rpt``, ``6_eco1_room.rpt``,
``6_final.rpt``) and from the sign-off command.

1. What R21's worst paths showed
================================

R21's worst path ran from the new register ``u_regs/local_mask[2]`` to
``u_binner/fifo_entry[36]``, and a query of its cells' places in R21's
final database showed it crossing the tag band three times: the mask
register stood at x = 845 um, the match gates at x = 1,280 to 1,500 um,
by the tag path's source IDs and the source registers at the east end
(x = 1,560 to 1,650 um), and the binner's FIFO at the west end
(x = 375 to 600 um). Three rule-miss buffers of the repair stage stood at
y = 605 to 654 um, beyond the FFT SRAMs, 300 um from their driver in the
tag band (y = 209 to 350 um). Two causes followed from the patch script
and the stages:

- The copied gates took their inputs from the register outputs, since
  the cone script preferred a driver other than a buffer among equal
  nets. Release 1.0 compares the source IDs by the binner, and brings
  them there through repeaters; the copies read them at the far end.
- The rows of the tag band are 66% full, but release 1.0 keeps one free
  site each side of every cell, so the free sites lie in gaps of two and
  three sites (5,090 and 2,220 such gaps in the band, against 51 of
  twenty sites or more; a query of R20's final database without fill).
  A scan register is 16.8 um (35 sites) wide, and the release 1.0 repair
  stage legalizes within 1,000 um.

2. Changes
==========

- Near inputs (``flow/eco1_cones.py``). Of the nets of the database that
  carry a copied gate's input, the one that runs nearest to the point the
  copy serves is taken: the database driver of the rectification point,
  or the register whose input is re-coned. The patch fell from 429 to 275
  cells, and no input needed its cone again after the ABC proof.
- Plans (``flow/eco1.tcl``). A new cell is planned where its nets'
  half-perimeter wire length is least, given the others' places, in
  place of the weighted mean of its pins, and the loads weigh as much as
  the inputs (``ECO1_LOAD_WEIGHT`` = 1).
- Room (``flow/eco1_room.tcl``). The new registers get room beside their
  plans before any other new cell is legalized. A cell that legalization
  sends over 20 um from its target, in the patch stage and after each
  legalization of the release 1.0 repair stage, is set at the spot within
  30 um with the least distance plus 8 um for each cell it covers, and the
  covered cells step aside.
- Estimates. The patch stage now reports its slack after legalization
  and at the global route.

3. Trials
=========

.. list-table:: Table 1. Trials of the patch stage, scratch folders
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Trial
     - Cells over 20 um, first pass and after room
     - Cells moved for room
     - Setup at slow, placement estimate after repair
     - Outcome
   * - register outputs as inputs, plans at least wire length, loads
       weighing 1
     - 134, 78
     - 258
     - +0.882 ns
     - stopped at the global route, not routed in detail
   * - the same, loads weighing 2
     - 259, 137
     - 334
     - +0.788 ns
     - detailed route at 3,159 markers after its second pass; stopped
   * - the same, loads weighing 4
     - 309, 181
     - 378
     - +0.920 ns
     - detailed route at 21,436 markers after its first pass; stopped
   * - near inputs, loads weighing 4
     - 147, 52
     - 258
     - +0.923 ns
     - detailed route at 2,281 markers after 15 passes; stopped
   * - near inputs, loads weighing 1
     - 43, 10
     - 160
     - +0.603 ns
     - routed clean; extracted -2.261 ns; one repair round +0.096 ns

The estimate after the placement repair reads well for every trial, and
the extracted figure of the routed patch is far worse: on the last trial
the new nets over 100 um extracted at a median 1.05 times their
placement estimate, but a tenth of them at 2.55 times or more, and one
buffer drove 0.58 pF over a 657 um net. The estimate on the global route
read -2.653 ns at slow and -0.188 ns of hold at fast on R22, because it
estimates every net of the macro, the clock tree too; the extracted hold
at fast was +0.047 ns. Neither estimate is used to judge the patch; the
repair stage works on the extracted wires.

The last trial's repair stage (``flow/eco1_repair.tcl``, release 1.0's
repair with the room pass) met setup at slow after one round, with 29
far buffers, 1 after the room pass, and 119 cells stepped aside. Its
frozen figures (the sign-off command's frozen check on that trial's
final database) were 370 cells added, 286 moved and 1,670 nets routed
again. The ECO's bounds were derived again from these figures before R22
(``signoff/tsync_eco1.toml``): 410, 310 and 1,850. The spot cost per
covered cell was added for R22, to move fewer cells.

4. R22
======

R22 is ``make eco1-frozen`` with the flow of commit 26110c4, at eight
threads, from R20's final database: 22 minutes 44 seconds of wall time.
The patch stage took 652 s, the repair stage 651 s, finishing 48 s and the
stream 5 s.

.. list-table:: Table 2. Patch of R22
   :header-rows: 1
   :widths: 60 40

   * - Item
     - R22
   * - changed register inputs, rectification points, inputs re-coned
     - 13, 12, 0
   * - cells added by the patch (12 scan registers among them), swept
     - 275, 172
   * - new cells over 20 um from their plans, first pass and final
     - 43, 11
   * - median and largest distance from the plan
     - 7.95 um, 26.93 um
   * - logic cells moved to make room, patch stage
     - 139
   * - new clock leaves
     - 2, of 6 registers each, legalized 40.5 and 13.1 um from their
       registers' mean
   * - scan chain 2
     - 765 registers before, 777 after
   * - nets routed again by the patch, router markers, antenna diodes
     - 940, 0, 11
   * - repair stage: rounds, nets routed again
     - 2; 319 and 15
   * - repair stage: buffers at rule misses, buffers sized
     - 18, 13
   * - repair stage: cells over 20 um after legalization, after room,
       cells stepped aside
     - 30, 4, 85 (round 1); 2, 1, 2 (round 2)

.. list-table:: Table 3. Timing of R20, R21 and R22, flow reports (ns)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Check
     - R20 final
     - R21 final
     - R22 patch, extracted
     - R22 final
   * - setup, slow
     - +0.377
     - -4.504
     - -2.372
     - +0.334
   * - setup TNS, slow
     - 0.000
     - -152.895
     - -92.733
     - 0.000
   * - hold, slow
     - +0.175
     - +0.175
     - +0.175
     - +0.174
   * - hold, fast
     - +0.047
     - +0.066
     - +0.047
     - +0.066
   * - slew and load misses
     - 0, 0
     - 12, 0
     - 89, 3
     - 0, 0

The first repair round took setup at slow from -2.372 to +0.255 ns and
left one slew miss; the second mended it and ended at +0.334 ns.

The sign-off command's frozen check on R22 (``--only frozen,goals``)
passed all seven items, with 370 cells added, 171 removed, 24 resized,
268 moved and 1,646 nets routed again, within the ECO's bounds of 410,
310 and 1,850.

5. Sign-off
===========

``signoff run signoff/tsync_eco1.toml --record`` on R22 at commit 26110c4
wrote the ECO's 19 figures to ``runs/signoff.csv`` and passed every check
but ``rebuilt``: the views of R22 were committed to ``views/eco1/`` while
it ran, after it had compared them (``SIGNOFF FAIL tsync_eco1: 31 passed;
failed: rebuilt; not applicable: levels, record``). Its DRC took 2,038 s,
because the machine ran a fresh clone's build beside it. The recorded
figures include setup slack +0.334 ns at slow, hold slack +0.051 ns at
fast, 510,354 um2 of cell area and 35.3 mW.

``make eco1-signoff`` at commit 9e026ba, with the views and the record in
place, rewrote the views from R22's database, ran the command with
``--release`` and then the own checks, in 22 minutes of wall time. The
command ended as follows (lines cut)::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        39 of 39 items passed, 124 s
    PASS  frozen       7 of 7 items passed, 259 s
    PASS  drc          3 of 3 items passed, 698 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       8 of 8 items passed, 207 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tsync_eco1: 33 passed; not applicable: levels

The own checks all passed on R22: insertion delay 2.063 ns, skew 0.375 ns
and port-register spread 0.046 ns at slow, clock-path slew at most
0.233 ns, hold-buffer share 1.89%, the Liberty models within 0.1 ns of the
flat timing, tag hop hold +0.308 ns at fast, no new seam marker (20
``metal1_pin_Offgrid`` markers inside the 512x64 SRAM, as in the single
macro), and the IR feed points unchanged. ``make eco1-scan-sim`` ended
SCAN PASS on R22's chains (764, 765, 777 and 765 registers) in 3 minutes
15 seconds. The mutant draw of the patched copy kept the two survivors of
R21's: the FFT clock gate's enable stuck at 1, and a lost reset on
``u_regs.ring_offset_write``.

6. Strict antenna deck and density
==================================

The strict copy of the kit's antenna deck that 'signoff help closing'
gives for ihp-sg13g2 (diodes left out of the count) ran on the GDS of R20
(10 minutes 37 seconds, one thread) and of R22 (19 minutes 7 seconds, with
other runs beside it). Both reports mark the same four nets, each at a
gate inside an SRAM:

.. list-table:: Table 4. Strict antenna deck, R20 and R22
   :header-rows: 1
   :widths: 40 30 30

   * - Gate (um)
     - SRAM
     - Cumulative ratio (limit 200)
   * - 1,110.6, 947
     - ``u_fft/u_fft_bank1``
     - 270.8
   * - 1,361.5, 906
     - ``u_fft/u_fft_bank1``
     - 208.1
   * - 1,514.4, 770
     - ``u_fft/u_twiddle``
     - 208.4
   * - 1,208.2, 153
     - ``u_binner/u_bin_bank1``
     - 200.1

The help lets a ratio up to 220 stand. The first net does not, and it
belongs to release 1.0's layout, which the ECO did not touch; no diode has
been added for it. The sign-off command's antenna check passed both
layouts.

The kit's density deck ran on both GDS files (7 minutes 30 seconds and
12 minutes 6 seconds). The macro has no fill, and every layer but GatPoly
is under its minimum over the outline: Activ 34.2% (35%), Metal1 31.9%,
Metal2 25.5%, Metal3 32.0%, Metal4 27.2% and Metal5 18.2% (35% each),
TopMetal1 5.9% and TopMetal2 0% (25% each), in R22; R20's differ by less
than 0.3 points. The integration notes ask the chip's fill to cover it.

7. Repeat in a fresh clone
==========================

A fresh clone of commit 26110c4 with an empty build folder ran ``make
signoff`` at eight threads, beside other runs. It rebuilt R20 from the RTL
(placement 620 s, tree 632 s, routing 1,813 s, repair 391 s) and its
sign-off with the release bars ended ``SIGNOFF PASS tsync: 32 passed; not
applicable: frozen, levels``, with all seven own checks passing. It then
built the ECO on that database (patch stage 619 s, repair stage 623 s).
Its reports ``eco1_cones.rpt``, ``6_eco1_place.rpt``, ``6_eco1_repair.rpt``,
``6_eco1_route.rpt``, ``6_eco1_scan.rpt``, ``6_eco.rpt``, ``6_eco1_room.rpt``
and ``6_final.rpt`` equal R22's byte for byte, so do the frozen exceptions
that ``make eco1-frozen`` wrote, and the final DEF equals R22's byte for
byte. The GDS files differ in 3,408 bytes, every one of them inside
the date fields of the library and cell headers. The clone's sign-off of
the ECO was stopped, because at that commit the record and pending list of
release 1.1 were still R21's.

8. Fresh clone of the release commit
====================================

A fresh clone of commit 23f98b3 with an empty build folder and the locked
limits beside it ran ``make signoff`` at eight threads, 1 hour 52 minutes
45 seconds of wall time, exit status 0. Its stage times: placement 461 s,
tree 544 s, routing 1,264 s, repair 423 s; then the ECO's patch stage
623 s and repair stage 729 s. The sign-off of R20 with the release bars
ended ``SIGNOFF PASS tsync: 32 passed; not applicable: frozen, levels``,
and the ECO's ``SIGNOFF PASS tsync_eco1: 33 passed; not applicable:
levels``; the own checks of both passed. ``make eco1-frozen`` found the
committed exceptions up to date, and the final DEF files of both layouts
and the ECO's ``6_eco1_place.rpt``, ``6_eco.rpt`` and ``6_final.rpt`` equal
this build's byte for byte.
