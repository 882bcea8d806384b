.. ------------------------------------------------------------------
.. README.rst    run table of the tsync implementation
.. ------------------------------------------------------------------

====
Runs
====

Every run that decided something is listed below, failed ones too. Slacks
are at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup
uncertainty. Before the clock tree the clocks are ideal, so the hold column
only shows what the tree and its repair have to fix. Overflow is the global
router's total at the end of placement. The DRC column counts the detailed
router's markers.

.. list-table:: Table 1. Runs
   :header-rows: 1
   :widths: 8 14 16 10 10 10 10 10 12

   * - Run
     - Date
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R1
     - 2026-12-25
     - synthesis, both lane counts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 592,544 (2 lanes), 417,692 (1 lane)
   * - R2
     - 2026-12-25
     - placement, 2 lanes, 40 um channel
     - not recorded
     - not recorded
     - not recorded
     - 3,779
     - n/a
     - not recorded
   * - R3
     - 2026-12-25
     - placement, 2 lanes, 100 um channel
     - +0.29
     - 0.00
     - -0.65
     - 535
     - n/a
     - 615,198
   * - R4
     - 2026-12-25
     - placement, 1 lane, 100 um channel
     - +0.54
     - 0.00
     - -0.66
     - 63
     - n/a
     - 440,739
   * - R5
     - 2026-12-25
     - clock tree, 1 lane
     - +0.515
     - 0.000
     - -0.014
     - n/a
     - n/a
     - 482,251
   * - R6
     - 2026-12-25
     - global route (stopped before detailed route)
     - -3.002
     - -49.431
     - -0.579
     - 1,810
     - n/a
     - not recorded
   * - R7
     - 2026-12-25
     - placement, crossing bound of two periods
     - +0.49
     - 0.00
     - -0.66
     - 66
     - n/a
     - 440,746
   * - R8
     - 2026-12-25
     - routed, filled, GDS (extracted)
     - -0.781
     - -7.525
     - +0.011
     - 0
     - 0
     - 489,884
   * - R9
     - 2026-12-26
     - global route (stopped), port registers held at the edges
     - -1.605 (tree)
     - -7.718 (tree)
     - +0.063 (tree)
     - 181
     - n/a
     - 500,820 (tree)
   * - R10
     - 2026-12-26
     - routed, filled, GDS (extracted), signed off as it stands
     - -1.130
     - -9.732
     - +0.016 (fast -0.022)
     - 23
     - 0
     - 499,532
   * - R11
     - 2026-12-26
     - repair of R10 on extracted wires (stopped in the router)
     - -1.130 (before repair)
     - -12.056
     - +0.016
     - n/a
     - n/a
     - n/a

   * - R11b
     - 2026-12-26
     - one repair round on the routed R10, by hand with R10's SDC
     - +0.085
     - 0.000
     - +0.176 (fast +0.050)
     - n/a
     - 0
     - not recorded
   * - R12
     - 2026-12-26
     - global route (stopped), slew limit and leaf buffers
     - -0.466 (tree)
     - -8.483 (tree)
     - +0.058 (tree)
     - 65
     - n/a
     - 497,987 (tree)
   * - R13
     - 2026-12-26
     - global route (stopped), own wire values
     - -4.341 (tree)
     - -33.191 (tree)
     - +0.089 (tree)
     - 124
     - n/a
     - 506,996 (tree)
   * - R14
     - 2026-12-26
     - clock tree (stopped), placement improved after legalization
     - +0.871 (tree)
     - 0.000 (tree)
     - -0.055 (tree, fast -0.198)
     - 318
     - n/a
     - 505,746 (tree)
   * - R15
     - 2026-12-26
     - routed, repaired, filled, GDS (extracted), sign-off
     - +0.652
     - 0.000
     - +0.182 (fast +0.063)
     - 318 (R14's placement)
     - 0
     - 506,092
   * - R16
     - 2026-12-26
     - routed, repaired, filled, GDS (extracted), no sign-off run
     - -0.298
     - -0.298
     - +0.175 (fast +0.061)
     - 318 (R14's placement)
     - 0
     - not recorded
   * - R17
     - 2026-12-26
     - repair stage with rule-miss buffers on R15's routed database; sign-off
     - +0.635
     - 0.000
     - +0.180 (fast +0.062)
     - 318 (R14's placement)
     - 0
     - 506,430
   * - R18
     - 2026-12-26
     - global route (stopped), peak search moved north of u_fft_bank2
     - -3.064 (global route)
     - -244.752 (global route)
     - +0.113 (global route, fast +0.013)
     - 1,891 (global route)
     - n/a
     - 515,124 (tree)
   * - R19
     - 2026-12-26
     - R16's tree routed again, repair stage with sized buffers; sign-off
     - +0.362
     - 0.000
     - +0.175 (fast +0.047)
     - 318 (R14's placement)
     - 0
     - 507,080
   * - R20
     - 2026-12-26
     - R19's routed database, repair in a fixed order; sign-off, fresh clone
     - +0.377
     - 0.000
     - +0.175 (fast +0.047)
     - 318 (R14's placement)
     - 0
     - 507,080
   * - R21
     - 2026-12-26
     - source-mask ECO on R20's final database, through GDS and sign-off;
       setup missed
     - -4.504
     - -152.895
     - +0.175 (fast +0.066)
     - n/a (incremental route)
     - 0
     - 514,206
   * - R22
     - 2026-12-26
     - source-mask ECO on R20's final database with near inputs and room,
       through GDS and sign-off
     - +0.334
     - 0.000
     - +0.174 (fast +0.066)
     - n/a (incremental route)
     - 0
     - 510,354
   * - R23
     - 2026-12-27
     - placement, derivative (2 lanes), trial outline 1,814.88 x 1,213.38 um
     - +0.69
     - 0.00
     - -0.65
     - 30
     - n/a
     - 632,304
   * - R24
     - 2026-12-27
     - placement, derivative, fixed outline 1,832.64 x 1,224.72 um
     - +0.81
     - 0.00
     - -0.65
     - 0
     - n/a
     - 631,979
   * - R25
     - 2026-12-27
     - derivative, R24 through tree, routing, repair, GDS and sign-off
     - +0.585
     - 0.000
     - +0.110 (fast +0.056)
     - 0
     - 0
     - 688,679
   * - R26
     - 2026-12-27
     - derivative trial, release 1.x tag band and port registers at the pins,
       stopped in detailed routing
     - +0.16
     - 0.00
     - -0.65
     - 0
     - n/a
     - not recorded
   * - R27
     - 2026-12-27
     - derivative, clock-leaf ECO on R25, through GDS and sign-off
     - +0.585
     - 0.000
     - +0.110 (fast +0.042)
     - n/a (incremental route)
     - 0
     - 688,661
   * - R28
     - 2026-12-27
     - derivative, R24 with the tag band's clock in four segments, through
       tree, routing, repair, clock ECO, GDS and own checks
     - +0.713
     - 0.000
     - +0.154 (fast +0.056)
     - 0
     - 0
     - 690,063
   * - R29
     - 2026-12-27
     - derivative trial, global route of R24 with the SRAM straps removed
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - R30
     - 2026-12-27
     - derivative, R28 with diodes at four SRAM inputs; sign-off stopped at
       a capacitance miss
     - +0.713
     - 0.000
     - +0.154 (fast +0.056)
     - n/a (incremental route)
     - 0
     - 690,085
   * - R31
     - 2026-12-27
     - derivative, R28 with diodes at two SRAM inputs, through GDS and
       sign-off; release 2.0
     - +0.713
     - 0.000
     - +0.154 (fast +0.056)
     - n/a (incremental route)
     - 0
     - 690,074
   * - R32
     - 2026-12-28
     - release 1.1 ECO on R20 with the validity patch, buffers of the new
       netlist copied; 434 cells added against the bound of 410, not
       signed off
     - +0.224
     - 0.000
     - +0.173 (fast +0.066)
     - n/a (incremental route)
     - 0
     - not read
   * - R33
     - 2026-12-28
     - release 1.1 ECO on R20 with the validity patch, no buffer copied,
       through GDS and sign-off
     - +0.189
     - 0.000
     - +0.174 (fast +0.066)
     - n/a (incremental route)
     - 0
     - 510,246
   * - R34
     - 2026-12-28
     - derivative from its RTL with the validity patch, through GDS and
       sign-off
     - +0.603
     - 0.000
     - +0.233 (fast +0.052)
     - 0 (routing stage)
     - 0
     - 689,871
   * - R35
     - 2026-12-28
     - release 1.0: R20 with a diode at FFT bank 1's B_ADDR[7], through
       GDS and sign-off
     - +0.377
     - 0.000
     - +0.175 (fast +0.047)
     - n/a (incremental route)
     - 0
     - 507,085
   * - R36
     - 2026-12-28
     - release 1.1 ECO on R35, through GDS and sign-off
     - +0.161
     - 0.000
     - +0.174 (fast +0.059)
     - n/a (incremental route)
     - 0
     - 510,249

The records are ``r1_synthesis.rst``, ``r2_r3_channel.rst``,
``r4_one_lane_placement.rst``, ``r5_r6_tree_and_global_route.rst``,
``r8_routed.rst``, ``r9_r11_ports_and_sign_off.rst``,
``r10_parasitic_correlation.rst``, ``r11b_r15_closure.rst``,
``r17_r19_repair_and_ports.rst``, ``r21_eco1_source_masks.rst`` and
``r22_eco1_room.rst``, and for the two-lane derivative
``r23_r24_l2_placement.rst``, ``r25_l2_first_pass.rst``,
``r26_r27_l2_clock.rst`` and ``r28_r31_l2_release.rst``. Both releases
were laid out again with the validity patch in
``r32_r34_result_validity.rst``, and releases 1.0 and 1.1 with a diode at
an SRAM input in ``r35_r36_sram_diode.rst``.
``seam_drc.rst`` records the seam DRC of R20's GDS, and
``antenna_strict.rst`` the strict antenna deck on the GDS of R20 and R22.
The sign-off command's recorded figures are in ``signoff.csv``.
Overflow of R5 is not given because the tree stage does not route. R9's
figures are those at the end of the tree stage, with placement parasitics,
and its overflow is the global route's before repair. R7 is
R4 again with the SDC of commit 920a1c4 (R6 says why), and its floorplan
check passed. From R12 on, the tree-stage figures are on the placement
estimate at the end of the tree stage. R18's overflow is
the routing stage's global route, since the run stopped there. The
derivative's runs R23, R24 and R26 give their placement figures, and
R26's hold is that of placement with ideal clocks. R29 was a global route
at placement only.
