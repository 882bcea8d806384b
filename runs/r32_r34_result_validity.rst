.. ------------------------------------------------------------------
.. r32_r34_result_validity.rst    releases 1.1 and 2.0 laid out again
.. ------------------------------------------------------------------

=====================================================================
R32 to R34. Result validity, STATUS.locked and the loss count mended
=====================================================================

Three faults of the RTL were shown at the ports of releases 1.1 and 2.0
(choshi-TSYNC Design Review, DR35 to DR37). A window with one histogram
empty gave a valid result, STATUS.locked stayed 1 after an accepted
invalid result whose update a register-file event dropped, and a loss
count lowered under the invalid count took effect only after the 4-bit
count wrapped. The mend is the patch ``eco/validity_and_lock.patch``,
applied after the source masks in both releases' copies. R32 and R33
lay it into R20 as release 1.1's ECO, and R34 builds the derivative of
release 2.0 again from its RTL. Release 1.0 keeps R20.

1 Mend
======

``tsync_peak`` judges a result valid only when the mean level is not 0,
besides the peak test (choshi-TSYNC Specification, section 7). The mean
level is the product of the two totals at position 0, so it is 0 when
either histogram is empty. ``tsync_track`` registers ``locked`` from the
next tracking bit and the next PEAK valid bit at each acceptance and mode
change, and ends tracking when the invalid count reaches or passes the
loss count. The reference model judges validity the same way.

The bench run ``+test=invalid`` checks the three cases at the ports. On
copies with release 1.1's ``tsync_track``, ``tsync_peak`` and
``tsync_fft`` it fails with 15 errors at one lane and at two, and the
other 15 runs pass. With the patch the bench passes 16 of 16 at both lane
counts. Some lines of the failing runs:

::

    empty windows: register 0a = 00f91000, expected 00f90000
    empty windows: register 09 = 00000107, expected 00000001
    dropped update: register 09 = 00000207, expected 00000203
    lowered loss count: register 09 = 00000203, expected 00000301

2 Release 1.1: the ECO on R20
=============================

The first form of the patch judged the mean level in the controller and
registered ``tracking``, ``locked`` and ``status_peak_valid`` in every
cycle. Synthesis then gave those three registers new names, and the patch
stage's proof failed on the status registers. With the registers kept as
enable flip-flops the proof failed again after copying 136 register
cones, because the loss-count comparison feeds the enable of every status
register and the patch stage found rectification points only where new
registers held at reset restore an old net. The patch stage now also
tries the new nets in the fan-in of the sinks still wrong against the old
net whose value differs on the fewest patterns, the point that rights the
most sinks first, and the validity test moved into the peak unit, where
it changes one register input. Neither failed attempt got a run number.

R32 is the first ECO of the patch that passed the proof: 26 rectification
points, no register input given its cone again, and 316 cells from the
patch. It copied the new netlist's buffers with the gates, and with the
repair stage's buffers 434 cells were added against the bound of 410, so
it was not signed off. R33 leaves those buffers out, so their loads take
the buffer's input and the repair stage buffers the nets that need it.

.. list-table:: Table 1. ECO of release 1.1, R22 against R32 and R33
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R22
     - R32
     - R33
   * - Patch cells, rectification points
     - 275, 12
     - 316, 26
     - 272, 26
   * - Setup at slow, routed and extracted, before repair (ns)
     - -2.372
     - -1.127
     - -2.069
   * - Setup at slow, hold at fast, after repair (ns)
     - +0.334, +0.066
     - +0.224, +0.066
     - +0.189, +0.066
   * - Cells added (bound 410)
     - 370
     - 434
     - 371
   * - Cells moved (bound 310)
     - 268
     - 242
     - 163
   * - Nets routed again (bound 1,850)
     - 1,646
     - not signed off
     - 1,484

The R22 and R33 figures of the last three rows are the sign-off command's
frozen check, R32's cells added is a count of the final database against
R20 without fill. R33's repair took one round with 10 buffers at rule
misses, and the detailed router left no marker. The sign-off run with
``--record`` at the commit that added this record gave setup +0.189 ns at
slow and hold +0.057 ns at fast, at 35.3 mW.

3 Release 2.0: R34
==================

R34 runs the derivative's flow from its RTL with the patch, at eight
threads, from synthesis to the clock-leaf and diode ECO. Two earlier
starts of it were stopped, at the repair stage and in the tree stage,
because the RTL changed under them as in section 2.

The clock check on R34's first final database failed the port-branch
spread at slow, 0.105 ns against 0.1 ns, from
``u_tag_path/out_time[28]`` at 1.965 ns to ``u_tag_path/stage1_time[1]``
at 2.070 ns. That register hangs from a leaf of the east port branch, an
``sg13g2_buf_4`` driving six registers over 380 um, and its clock pin had
the largest slew of the design (0.180 ns at slow), under the clock ECO's
bar of 0.22 ns. With the bar at 0.17 ns the clock ECO gave two leaves of
that branch the next size (``sg13g2_buf_8``), and the spread fell to
0.097 ns.

.. list-table:: Table 2. Release 2.0, R31 against R34
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R31
     - R34
   * - Cells after synthesis
     - 48,792
     - 48,716
   * - Setup at slow, hold at fast, final report (ns)
     - +0.713, +0.056
     - +0.603, +0.052
   * - Clock insertion, skew at slow (ns)
     - 2.256, 0.455
     - 2.318, 0.419
   * - Port-branch spread at slow, typical, fast (ns)
     - 0.077, 0.044, 0.032
     - 0.097, 0.060, 0.044
   * - Leaf drivers resized, SRAM input diodes
     - 0, 2
     - 2, 2

4 Sign-off and what is left
===========================

``make signoff`` in a fresh clone of commit 68bdd91 passed at every level
in 224 minutes, beside a CI run at the lowest priority: ``SIGNOFF PASS
tsync_eco1: 33 passed`` on R33 and ``SIGNOFF PASS tsync_l2: 32 passed`` on
R34, with all own checks of both. The clone's final DEF files of R33 and
R34 equal those of the build folder. The strict antenna deck, not an own
check of release 1.1, marks on R33 the same four nets as on R20 and R22
(highest 270.8). R34's port-branch spread leaves 3 ps to the limit, and
R33 was not run through the density deck.
