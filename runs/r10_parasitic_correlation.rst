.. ------------------------------------------------------------------
.. r10_parasitic_correlation.rst    wire estimates against extraction on R10
.. ------------------------------------------------------------------

==================================================
R10. Wire estimates against extraction
==================================================

On R10 the stages before detailed routing saw setup met at slow (+0.220 ns
after the tree on placement estimates, +0.225 ns after the global-route
repair), and the extracted macro missed by 1.130 ns. ``make correlation``
times the final netlist and placement of R10 (``6_final.odb``) three ways at
the slow corner: with the placement estimate, with a fresh global route and
its estimate, and with ``6_final_slow.spef``. The functional SDC is read with
the tree built, clocks propagated and ``scan_en`` free, as in the routing
stage. It compares the 50 worst extracted setup paths (one for each
endpoint) and the 50 nets of largest extracted load, and fits the extracted
wire capacitance and resistance of all 16,169 routed signal nets over 20 um
to their detailed-route lengths on each layer and their via count.

1. Cause
========

The platform's ``setRC.tcl`` gives Metal5 0.086 fF/um. The extracted wires
at slow give 0.229 fF/um on average, and up to a fifth more on the long
Metal5 nets that limit setup. Metal2 to Metal4 are within 13% of the
platform. Those nets are 1,500 to 2,600 um long, and most of their length
is on Metal5, so the global-route estimate puts between a third and two
thirds of their extracted load on them. The placement estimate falls
shorter still, because these nets are routed, globally and in detail, over
up to four times the length that the placement estimate takes for them. On
the worst path, ``place9979`` (``sg13g2_buf_1``) drives
``net9979``, which is routed over 568 um, 518 um of it on Metal5. Its wire
reads 0.094 pF on the placement estimate, 0.054 pF on the global-route
estimate and 0.148 pF extracted.

The fit also shows that the platform's wire resistance is 1.4 to 5.8 times
the extracted 0.44 ohm/um of the thin metals, and its via resistance a tenth
of the extracted 20 ohm.

Lines of ``build/correlation/summary.txt`` (fit per um, in pF and kohm,
against the platform's values)::

    kind    layer      nets        fit C   estimate C        fit R   estimate R   grt/drt
    signal  Metal2    16169   1.6429e-04   1.6912e-04   4.6516e-04   2.5352e-03     1.369
    signal  Metal3    16169   1.9846e-04   1.8283e-04   3.9373e-04   1.5433e-03     1.305
    signal  Metal4    16169   1.8720e-04   1.6645e-04   4.6740e-04   6.3142e-04     1.123
    signal  Metal5    16169   2.2939e-04   8.5743e-05   4.1602e-04   6.8405e-04     1.043
    signal  via       16169   1.0209e-04            -   2.0058e-02            -         -

2. Fix
======

``flow/rc.tcl`` holds own values, which the placement, tree, routing and
repair stages source in place of the platform's file from run R13 on. The
values are given in Table 1 as the platform's times a factor. They hold at
the slow corner. The fast corner takes the same resistance and the
capacitance scaled by 0.88/1.12, as the final extraction scales it, so that
hold at fast is not estimated on slow-corner loads.

.. list-table:: Table 1. Proposed wire values (kohm/um, pF/um)
   :header-rows: 1

   * - Layer
     - Resistance
     - Factor
     - Capacitance
     - Factor
   * - Metal2
     - 4.411e-4
     - 0.174
     - 1.642e-4
     - 0.971
   * - Metal3
     - 4.398e-4
     - 0.285
     - 1.984e-4
     - 1.085
   * - Metal4
     - 4.401e-4
     - 0.697
     - 1.966e-4
     - 1.181
   * - Metal5
     - 4.398e-4
     - 0.643
     - 2.752e-4
     - 3.210
   * - Via1 to Via4 (kohm)
     - 2.0e-2
     - 10
     - n/a
     - n/a
   * - Placement, signal
     - 2.073e-3
     - 1.00
     - 2.077e-4
     - 1.20
   * - Placement, clock
     - 2.486e-3
     - 1.00
     - 2.027e-4
     - 1.40

Resistance is the fit. Capacitance is the fit on Metal2 and Metal3, with 5%
added on Metal4 and 20% on Metal5. Of the margins tried, that is the least
at which none of the 50 paths times better at global route than extracted.
The fit alone left 45 paths up to 0.343 ns ahead, and 15% on Metal5 alone
left 3 paths up to 0.017 ns ahead. With 10% on Metal4, 30% on Metal5 and
10% more resistance, every path was at least 0.17 ns behind. The placement
values are the median of extracted over estimated wire across all routed
nets. No value per um can follow the nets that are routed over several
times their estimated length, and they stay up to five times above the
estimate.

3. Before and after
===================

Table 2 gives the figures at slow from ``build/correlation/summary.txt``.
Load ratios are extracted over estimated load (wire and pins) on the 50
nets. Path slacks are those of the 50 paths.

.. list-table:: Table 2. Estimates against extraction, platform values and rc.tcl
   :header-rows: 1

   * - Figure
     - Placement, platform
     - Global route, platform
     - Placement, rc.tcl
     - Global route, rc.tcl
   * - Load ratio, median
     - 3.012
     - 1.623
     - 2.542
     - 0.954
   * - Load ratio, 90th percentile
     - 5.253
     - 2.852
     - 4.442
     - 1.027
   * - Load ratio, median on Metal5 nets (38)
     - 2.478
     - 1.865
     - 2.076
     - 0.945
   * - Load ratio, median on Metal3 nets (10)
     - 4.191
     - 1.142
     - 3.619
     - 0.974
   * - Nets below extracted load
     - 50
     - 48
     - 49
     - 12, at most 0.021 pF (6.7%)
   * - Worst path slack (ns), extracted -1.130
     - +0.279
     - +0.205
     - -0.558
     - -1.495
   * - Paths ahead of extraction
     - 50
     - 50
     - 41
     - 0
   * - Most ahead of extraction (ns)
     - 2.067
     - 2.520
     - 1.317
     - -0.069
   * - WNS, TNS of the macro (ns), extracted -1.130, -11.793
     - +0.279, 0.000
     - +0.205, 0.000
     - -0.558, -2.866
     - -1.554, -31.395

The first rows of ``paths.tsv`` and ``nets.tsv`` (slack in ns, load in
pF)::

    endpoint                               extracted  grt setRC  grt rc
    u_fft/u_peak/peak_valid$_DFFE_PP_/D       -1.130     +1.359  -1.495
    u_binner/bank_count[16]$_DFFE_PN0P_/D     -0.652     +1.845  -1.028
    u_ring/ring_out_data[5]$_SDFF_PN0_/D      -0.511     +0.364  -0.722

    net              layer   drt um  grt um  extracted  grt setRC  grt rc
    _01504_          Metal5  2152.6  2649.6     0.4737     0.3144  0.5543
    load_address[2]  Metal3  2252.4  2966.4     0.4556     0.3914  0.5387
    net9960          Metal5  1493.3  1526.4     0.4197     0.1423  0.4169

4. Open points
==============

With ``rc.tcl`` the global-route estimate is pessimistic by 0.07 to 0.50 ns
on the 50 paths (0.37 ns on the worst), so the routing stage would repair
more than extraction asks for. The placement estimate stays ahead of
extraction on 41 of the 50 paths. The values were fitted and checked on the
one routed macro of R10, whose netlist had already been repaired on the
platform's values, and only at the slow corner. No stage has been run with
them, and their effect on hold, on the fast corner and on area is not known.
With ``scan_en`` free the extracted TNS reads -11.793 ns against -9.732 ns in
``6_final.rpt``, and the WNS is the same.
