.. ------------------------------------------------------------------
.. antenna_strict.rst    strict antenna check on R20's GDS
.. ------------------------------------------------------------------

=====================================
Strict antenna check on R20's GDS
=====================================

The kit's antenna deck treats a net as protected when a diode joins it
through any layer, so a gate whose diode is reached only through a higher
metal is judged against the limit with a diode (20,000) at every layer.
``make antenna-strict`` writes a stricter copy of that deck into its
check folder at run time. The copy sums a layer's area into the ratio
only while no diode is joined up to that layer, and judges every net
against the limit without a diode (Ant.b, 200). The copy stops the check
when one of the four edited lines of the kit's deck is no longer found.
A cumulative metal ratio up to ``ANTENNA_STRICT_TOLERANCE`` (220) may
stand. A marker of any other rule fails at that rule's own limit.

For each marker the check prints its rule, ratio and gate, and the SRAM
pin whose net reaches that gate inside the macro. The pin is found by a
connectivity extraction of the SRAM's own layout in the GDS, from the
gate's poly to the pin labels on Metal1 to Metal4. The net names of the
macro's top level are not looked up.

1. Result on R20
================

The run read the GDS of R20 in ``build/tsync/6_final.gds``, as the
project's flow wrote it, and took 737 s of wall time (733 s in the deck,
deep mode, four threads)::

    make antenna-strict CHECK_DIR=build/checks_antenna_r20

          above  Ant.b_Metal4      ratio    270.8  limit 200  at (1110.620,946.545;1110.750,947.530)  u_fft/u_fft_bank1/u_macro pin B_ADDR<7>
          above  Ant.b_Metal3      ratio    248.3  limit 200  at (1110.620,946.545;1110.750,947.530)  u_fft/u_fft_bank1/u_macro pin B_ADDR<7>
          stands Ant.b_Metal4      ratio    208.4  limit 200  at (1514.410,770.365;1514.970,770.495)  u_fft/u_twiddle/u_macro pin A_BIST_DIN<25>
          stands Ant.b_Metal3      ratio    208.1  limit 200  at (1361.540,904.545;1361.670,905.530)  u_fft/u_fft_bank1/u_macro pin B_BIST_DIN<25>
          stands Ant.b_Metal4      ratio    200.1  limit 200  at (1208.175,153.190;1208.305,153.750)  u_binner/u_bin_bank1/u_macro pin A_BIST_ADDR<7>
    FAIL  strict antenna: 10 of 36 markers above the bar (cumulative metal ratios up to 220, other rules up to their limits); highest 270.8 by Ant.b_Metal4 at u_fft/u_fft_bank1/u_macro pin B_ADDR<7>

Every net is marked at two gates, under each rule from the first layer
at which it passes 200 up to TopMetal2, which gives 36 markers on four
nets. The excerpt keeps one line of each net, and the Metal3 line of the
first. The markers and ratios are those of the earlier one-thread run of
the same deck on R20, in section 6 of "R22. The source-mask ECO with near
inputs, wire-length plans and room". That run took 10 minutes 37 seconds,
so four threads did not shorten the deck, which ran on one core whenever
it was looked at.

The four nets are listed in the following table.

.. list-table:: Table 1. Strict antenna markers on R20
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - SRAM pin
     - First layer above 200
     - Ratio there
     - Highest ratio
     - Verdict
   * - ``u_fft/u_fft_bank1/u_macro`` B_ADDR<7> (diode in R35)
     - Metal3
     - 248.3
     - 270.8
     - above 220
   * - ``u_fft/u_twiddle/u_macro`` A_BIST_DIN<25>
     - Metal4
     - 208.4
     - 208.4
     - stands
   * - ``u_fft/u_fft_bank1/u_macro`` B_BIST_DIN<25>
     - Metal3
     - 208.1
     - 208.1
     - stands
   * - ``u_binner/u_bin_bank1/u_macro`` A_BIST_ADDR<7>
     - Metal4
     - 200.1
     - 200.1
     - stands

R20 has no diode on the B_ADDR<7> net, so the check fails on R20. R35
adds one (section 3).

2. Result on R22
================

The same check on the GDS of R22 (release 1.1, ``build/eco1/6_final.gds``)
took 775 s of wall time (771 s in the deck) and failed with the same 36
markers, ratios and SRAM pins as on R20::

    make antenna-strict CHECK_DIR=build/checks_antenna_r22 FINAL_GDS=build/eco1/6_final.gds DESIGN=tsync

3. Result on R35 and R36
========================

R35 is R20 with a diode at the pin B_ADDR<7> of FFT bank 1, and R36 the
ECO of release 1.1 on R35 (run record "R35 and R36"). On R35's GDS the
check passed with 26 markers on the other three nets, at the ratios of
Table 1 (208.4, 208.1 and 200.1), in 527 s of deck time at four threads::

    make antenna-strict CHECK_DIR=build/checks_antenna_r35

On R36's GDS, as the own check of ``make eco1-signoff``, it passed with the
same 26 markers on the same three nets (631 s in the deck).

4. Failures of the check itself
===============================

The check's failure paths were run with a stand-in for klayout that
returns a given report or misbehaves. Each gave a FAIL line with "cannot
run": a non-zero exit, no report, a truncated report, a report without
the Ant.b_TopMetal2 rule, a marker whose ratio is text or missing, a
report on another top cell, no klayout on the PATH, a missing GDS, an
unset or non-numeric tolerance, and a kit deck with one edited line
changed. The time-out was run with the limit shortened to 2 s. The same
report with a tolerance of 300 passed. The full 90-minute time-out has
not been waited out, and the pin found inside each SRAM has not been
compared with the routed database.
