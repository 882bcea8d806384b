.. ------------------------------------------------------------------
.. r26_r27_l2_clock.rst    port branch and clock ECO of the derivative
.. ------------------------------------------------------------------

=================================================
R26 and R27. Port branch and clock-leaf ECO
=================================================

R25 missed the clock-pin slew at typical (178.8 ps against 150 ps), the
skew at slow (0.619 ns against 0.6 ns) and the port-register spread at slow
and typical (0.182 ns and 0.111 ns against 0.1 ns). All three come from the
clock tree, and two fixes were tried.

1 R26, port registers at the pins
=================================

R26 was a trial in ``build/tsync_l2_c`` at four threads. It placed the
derivative with the tag band of release 1.x (171.6 um, which puts the 68 pin
pairs at release 1.x's offsets) and the tag path's first and last stages
held beside their pins (PLACE_PORT_REGISTERS = edge). Placement met setup
with 0.16 ns to spare and had no overflow. The tree stage gave the port
branches 56 and 59 registers. On the placement estimate its worst clock-pin
slew was 0.151 ns at slow against R25's 0.287 ns, but the port registers
stood 0.141 ns apart against 0.170 ns, and the insertion delay rose to
2.555 ns from 2.404 ns. The trial was stopped in detailed routing and not
adopted, because it left the port spread over 0.1 ns and took 0.15 ns of
the 2.7 ns insertion limit. Its reading of the tag band's routing usage is
in DR24 of the design review.

2 R27, clock-leaf ECO on R25
============================

R27 is the clock ECO of the derivative's flow (``make l2-clock-eco``,
``flow/l2_clock_eco.tcl``) on R25's repaired database, followed by the
finishing, stream and view stages in ``build/tsync_l2_clock`` (7 min 17 s
together at eight threads, 4 min 46 s of it in the ECO). On the extracted wires it resized six
buffers and routed ten nets again::

    resized clkbuf_4_1__f_clknet_tap_clk_core_port_east  sg13g2_buf_4 to sg13g2_buf_8  slew 0.226 ns at u_tag_path/stage1_source[2]$_DFF_P_/CLK
    resized clkbuf_4_0__f_clknet_tap_clk_core_port_east  sg13g2_buf_4 to sg13g2_buf_8  slew 0.284 ns at u_tag_path/stage1_time[20]$_DFF_P_/CLK
    resized clk_edge_417097   sg13g2_buf_8 to sg13g2_buf_4  0.590 ns before the latest register at u_fft/u_fft_bank1/u_macro/A_CLK
    resized clk_edge_817101   sg13g2_buf_8 to sg13g2_buf_4  0.575 ns before the latest register at u_fft/u_fft_bank3/u_macro/A_CLK
    resized clk_edge_917102   sg13g2_buf_8 to sg13g2_buf_4  0.575 ns before the latest register at u_fft/u_fft_bank3/u_macro/B_CLK
    resized clk_edge_1017103  sg13g2_buf_8 to sg13g2_buf_4  0.570 ns before the latest register at u_fft/u_twiddle/u_macro/A_CLK

The detailed router ended with no marker and no antenna net. Table 1 sets
the stage's figures before and after.

.. list-table:: Table 1. Clock ECO on R25, routed and extracted, slow corner
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R25
     - R27
   * - Setup at slow, hold at fast
     - +0.585 ns, +0.056 ns
     - +0.585 ns, +0.042 ns
   * - Worst clock-pin slew at slow
     - 0.286 ns
     - 0.164 ns
   * - clk_core arrivals, all pins (min, max)
     - 1.701 to 2.291 ns
     - 1.720 to 2.291 ns
   * - Port registers, spread
     - 0.174 ns
     - 0.077 ns

A first form of the stage stepped the SRAM clock buffers down to
sg13g2_buf_2 where the lead stayed over 0.55 ns. Routed and extracted, the
pin of ``u_fft_bank1`` then read 0.021 ns earlier than with sg13g2_buf_4,
and the clock check's skew at slow rose to 0.622 ns, so the stage makes one
step only.

The hold at fast fell by 0.014 ns on the twiddle table's write data,
whose clock pin is now later.

``make l2-own-checks`` on R27 passed every own check, including the clock
check in both modes at the three corners::

    PASS  insertion delay clk_core func slow     2.406 ns  limit 2.70  u_tag_path/stage2_time[26]$_DFF_P_/CLK
    PASS  skew clk_core func slow                0.600 ns  limit 0.60  u_fft/u_fft_bank1/u_macro/A_CLK to u_tag_path/stage2_time[26]$_DFF_P_/CLK
    PASS  port-branch spread func slow           0.081 ns  limit 0.10  111 registers, 1.975 ns at u_tag_path/out_time[19]$_DFF_P_/CLK to 2.056 ns at u_tag_path/stage1_time[10]$_DFF_P_/CLK
    PASS  clock-path slew clk_core func  typical  0.155 ns  limit 1.000  0 of 5660 pins over, worst clk_pad_2317127/A

The skew at slow stands at the limit, with no margin, and reads 0.427 ns at
typical and 0.316 ns at fast. The port spread is 0.048 ns at typical and
0.043 ns at fast. The other own checks gave the figures of R25: hold share
1.56%, Liberty within 57 ps, tag hop hold +0.328 ns at fast, no new seam
marker, and three nets at 201.6 to 202.1 in the strict antenna deck. The
internal-net checks of the copy passed 11 of 11 runs. The scan shift
simulation on R27's final database (``make l2-scan-sim`` with SCAN_DB set)
ended ``SCAN PASS`` with chains of 965, 965, 965 and 966 flops.

``signoff run signoff/tsync_l2.toml --out build/signoff/tsync_l2 --record``
on R27 passed every check in both modes at the slow, typical and fast
corners, in 43 min 27 s::

    PASS  clocks       16 of 16 items passed, 267 s
    PASS  faults       2 of 2 items passed, 594 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tsync_l2: 31 passed; not applicable: frozen, levels, record

The run wrote the derivative's rows of ``runs/signoff.csv`` from R27, in
place of R25's. A second run without ``--record``, at commit f0bae13 on the
same build (``--out build/signoff/tsync_l2_compare``, 39 min 29 s),
compared them::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tsync_l2: 32 passed; not applicable: frozen, levels

Table 2 gives the figures.

.. list-table:: Table 2. Sign-off figures of R27
   :header-rows: 1
   :widths: 56 44

   * - Figure
     - Value
   * - Setup at slow, functional and shift
     - +0.585 ns, +7.890 ns
   * - Hold at fast, both modes
     - +0.042 ns
   * - Worst clock-pin slew at typical
     - 109.2 ps (limit 150 ps)
   * - Cells placed, cell area
     - 50,375, 688,661 um2
   * - Wire length, vias, DRC
     - 2,610,713 um, 320,471, 0
   * - Static IR drop
     - 0.138% (1.65 mV)
   * - Power in the workload run
     - 41.3 mW (13.8 mW in the clock)
   * - Mutants caught, all and control
     - 96.7%, 100%
   * - Coverage, lines and branches
     - 99.5%, 99.0%

The command's own port_skew_ns figure, which no check of it judges, reads
0.190 ns. The register set behind that figure was not looked up, and the
own clock check's port-branch spread (tag stages 1 and 4 and the chain
ends) reads 0.081 ns.

The density deck was not run on R27's GDS, and the macro has no fill.

.. image:: l2_routed.png
   :width: 600px
