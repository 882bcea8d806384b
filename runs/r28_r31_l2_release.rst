.. ------------------------------------------------------------------
.. r28_r31_l2_release.rst    tag-band clock, SRAM straps and diodes
.. ------------------------------------------------------------------

=================================================================
R28 to R31. Segmented tag-band clock, SRAM straps and input diodes
=================================================================

R27 met the clock check's skew limit at slow with no margin (0.600 ns
against 0.6 ns), from ``u_fft/u_fft_bank1/u_macro/A_CLK`` at 1.720 ns to
``u_tag_path/stage2_time[26]`` at 2.291 ns, before the 5% derate. R28
builds the derivative again from its placement with the tag band's clock
split into four segments. R29 is a global-route trial on the SRAM straps
of the power grid (DR28 of the design review). R30 and R31 add diodes at
SRAM inputs to R28, and R31 is the layout of release 2.0.

1 Cause
=======

The arrivals of R27's final database were grouped by the tap that each
clock pin hangs from (slow corner, extracted, before the derate). Table 1
gives the branches of clk_core with the widest spread.

.. list-table:: Table 1. clk_core branches of R27, slow corner (ns)
   :header-rows: 1
   :widths: 40 10 10 10 10 20

   * - Tap
     - Pins
     - Earliest
     - Latest
     - Spread
     - x extent (um)
   * - ``clk_tap_clk_core_tag``
     - 752
     - 1.895
     - 2.291
     - 0.397
     - 20 to 1,820
   * - FFT clock gate, lane band
     - 1,969
     - 1.935
     - 2.129
     - 0.195
     - 20 to 1,820
   * - ``clk_tap_clk_core_lane``
     - 383
     - 1.944
     - 2.123
     - 0.179
     - 25 to 1,820
   * - ``clk_tap_clk_core_lane_sram``
     - 9
     - 1.720
     - 1.825
     - 0.105
     - 336 to 1,589

Every register later than 2.14 ns hangs from the one tag-band tap, which
stood at the branch's centroid (x = 1,121 um). Below it the tree builder
grew seven levels of ``sg13g2_buf_16`` across a band 1,817 um wide and
148 um high, and sinks between x = 1,000 um and 1,700 um came up to
0.25 ns later than the rest of the band. The other branches all end by 2.14 ns,
so the tag branch alone took about 0.15 ns of the skew.

2 Fix and trials
================

``flow/trunk.tcl`` now splits the tag band of each clock's root into
``CTS_TAG_SEGMENTS`` segments of equal width, each with its own trunk from
the root and its own tap. The default is one segment, so release 1.x is
unchanged: its tree stage, run on R20's placement with the new script at
eight threads, wrote a database byte-equal to R20's, and ``make gds`` and
``make eco1-gds`` then reported every stage of R20 and R22 unchanged.

Two trials ran the tree stage on R24's placement at four threads, in
build folders of their own. Table 2 compares them with R25 at the same
point, on the placement estimate at the end of the stage's balance.

.. list-table:: Table 2. Tree stage on R24's placement, clk_core at slow, placement estimate (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - R25 (one segment)
     - Three segments
     - Four segments
     - R28, four, eight threads
   * - All clock pins, earliest to latest
     - 1.892 to 2.404
     - 1.899 to 2.341
     - 1.905 to 2.340
     - 1.905 to 2.340
   * - Spread
     - 0.512
     - 0.442
     - 0.435
     - 0.435
   * - Registers only, spread
     - 0.350
     - 0.279
     - 0.300
     - 0.300
   * - Port registers, spread
     - 0.170
     - 0.166
     - 0.070
     - 0.070

Four segments gave the smaller overall spread and left the port branch
within 0.1 ns, so the derivative sets ``L2_TAG_SEGMENTS = 4``.

3 R28
=====

R28 is ``make l2-clock-views`` at commit 5b4010c, eight threads, from
R24's placement: tree 382 s, routing 1,324 s, repair 291 s, clock ECO
181 s, then the finishing, stream and view stages. The detailed router
ended with 0 markers and 0 antenna nets, and the global route had no
overflow. The repair stage fixed 10 rule misses (5 buffers) in one round.
The clock ECO found no leaf driver over 0.22 ns of slew and no SRAM clock
pin more than 0.56 ns ahead of the latest register, so it changed nothing.

.. list-table:: Table 3. R27 and R28, routed and extracted
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R27
     - R28
   * - Setup at slow, hold at fast (flow report)
     - +0.585 ns, +0.042 ns
     - +0.713 ns, +0.056 ns
   * - clk_core arrivals at slow, all pins
     - 1.720 to 2.291 ns
     - 1.715 to 2.150 ns
   * - Skew at slow, clock check (with the derate)
     - 0.600 ns
     - 0.455 ns
   * - Insertion delay at slow, clock check
     - 2.406 ns
     - 2.256 ns
   * - Port-branch spread at slow, typical, fast
     - 0.081, 0.048, 0.043 ns
     - 0.077, 0.044, 0.032 ns
   * - Worst clock-pin slew at slow
     - 0.164 ns
     - 0.171 ns
   * - Hold buffers, share of cell area
     - 1.56%
     - 1.51% (639 cells)
   * - Cell area
     - 688,661 um2
     - 690,063 um2

The skew at slow is 0.455 ns, 0.145 ns under the specification's limit and
under the 0.57 ns aimed at, from the same SRAM pin to
``u_fft/u_xbar/bank_write_data[64]``. It reads 0.296 ns at typical and
0.193 ns at fast. The four tag segments end within 0.032 ns to 0.137 ns
each, and the latest pins (2.150 ns) are now those of the second segment
from the east and of the FFT gate's lane branch.

``make l2-own-checks`` on R28 passed every check but the strict antenna
deck, which marked four SRAM inputs over 200 and two of them over the
bar of 220::

    net at u_fft/u_fft_bank1/u_macro pin A_BIST_ADDR<5>: highest ratio 244.9, 8 markers
    net at u_binner/u_bin_bank1/u_macro pin A_ADDR<7>: highest ratio 220.1, 10 markers
    net at u_fft/u_twiddle/u_macro pin A_BIST_DIN<15>: highest ratio 207.3, 8 markers
    net at u_fft/u_twiddle/u_macro pin A_BIST_DIN<5>: highest ratio 203.4, 8 markers
    FAIL  strict antenna: 16 of 34 markers above the bar (cumulative metal ratios up to 220, other rules up to their limits); highest 244.9 by Ant.b_Metal4 at u_fft/u_fft_bank1/u_macro pin A_BIST_ADDR<5>

Three of these nets are tied low by an ``sg13g2_tielo`` that the placer
left 290 um to 480 um (in x and y together) from its SRAM pin, and the
fourth is driven by a buffer about 580 um away. A sign-off
run with the release bars on R28 passed every check up to DRC, LVS and IR
and was stopped before its faults, because R30 replaced the database.

4 R30 and R31, diodes at the SRAM inputs
========================================

The plan's fix (DR23) is now in the derivative's flow. The clock ECO stage
reads ``l2/antenna_pins.txt``, places an ``sg13g2_antennanp`` at each SRAM
input it lists and routes that net again, with the rest of the layout
held. R30 (``make l2-clock-views`` at commit 3f8b22c, eight threads)
listed all four inputs marked on R28::

    diode l2_diode_0     on net614       for u_fft/u_fft_bank1/u_macro A_BIST_ADDR[5]
    diode l2_diode_1     on net12938     for u_binner/u_bin_bank1/u_macro A_ADDR[7]
    diode l2_diode_2     on net1226      for u_fft/u_twiddle/u_macro A_BIST_DIN[15]
    diode l2_diode_3     on net1247      for u_fft/u_twiddle/u_macro A_BIST_DIN[5]
    nets routed again: 4
    router markers                    0
    antenna nets                      0

The diodes of the two banks stand 19 um and 20 um from their pins. Those
of the twiddle table stand 85 um and 198 um away, because the 30 um gap
between the table's west face and bank 1 holds no placement site. On R30's
GDS the strict deck found no marker at all (861 s at six threads), and
every other own check passed. The sign-off run with the release bars on
R30 failed its electrical check at slow in both modes, and was stopped
there::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fft/u_twiddle/u_macro/A_DOUT[0] 64.48 fF (at most 64)

The two twiddle nets, routed again from diodes south of the table, were
R30's only change near the table's pins, and ``A_DOUT[0]``, whose load
the repair stage had already buffered, passed the SRAM's limit of 64 fF
(R28 had passed it). Both twiddle inputs stood under the bar of 220 on
R28, so R31 lists only the two inputs over it (commit 8d6512e)::

    diode l2_diode_0     on net614       for u_fft/u_fft_bank1/u_macro A_BIST_ADDR[5]
    diode l2_diode_1     on net12938     for u_binner/u_bin_bank1/u_macro A_ADDR[7]
    nets routed again: 2
    router markers                    0
    antenna nets                      0

On R31's GDS the strict deck passed with the two twiddle inputs standing
as on R28 (997 s at six threads)::

    net at u_fft/u_twiddle/u_macro pin A_BIST_DIN<15>: highest ratio 207.3, 8 markers
    net at u_fft/u_twiddle/u_macro pin A_BIST_DIN<5>: highest ratio 203.4, 8 markers
    PASS  strict antenna: 16 markers on 2 nets, highest ratio 207.3; cumulative metal ratios up to 220, other rules up to their limits

Timing and clocks are R28's: setup +0.713 ns at slow and hold +0.056 ns at
fast in the flow's report, and the clock figures of Table 3. Every own
check passed on R31 (``make l2-own-checks``), with the hold-buffer share
at 1.51%, the Liberty models within 22 ps of flat timing at every corner,
the tag hop's hold at +0.460 ns at fast, and no new
marker at the seam of two copies, nor at the three seams of four copies
(``make seam-drc`` with SEAM_COPIES = 4). ``make l2-scan-sim`` with
SCAN_DB set to R31's final database ended ``SCAN PASS``, with chains of
965, 965, 965 and 966 flops, and a 0 in either core synchronizer stage
reset all 554 clk_core flops at capture.

``signoff run signoff/tsync_l2.toml --release`` on R31 at commit 8d6512e
(``--out build/signoff/tsync_l2``) passed every check in both modes at the
slow, typical and fast corners, with the outline goal, in 23 min 45 s::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 747 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tsync_l2: 32 passed; not applicable: frozen, levels

Its rows of ``runs/signoff.csv`` had been written from R31 beforehand by
``signoff run signoff/tsync_l2.toml --only
placement,routing,power,slack,constrained,exceptions --record``. Table 4
gives the figures.

.. list-table:: Table 4. Sign-off figures of R31
   :header-rows: 1
   :widths: 56 44

   * - Figure
     - Value
   * - Setup at slow, functional and shift
     - +0.713 ns, +7.767 ns
   * - Hold at fast, functional and shift
     - +0.056 ns, +0.056 ns
   * - Worst clock-pin slew at typical
     - 111.0 ps (limit 150 ps)
   * - Die area (goal at most 2,244,500 um2)
     - 2,244,471 um2
   * - Cells placed, cell area
     - 50,455, 690,074 um2
   * - Wire length, DRC markers
     - 2,624,030 um, 0
   * - Static IR drop, VSS and VDD
     - 0.135% (1.62 mV), 0.121% (1.45 mV)
   * - Power in the workload run
     - 41.8 mW (14.3 mW in the clock)
   * - Mutants caught, all and control
     - 96.7%, 100%
   * - Coverage, lines and branches
     - 99.5%, 99.0%

The kit's density deck (``make l2-density``, four threads) read R31's GDS
over the whole outline. Table 5 gives its figures, which equal R28's
(R30 read 0.01 points more on Metal3 and less on Metal4). The macro
carries no fill, so the chip's fill must bring each layer up to its
minimum.

.. list-table:: Table 5. Density of R31's GDS, kit's density deck
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Density
     - Kit's range
   * - Activ
     - 33.78%
     - 35% to 55%
   * - GatPoly
     - 17.93%
     - 15% or more
   * - Metal1
     - 30.89%
     - 35% to 60%
   * - Metal2
     - 23.19%
     - 35% to 60%
   * - Metal3
     - 29.02%
     - 35% to 60%
   * - Metal4
     - 22.82%
     - 35% to 60%
   * - Metal5
     - 14.10%
     - 35% to 60%
   * - TopMetal1
     - 5.81%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 25% to 70%

5 Port-skew figure
==================

The sign-off command's clocks check gives each clock a port-skew item: the
largest distance of a port register's arrival from the mean arrival over
all the clock's registers, against 3% of the period or 500 ps with
macros. It counts 111 clk_core port registers, as many as the own check
(tag stages 1 and 4 and the scan-chain ends), and 63 clk_ring ones. The
own check reads the spread among its port registers instead.

The two differ by the port branch's advance, since section 12.6 of the
specification leaves the port branches 0.2 ns ahead of the register
branches at slow. On R31 the command reads 0.226 ns at slow, from
``u_tag_path/out_time[31]`` at 1.847 ns against a mean of 2.073 ns over all
clk_core registers, 0.145 ns at typical and 0.096 ns at fast, against its
limit of 0.5 ns. The flow's figures put the port registers at 1.847 ns to
1.920 ns at slow before the derate, 0.15 ns to 0.23 ns ahead of the mean,
and the own check reads them 0.077 ns apart. The difference between the
two figures is therefore the advance, not a spread. The command's item
names only the register farthest from the mean, and its register list was
not looked up beyond the count.

Every register on an abutted hop, tag, ring or scan, is timed by the
two-copy check (``make abutment``) through the Liberty models, whose arcs
carry that latency, so none of the difference is left untimed.

6 R29, global route without the SRAM straps
===========================================

DR28 read Metal5 over the SRAM rows as 93% to 100% used in the global
route at placement, with no wire there in the routed layout, and took the
Metal5 straps of the SRAM grids to be the cause. R29 tested that on R24's
placed database in a scratch folder. A script removed every Metal5 strap
of the two SRAM grids over the six banks, with their Via4 and TopVia1 cuts
(7,358 shapes), and the global route of ``flow/congestion_map.tcl`` (four
threads) ran on the result and, with its resource report, on the unchanged
database. Table 6 compares the two.

.. list-table:: Table 6. Global route at placement with and without the SRAM straps, R24's placement
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - With straps (R24)
     - Without (R29)
   * - Metal5 routing resources, before and after the layer adjustment
     - 429,381 and 352,079
     - 436,322 and 357,681
   * - Metal5 over the six banks, usage over capacity
     - 0.944
     - 0.926
   * - Tag band, Metal3 and Metal5 together, mean and 90th percentile
     - 0.820 and 0.941
     - 0.820 and 0.941
   * - Overflow outside the SRAMs
     - 0
     - 0

The straps account for 1.6% of Metal5's resources and for none of the tag
band's load. The router's count of Metal5 resources leaves the SRAM areas
out whether or not the straps are there (about 740,000 Metal5 tracks over
the die, 320,000 of them over the SRAMs), although the SRAM views carry no
Metal5 shape. The congestion map's reading over the SRAMs is therefore the
global router's own treatment of a macro area, not the grid, and R27's
routed layout has 169 um of Metal5 wire over all six banks. The trial was
not adopted, so the IR check was not run on it. Opening Metal5 over the
SRAMs to the global router was not tried.

7 Fresh clone
=============

A fresh clone of commit 8d6512e with an empty build folder and the locked
limits beside it ran ``make signoff`` in 125 minutes (7,545 s) of wall
time. Releases 1.0 and 1.1 ran in one sequence and release 2.0 beside
it, each at eight threads, and all three ended SIGNOFF PASS with the
release bars, with every own check passing. Its final DEF files of R20,
R22 and R31 equal those of the build folder byte for byte.

8 Not checked
=============

The trials of Table 2 ran at four threads and R28, R30 and R31 at eight,
so only the latter repeat. The own clock check reads the flow's extraction
scaled for the corners, as in every earlier run, while sign-off extracts
again. The diode list is fixed from R28's strict deck; a later change of
the routing needs the deck to run again, as it does in every
``make l2-own-checks``.
