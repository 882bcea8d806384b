.. ------------------------------------------------------------------
.. r11b_r15_closure.rst    repair stage, tree, placement, R15 and R16
.. ------------------------------------------------------------------

============================================================
R11b to R15. Repair stage, outline, tree, placement and R15
============================================================

These runs start from the frozen RTL of commit 7f24c02 and the misses that
the sign-off run of R10 left: setup at slow, hold at fast, slew,
capacitance, clock fanout and the clock insertion delay. Each run below
was judged at the tree stage or at global route, and stopped there when it
showed a fault, except R11b, which repaired the routed R10.

1. Outline and pin order
========================

The floorplan stage took the outline from the synthesized cell area, so a
new netlist would have moved the die and every pin. It now takes the
frozen outline (1,676.64 um x 1,122.66 um, settings ``FLOORPLAN_DIE_*``)
and reports the starting utilization that results, 51.6%. It fails where a
placed pin differs from ``views/pin_order.csv``. On a copy of the table
with ``scan_out[2]`` moved by one pitch it failed as it should::

    pin order: placed east 202.86 {scan_out[2]} Metal3 output
    pin order: expected east 205.38 {scan_out[2]} Metal3 output
    Error: floorplan.tcl, 302 2 pin rows differ from build/fp_test/pin_order_moved.csv

2. R11b. Repair stage on the routed R10
=======================================

R11 had stopped in the detailed router on non-orthogonal pieces at SRAM and
port pins (DRT-1010). ``6_route.odb`` holds none: each of its 34,440 wired
nets decodes into orthogonal two-point paths. Extraction rewrites every
wire in place as one ordered tree, and the router reads a jog just ahead of
a pin-edge extension in that form as a diagonal. On the extracted R10 that
rule finds 1,954 pieces on 1,951 nets, which covers every DRT-1010 line of
R11 with its coordinates. The stage now keeps each routed wire as the net's
global wire during extraction and puts it back afterwards. A second fault
showed once routing worked: the repairs timed the nets that they changed
without any wire (EST-0027), and a new ``buf_1`` was given 0.49 pF. Those
nets are now estimated from placement.

One round on R10's routed database, with R10's SDC and 4 threads, routed
1,832 nets again in 19 minutes and needed three diode passes. Lines of
``6_eco.rpt``::

    after round 1, extracted
    check  corner     wns ns       tns ns
    setup  slow        0.085        0.000
    hold   slow        0.176        0.000
    setup  fast        3.880        0.000
    hold   fast        0.050        0.000
    slew misses                       0
    capacitance misses                2
    router markers                    0
    antenna nets                      0

Table 1 compares the extracted R10 before and after the round.

.. list-table:: Table 1. R10 before and after one repair round (R11b)
   :header-rows: 1

   * - Figure
     - R10
     - R11b
   * - Setup at slow (ns)
     - -1.130
     - +0.085
   * - Hold at fast (ns)
     - -0.022
     - +0.050
   * - Slew misses (Liberty limits)
     - 8
     - 0
   * - Capacitance misses
     - 5
     - 2
   * - Router markers, antenna nets
     - 0, 0
     - 0, 0

The two capacitance misses left are 0.32 pF and 0.31 pF against 0.30 pF.
R11b ran by hand, not through ``make eco``, and neither the finish stage
nor sign-off ran on its database. The stage now runs up to two rounds
while a miss is left.

3. R12. Slew limit and leaf buffers
===================================

Both SDCs now set a maximum transition of 1.0 ns on the design, and once
extracted R10 had 1,554 pins over it. The tree builder clusters only nets
of 200 sinks or more, so the smaller branches had come out as deep trees
without leaf buffers (three buffers of the FFT gate's tag branch drove 16
sinks each). The trunk script now gives those branches leaf buffers of at
most eight sinks, a root that feeds more than eight branches a twin, and
buffers every 200 um instead of 100. On the R10 placement the insertion
delay at the tree stage fell from 2.533 ns to 2.275 ns at slow. R12 placed
with +1.18 ns of setup, and its tree missed by 0.466 ns on the placement
estimate. It was stopped at global route once the wire values of the
correlation (``r10_parasitic_correlation.rst``) were ready.

4. R13. Own wire values
=======================

R13 placed with the own wire values at +0.93 ns and reached -4.341 ns at
the end of the tree stage. The worst path ran from
``u_binner/increment_forward`` through ``inv_1`` and ``nor3_1`` cells with
slews near 1 ns. ``_47999_`` stood beside its driver after placement, at
(573.6, 249.5) um, and 225 um away after the tree stage. Legalizing the
repairs in the full tag band had moved 977 small cells by over 50 um, up to
268 um. ``improve_placement`` on the same database took 8% off the wire
length and brought setup on the estimate to +0.34 ns in 37 s, so it now
follows each repair's legalization.

Two faults of the tree showed too. The placer had put the FFT clock gate in
the tag band, at (638, 344) um, and its lane branch came 0.47 ns later than
with the gate beside its sinks, which every other branch was padded to (a
mean insertion of 2.65 ns). Clock gates now move to the middle of their
largest sink group. The port registers are left to the placer and spread
over 700 um of each edge, so leaves of eight sinks had slow edges (0.76 ns)
and ran 0.3 ns late. Leaf groups now stay within the cluster diameter of
60 um. With the incremental route started ahead of the repairs, one pass
of ``repair_design`` in the routing stage ran for over 15 minutes, and R13
was stopped there.

5. R14. Placement improvement
=============================

R14 placed at +1.01 ns with 318 overflows on the placement's global route,
and after the tree setup read +0.871 ns on the placement estimate. The tree
itself was built with 0.395 ns of skew and 2.115 ns of insertion delay at
slow. The improvement after the repairs then moved the clock buffers with
their loads, and the skew rose to 0.892 ns, with hold at fast at -0.198
ns. R14 was stopped, and the clock network is now held in place while the
rest is improved. Table 2 gives the tree at slow on the placement estimate.

.. list-table:: Table 2. Clock tree at slow, end of the tree stage (ns)
   :header-rows: 1

   * - Run
     - Insertion
     - Skew
     - Port spread
   * - R10
     - 2.533
     - 0.461
     - 0.070
   * - R13
     - 3.001
     - 0.583
     - 0.325
   * - R14, after the tree
     - 2.115
     - 0.395
     - 0.144
   * - R14, after the repairs
     - 2.570
     - 0.892
     - 0.163

6. R15. Tree, route and repair
==============================

R15 takes R14's placement and builds the tree with the clock network held
during the improvement. At the end of the tree stage setup read +0.962 ns
and hold +0.233 ns at slow and +0.054 ns at fast on the placement estimate,
with 1.79% of the cell area in hold buffers. The tree had 2.101 ns of
insertion delay and 0.397 ns of skew at slow, and the port registers lay
0.133 ns apart. The eight rounds of the port branch left that spread where
it was. Three more forms of it were tried on R14's placement in scratch
sessions (delay buffers of ``buf_2`` or ``buf_4`` at lower gaps, the
target moved with each round, leaf buffers of ``buf_8`` and ``buf_16``),
and none came under 0.109 ns. The port registers are left to the placer and
the west ones stand from 8 um to 1,128 um east of the west edge, so each
port branch spans most of the die.

Global routing overflowed 28 times and the detailed router ended with 0
markers and 0 antenna nets. Setup read +0.536 ns on the global route after
repair and +0.644 ns once extracted, so the own wire values kept the global
route on the safe side of extraction by 0.11 ns. Table 3 gives the repair
stage on R15.

.. list-table:: Table 3. Repair rounds on the extracted R15 (slow setup, fast hold, misses)
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold at fast (ns)
     - Slew misses
     - Capacitance misses
     - Nets routed again
   * - routed, extracted
     - +0.644
     - +0.047
     - 56
     - 8
     - n/a
   * - round 1, every cell free
     - -2.327
     - +0.064
     - 77
     - 7
     - 828
   * - round 2, every cell free
     - -1.404
     - +0.068
     - 54
     - 4
     - 393
   * - round 1, unchanged cells locked
     - +0.652
     - +0.062
     - 15
     - 2
     - 99
   * - round 2, unchanged cells locked
     - +0.652
     - +0.063
     - 14
     - 2
     - 12
   * - one more round on that result, 40% margins
     - -3.209
     - +0.067
     - 128
     - 11
     - 575

With every cell free, the new buffers pushed small cells of the binner out
by up to 200 um, as in R13, and the increment path from
``u_binner/increment_forward`` fell to -1.404 ns. The stage now locks every
cell that a round leaves unchanged, so that only new and resized cells are
legalized. The misses left are long nets into SRAM pins and out of the
twiddle table: ``u_fft/u_twiddle/u_macro/A_DOUT[12]`` drives 0.16 pF
against 0.06 pF to its capture register 150 um south, and the buffer that a
round gives it finds no site beside the pin. A further round with slew and
load margins of 40% instead of 20%, run by hand on the repaired database,
buffered 575 nets, and the new buffers stood so far from their loads that
setup fell to -3.209 ns, so it was stopped after one round and the result of
two locked rounds is kept. Reserving room beside the SRAM pins at placement
is the fix that these misses point to, and it needs a new placement.

7. R15 sign-off
===============

``make signoff`` ran twice on R15. The first run, at commit 0743bb2 with
``--record``, renewed ``runs/signoff.csv`` and ended SIGNOFF FAIL, because
the rows of R10's setup, hold and fanout misses in ``signoff/pending`` had
nothing left to cover. The second, at commit 8d1632e with the list renewed,
is the one the README quotes. The command's lines on the two open checks::

    fail slew/func/slow_1p08V_125C: 14 pins over; worst u_fft/u_fft_bank3/u_macro/B_DIN[11] 1.073 ns (at most 0.5952), u_fft/u_xbar/captured[95]$_DFF_P_/SCD 1.4 ns (at most 1)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_fft/u_twiddle/u_macro/A_DOUT[12] 163.5 fF (at most 64), u_fft/u_twiddle/u_macro/A_DOUT[13] 159 fF (at most 64)

The own clock check, in both modes::

    PASS  insertion delay clk_core func slow     2.072 ns  limit 2.70
    PASS  skew clk_core func slow                0.410 ns  limit 0.60
    FAIL  port-branch spread func slow           0.182 ns  limit 0.10  113 registers, 1.755 ns at u_binner/write_data[0]$_DFFE_PP_/CLK to 1.936 ns at u_tag_path/stage1_time[7]$_DFF_P_/CLK

Table 4 sets R15 against R10.

.. list-table:: Table 4. R10 against R15, extracted
   :header-rows: 1

   * - Figure
     - R10
     - R15
   * - Setup at slow (ns)
     - -1.130 on 35 endpoints
     - +0.652
   * - Hold at fast (ns)
     - -0.022 on 2 endpoints
     - +0.063
   * - Slew misses at slow
     - 8 (Liberty limits)
     - 14 (Liberty and the SDC's 1.0 ns)
   * - Capacitance misses
     - 5
     - 2
   * - Clock buffers over fanout 8
     - 3
     - 0
   * - Clock insertion delay at slow (ns)
     - 2.711
     - 2.072
   * - Skew at slow (ns)
     - 0.564
     - 0.410
   * - Port-register spread at slow (ns)
     - 0.073
     - 0.182
   * - Hold-buffer share
     - 1.75%
     - 1.81%
   * - Cell area (um2)
     - 499,532
     - 506,092
   * - Power (mW)
     - 37.1
     - 34.7

8. R16. Port branches on the builder's tree
===========================================

R16 took R14's placement again and gave the port branches the tree
builder's own tree, without the leaf groups of the smaller branches. The
port registers then lay 0.054 ns apart after the tree, and 0.046 ns once
extracted (clock arrival without derates, ``6_final_clocks.rpt``), with no
clock buffer above fanout 8 and the same insertion delay and skew as R15.
The repair stage took the slew misses from 50 to 8 (each within 0.1 ns of
the 1.0 ns limit) and the capacitance misses from 4 to 1. Setup, however,
missed at slow on one path after both rounds::

    check  corner     wns ns       tns ns
    setup  slow       -0.298       -0.298
    hold   fast        0.061        0.000

The path runs from ``u_regs/valid_shift[0]`` in the register-file pocket to
``u_fft/u_peak/peak_valid`` through a chain of buffers that each drive about
0.3 pF across the die, the worst path of R10 as well. In R15 it met setup.
R15 meets setup and hold, so it stays the macro of record, and the flow was
returned to R15's. No sign-off run was made on R16. Its port branches are
the fix that the spread of R15 points to, once that path is registered or
its ends are placed nearer.

9. R15 from a fresh clone
=========================

``make signoff`` ran once more in a fresh clone of commit e276f83 with an
empty ``build/``. It took 62 minutes 46 seconds of wall time, 37 minutes of
them from synthesis to the GDS. The placement, the reports of the global
route, the repair stage and the final stage came out identical to those of
R15, and the committed views equalled the rebuilt ones. The command ended as
on R15, and the record check found every main figure within its band of
``runs/signoff.csv``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN tsync (not signed off): 31 passed; open: electrical; not applicable: frozen, levels

The own checks gave the same result, with the clock check failing on the
port-register spread of 0.182 ns at slow and the five others passing.
