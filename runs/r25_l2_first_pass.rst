.. ------------------------------------------------------------------
.. r25_l2_first_pass.rst    first full pass of the derivative
.. ------------------------------------------------------------------

===================================================
R25. First full pass of the derivative through GDS
===================================================

R25 takes R24's placement through the release 1.0 stages unchanged, in the
derivative's build folder at eight threads: the clock tree (``make l2-cts``,
10 min 23 s), routing (``make l2-route``, 24 min 22 s), the repair stage on
the extracted macro, fill, GDS and views (``make l2-gds l2-views``,
18 min 49 s together). The settings are those of ``flow/l2.mk``. Every
routing figure came out clean, and setup and hold were met at every
corner. The misses are all in the clock tree's port branch.

1 Tree, routing and repair
==========================

The trunk script gave the east port branch 105 sinks and the west one 6,
because the placer put the tag path's first stage between x = 930 um and
1,464 um rather than at the west pins. One builder leaf on the east branch
(``clkbuf_4_0__f_clknet_tap_clk_core_port_east``, sg13g2_buf_4) drives
first-stage registers from x = 942 um to 1,430 um, with a clock-pin slew of
0.287 ns at slow. Its sinks are the latest port registers. The port
balancing of the tree stage slowed 38 leaf drivers in eight rounds and left
the port registers 0.170 ns apart at slow, on the placement estimate.

The route stage's global route had no overflow. The detailed router started
at 12,840 markers and ended at 0, and no antenna net was left. The repair
stage found 2 slew and 3 load misses on the extracted wires and cleared
them with 5 buffers in two rounds (61 and 6 nets routed again)::

    after round 2, extracted
    check  corner     wns ns       tns ns
    setup  slow        0.585        0.000
    hold   slow        0.110        0.000
    setup  fast        3.929        0.000
    hold   fast        0.056        0.000
    slew misses                       0
    capacitance misses                0
    unrouted nets                     0
    router markers                    0
    antenna nets                      0

Table 1 gives the worst setup slack at slow at each estimate of the flow,
beside the extracted figure.

.. list-table:: Table 1. Setup at slow from placement to extraction
   :header-rows: 1
   :widths: 52 24 24

   * - Stage and wire estimate
     - WNS (ns)
     - Report
   * - Placement, own wire values on placement
     - +0.81
     - ``4_place.log``
   * - After the tree and its repair, on placement
     - +0.650
     - ``5_cts.rpt``
   * - Tree stage, on its global route
     - -0.463
     - ``5_cts_grt.rpt``
   * - Route stage, global route, before and after repair
     - +0.457, +0.268
     - ``6_route_grt.rpt``
   * - Routed and extracted, before repair
     - +0.585
     - ``6_eco.rpt``
   * - Routed and extracted, final
     - +0.585
     - ``6_final.rpt``

The wire values of the flow (``flow/rc.tcl``) were fitted on release 1.0's
extraction (R10). ``make correlation BUILD_DIR=build/tsync_l2
CORRELATION_DIR=build/correlation_l2`` compared them with R25's own
extraction at slow. On the global route they estimate the 50 nets of
largest extracted load at a median of 0.949 and a 90th percentile of 1.047
of the extracted load, and the 50 worst setup paths within 25 ps of their
extracted slack (+0.567 ns against +0.585 ns). The fit on R25's wires is
within 4% of the flow's capacitance on Metal2 and Metal3 and lies 16% and
19% under it on Metal4 and Metal5, where the flow's values carry 5% and
20% of margin by design::

    kind    layer      nets        fit C   estimate C        fit R   estimate R
    signal  Metal2    20482   1.6422e-04   1.6422e-04   4.0209e-04   4.4112e-04
    signal  Metal3    20482   2.0554e-04   1.9837e-04   4.2220e-04   4.3984e-04
    signal  Metal4    20482   1.6479e-04   1.9658e-04   4.2805e-04   4.4010e-04
    signal  Metal5    20482   2.2365e-04   2.7524e-04   4.4054e-04   4.3985e-04

The derivative therefore keeps the flow's values. The tree stage's global
route reads 1.05 ns worse than extraction here, as in release 1.x, because
its estimate precedes the route stage's layer adjustments.

2 Sign-off
==========

``signoff run signoff/tsync_l2.toml --out build/signoff/tsync_l2 --record``
ran every check in both modes at the slow, typical and fast corners. It
failed one check, on the clock-pin slew at typical::

    FAIL  clocks       14 of 16 items passed, 226 s
            fail slew/func/typ_1p20V_25C: 178.78 ps (at most 150), u_tag_path/stage1_time[27]$_DFF_P_/CLK; 7 of 3865 pins over
            fail slew/shift/typ_1p20V_25C: 178.78 ps (at most 150), u_tag_path/stage1_time[27]$_DFF_P_/CLK; 7 of 3865 pins over

Every other check passed, and the verdict was::

    SIGNOFF FAIL tsync_l2 (not signed off): 30 passed; failed: clocks; not applicable: frozen, levels, record

The run took 47 min 29 s, 36 min of it in the DRC. Table 2 gives its main
figures. The record check did not compare, because this run wrote the
derivative's first 17 rows of ``runs/signoff.csv``.

.. list-table:: Table 2. Sign-off figures of R25
   :header-rows: 1
   :widths: 56 44

   * - Figure
     - Value
   * - Setup at slow, both modes
     - +0.585 ns (functional), +7.890 ns (shift)
   * - Hold at fast, both modes
     - +0.056 ns
   * - Cells placed, cell area
     - 50,375, 688,679 um2
   * - Wire length, vias, DRC
     - 2,610,653 um, 320,462, 0
   * - Static IR drop
     - 0.138% (1.65 mV)
   * - Power in the workload run
     - 41.4 mW (13.8 mW in the clock)
   * - Mutants caught, all and control
     - 96.7%, 100%
   * - Coverage, lines and branches
     - 99.5%, 99.0%
   * - Faults of the derivative
     - 2 of 2 caught

3 Own checks
============

``make l2-own-checks`` ran the release 1.0 own checks on the derivative's
database, views and GDS, with the strict antenna deck and the internal-net
checks of its copy. One check failed, the clock check::

    FAIL  skew clk_core func slow                0.619 ns  limit 0.60  u_fft/u_fft_bank1/u_macro/A_CLK to u_tag_path/stage2_time[26]$_DFF_P_/CLK
    FAIL  port-branch spread func slow           0.182 ns  limit 0.10  111 registers, 1.975 ns at u_tag_path/out_time[19]$_DFF_P_/CLK to 2.157 ns at u_tag_path/stage1_time[27]$_DFF_P_/CLK
    FAIL  port-branch spread func typical        0.111 ns  limit 0.10  111 registers, 1.259 ns at u_tag_path/out_time[19]$_DFF_P_/CLK to 1.369 ns at u_tag_path/stage1_time[27]$_DFF_P_/CLK

The shift mode gives the same figures. Table 3 lists every own check.

.. list-table:: Table 3. Own checks of R25
   :header-rows: 1
   :widths: 26 12 62

   * - Check
     - Result
     - Figure
   * - Clock insertion delay
     - pass
     - 2.406 ns at slow with the 5% late derate (limit 2.7 ns)
   * - Clock skew
     - fail
     - 0.619 ns at slow (limit 0.6 ns), 0.438 ns typical, 0.321 ns fast
   * - Port-branch spread
     - fail
     - 0.182 ns at slow, 0.111 ns typical (limit 0.1 ns), 0.069 ns fast
   * - Clock-path slew against the SDC
     - pass
     - worst 0.286 ns at slow (limit 1.0 ns)
   * - Hold share
     - pass
     - 1.56% of cell area (658 cells)
   * - TopMetal2
     - pass
     - no shape in the GDS or the database
   * - Liberty against extraction
     - pass
     - worst 57 ps (ring_in_data[2] hold), limit 100 ps
   * - Two abutted copies
     - pass
     - 68 pin pairs on their twins, tag hop hold +0.328 ns at fast
   * - Seam DRC
     - pass
     - 20 markers in the row and 20 in one copy (metal1_pin_Offgrid), none new
   * - IR feed points
     - pass
     - ``flow/checks/ir_sources_l2.toml`` up to date (288 VDD, 292 VSS points)
   * - Strict antenna deck
     - pass
     - 3 nets above 200, highest 202.1 (u_fft/u_twiddle/u_macro A_DIN<18>), none above 220
   * - Internal-net checks
     - pass
     - 11 of 11 runs of the copy's bench

The strict deck's three nets lie at 201.6 to 202.1, all into SRAM inputs,
where release 1.0 had one at 270.8. No diode was added for them, so the
derivative's flow still lacks the diode beside each marked SRAM input that
the specification plans.

4 Causes
========

The clock-pin slew, the skew and the port spread all come from the clock
tree. The port balancing slowed the east branch's leaf drivers, and the
leaf that drives the far first-stage registers was left at sg13g2_buf_4
with 0.287 ns of slew at slow. The skew runs from the earliest SRAM clock
pin, which the tree leaves 0.2 ns early for the SRAM inputs' hold, to the
far end of the tag branch. Runs R26 and R27 (run record "R26 and R27")
take up both.

The scan shift simulation (``make l2-scan-sim`` with SCAN_DB set to
R25's final database) traced four chains of 965, 965, 965 and 966 flops,
with two lockup latches in chains 2 and 3, and passed shift, load, capture
and unload (``SCAN PASS``). The density deck was not run on the
derivative's GDS, and the macro has no fill, as in release 1.x.

The layout picture ``l2_routed.png`` is that of R27, which differs from
R25 only in six clock buffers and their nets.
