.. ------------------------------------------------------------------
.. r17_r19_repair_and_ports.rst    rule-miss buffers, port branches, R17 to R20
.. ------------------------------------------------------------------

=================================================================
R17 to R20. Buffers at the rule misses, and the port branches
=================================================================

R15 left two misses: the sign-off command's electrical check (14 slew and
2 capacitance misses on long nets, most at SRAM pins) and the own clock
check's port-register spread (0.182 ns at slow against 0.1 ns). R16 had
cured the spread by giving the port branches the tree builder's own tree,
but then missed setup by 0.298 ns on one path. These runs take the two in
turn. Every figure below is from the flow's reports in the run's build
folder unless a sign-off run is named.

1. Why the repair stage left the electrical misses
==================================================

The repair stage extracts the routed wires and runs ``repair_design``,
which finds each slew and load miss on the extracted wires. It plans its
buffers on straight wires with the flow's own wire values, though, and
judges the result on that estimate. On R15 it judged 14 of its misses
mended that were still over once routed again. The nets of R16's worst
path show the size of the gap: read from R16's final database, the nets
that cross ``u_fft_bank2`` had a placement estimate of 0.058 to 0.086 pF
and an extracted load of 0.241 to 0.323 pF at slow::

    net       placement   extracted (slow)
    net9858   0.063 pF    0.322 pF
    net9835   0.058 pF    0.304 pF
    net9823   0.086 pF    0.241 pF

The stage now puts one buffer (``sg13g2_buf_8``) on each net over a rule
before ``repair_design`` runs, where the extraction shows the fault: at a
driver that is over its own slew or load limit, driving every load; or
halfway to a load over its slew limit, driving the loads within 40 um of
it. A tie cell whose SRAM pin is over its limit moves beside that pin.

2. R17. The rule-miss buffers on R15
====================================

R17 is R15's routed database (``6_route.odb``, commit 0743bb2's flow)
with the new repair stage, 8 threads.

First form. The buffers went in ahead of ``global_route
-start_incremental``. One round took the misses from 56 slew and 8
capacitance to 1 and 0, and a second to 0 and 0, with setup at slow
+0.621 ns and hold at fast +0.063 ns. The sign-off run on it failed LVS
on two opens::

    fail opens: 2 opens: eco_rule14461 is in 2 pieces, the smallest with u_binner/drops[3]$_DFFE_PN0P_/Q (748.80, 372.33), eco_rule14463 is in 2 pieces, the smallest with place11508/X (737.28, 444.15)

Both nets had no wire at all: the incremental route tracks only the nets
that change after it starts, and these two changed before. No report of
the stage showed it, since the router and the antenna check see only
wired nets. The buffers now go in after the incremental route starts, and
the stage fails on a net of two or more pins without a wire. That check
listed the two nets on the faulty database and none on R10's.

Second form. One round took the misses from 56 and 8 to 0 and 0, with
setup at slow +0.635 ns, hold at fast +0.062 ns and no unrouted net. Its
sign-off run (commit 5ace85e) passed electrical, LVS and DRC, but the
tools that read the netlist stopped on it::

    error run: yosys exited with 1: .../layout/final.v:131280: ERROR: Failed to detect width for identifier \eco_rule14484!

and the parasitics check found the 25 new nets without parasitics. Each
new net had the name of its buffer, which Verilog does not allow and
which the SPEF wrote as a net and a cell under one name. The nets are now
named apart from their buffers (``eco_rule_net``). R17 was not run again,
since R19 took its place.

3. R18. The port branches with the peak search kept on one side
================================================================

R16's setup miss runs from ``u_regs/valid_shift[0]`` to
``u_fft/u_peak/peak_valid``. In R14's placement, used by R15 and R16, 96
of the peak search's 372 cells beside ``u_fft_bank2`` stood south of that
SRAM and 276 north, and the path's comparison ran four times between the
two sides. A fence for the unit made global placement diverge in a trial
on 4 threads::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The fence's own target density went to -0.01 after the placer's
timing-driven repair (GPL-0110). R18 instead moved the 96 cells to their
mirror positions north of the SRAM after global placement, with the port
branches on the builder's tree. Placement read +0.99 ns, but the nets from
those cells to the tracker and the register file now crossed the SRAM:
the tree stage's global route had 483 congestion rows against R15's 28,
with clock arrivals up to 2.990 ns at slow, and the routing stage's
global route overflowed 1,891 times, most over ``u_fft_bank2`` and
``u_bin_bank0``. Setup read -3.064 ns after repair, and the stage stopped
at its floor before detailed routing. The move is not in the flow.

4. R19. The port branches, with the buffers of failing paths sized
==================================================================

R19 takes R16's placement and tree (the port branches on the builder's
tree) and routes again with the current routing stage: its global route
gave the same figures as R16's (29 overflow, -0.371 ns after repair). The
repair stage now first gives ``sg13g2_buf_8`` to each buffer on a failing
path whose output slew on the extracted wires is over 0.25 ns, because
``repair_timing`` judges such a net on its placement estimate and stopped
after one resize in R16. On R19 that sized six buffers of the one failing
path::

    place12145 sg13g2_buf_2 to sg13g2_buf_8, output slew 0.513 ns
    place10607 sg13g2_buf_4 to sg13g2_buf_8, output slew 0.353 ns
    place10339 sg13g2_buf_2 to sg13g2_buf_8, output slew 0.583 ns
    place9858 sg13g2_buf_4 to sg13g2_buf_8, output slew 0.481 ns
    place9835 sg13g2_buf_4 to sg13g2_buf_8, output slew 0.486 ns
    place9823 sg13g2_buf_4 to sg13g2_buf_8, output slew 0.397 ns

and the rule misses gave 18 buffers. One round, with 88 nets routed
again::

    check  corner     wns ns       tns ns
    setup  slow        0.362        0.000
    hold   slow        0.175        0.000
    setup  fast        3.875        0.000
    hold   fast        0.047        0.000
    slew misses                       0
    capacitance misses                0
    unrouted nets                     0
    router markers                    0
    antenna nets                      0

Clock arrival on the extracted macro, without derates
(``6_final_clocks.rpt``)::

    clock     corner group   pins      min     mean      max   spread
    clk_core  slow   port     113    1.721    1.735    1.767    0.046
    clk_core  slow   reg     2961    1.720    1.892    1.962    0.243
    clk_core  fast   port     113    0.754    0.766    0.781    0.027

The rule-miss buffers do not all stand where the stage asks: the rows by
many drivers are full, and legalization put the 18 buffers 25 to 673 um
from their drivers (the largest move 749 um). Every net still met its
limits once extracted, which is what the stage checks, but a buffer far
from its driver leaves a long input wire, and the sites beside the SRAM
pins stay the cause to mend at placement.

.. list-table:: Table 1. R15 to R19, routed and extracted in the flow
   :header-rows: 1

   * - Figure
     - R15
     - R16
     - R17 (second form)
     - R19
   * - Setup at slow (ns)
     - +0.652
     - -0.298
     - +0.635
     - +0.362
   * - Hold at fast (ns)
     - +0.063
     - +0.061
     - +0.062
     - +0.047
   * - Slew misses
     - 14
     - 8
     - 0
     - 0
   * - Capacitance misses
     - 2
     - 1
     - 0
     - 0
   * - Port registers apart at slow, no derates (ns)
     - 0.173
     - 0.046
     - 0.173 (R15's tree)
     - 0.046

5. R19 sign-off
===============

``make signoff`` ran on R19 at commit 7d5eb68 and failed only the record
check, whose file still held R15's figures::

    fail excepted_endpoints: 486, recorded as 494 (within 0.02)
    fail setup_slack_ns: 0.36231, recorded as 0.65246 (within 0.174)

The own checks all passed there, the clock check with the port registers
0.048 ns apart at slow (0.031 typical, 0.028 fast)::

    PASS  port-branch spread func slow           0.048 ns  limit 0.10  113 registers, 1.807 ns at u_tag_path/out_time[11]$_DFF_P_/CLK to 1.856 ns at u_tag_path/stage1_time[4]$_DFF_P_/CLK

so the pending list was emptied, and ``make signoff SIGNOFF_ARGS=--record``
at commit 2363f15 renewed ``signoff.csv`` from R19::

    SIGNOFF PASS tsync: 31 passed; not applicable: frozen, levels, record

The own checks passed again in that run, and ``make scan-sim`` on R19's
placement ended SCAN PASS.

6. R20. The same repair in a fixed order
========================================

A fresh clone of commit c2e17f8, built with an empty ``build/``, gave the
same placement, tree and routing reports as R19, but its repair stage came
out otherwise::

    check  corner     wns ns       tns ns
    setup  slow        0.389        0.000

against +0.362 ns in R19. The stage put its buffers at drivers in the order
of a list sorted by object handles, which change from run to run, so the
buffers took other names and were legalized elsewhere. The plan is now kept
in order of pin names. R20 is R19's routed database repaired by the fixed
stage. Two runs of it at 8 threads, one in the build folder and one in a
scratch folder, wrote identical reports (the SPEF files differ only in their
date line)::

    setup  slow        0.377        0.000
    hold   slow        0.175        0.000
    setup  fast        3.875        0.000
    hold   fast        0.047        0.000
    slew misses                       0
    capacitance misses                0

The run on c2e17f8 was stopped once its repair stage had shown the fault.
R20's rule-miss buffers stand 25 to 673 um from their drivers, as in R19.

``make signoff`` on R20 at commit bdaee15 ended SIGNOFF PASS with 32 checks
passed, the record 21 of 21, and every own check passed. A fresh clone of the
same commit with an empty ``build/`` rebuilt R20 in 75 minutes with identical
reports and ended SIGNOFF PASS as well (the lock check not applicable there),
and ``make handoff`` wrote the package of 12 files.
