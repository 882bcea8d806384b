.. ------------------------------------------------------------------
.. r35_r36_sram_diode.rst    releases 1.0 and 1.1 with an SRAM diode
.. ------------------------------------------------------------------

=====================================================================
R35 and R36. A diode at the address input of FFT bank 1
=====================================================================

The strict antenna deck marked one net of release 1.x over its bar: the
net into ``u_fft/u_fft_bank1/u_macro`` pin B_ADDR<7>, at a cumulative
ratio of 248.3 on Metal3 and 270.8 on Metal4 against the kit's limit of
200, on R20 and on the ECO of release 1.1 (R22, R33). The sign-off
command's antenna check and the router's do not see it. R35 is release
1.0 with a diode at that pin, and R36 the ECO of release 1.1 on R35.

1 Cause
=======

The net ``net11551`` is driven by ``place11551`` at x = 603.8 um. Read
from R35's final DEF, its wire climbs to Metal5 at the driver, runs
505 um east on Metal5 at y = 843.8 um, drops to Metal4 for 33 um and
reaches the pin on Metal2 at y = 895.2 um. The driver is joined to the
SRAM's gate only through Metal5, so on Metal3 and Metal4 the gate carries
the macro's own wire behind the pin and the net's lower metal with no
diffusion joined. The router's check and the kit's deck count the
driver from any layer and pass the net.

2 Change
========

``flow/sram_diodes.tcl`` runs in release 1.x's eco stage after the
repair (``make eco``). Each SRAM input listed in ``flow/antenna_pins.txt``
gets an ``sg13g2_antennanp`` at its pin. Only the diodes are legalized,
with every other cell locked, and only their nets are routed again under
an incremental global route. The stage fails when a diode lands over
``SRAM_DIODE_REACH`` (15 um) from its pin, since the rows keep 10 um in
front of the SRAM pins free of cells, and when the router leaves a marker
or an antenna net. The repaired database before the diodes is kept as
``6_eco_repair.odb``. The list holds the one input that the strict deck
marked over its bar on R20.

The derivative sets ``SRAM_DIODE_PINS`` empty, so its eco stage keeps the
inputs, settings and command that it had; the stage hash's input text
differs only by one blank, which ``cat`` does not see. Its own diodes
come from its clock ECO as before.

``make antenna-strict`` joins the own checks of every release, so
``make signoff`` now runs it on R35 and R36 too.

Not done: a diode beside each of the 1,970 SRAM inputs (one 256x32, two
512x64 and four two-port 512x32 macros) and beside each gate that an SRAM
drives. Those diodes would stand in the 10 um in front of the pin edges,
where the inputs lie about 1 um apart, and would route the SRAM nets of
R20 again. The diode stage routes only the listed nets, so no other net's
wiring moves, and the strict deck on each new layout shows any net that
a later route pushes over the bar.

3 Release 1.0: R35
==================

``make gds views`` at commit c522243, eight threads, from the routing
stage of the rebuilt R20. The eco stage took 392 s, of which the repair
is that of R20 and the diode step about 80 s. The finishing and stream
stages took 35 s and 3 s.

::

    diode sram_diode_0   on net11551     for u_fft/u_fft_bank1/u_macro B_ADDR[7], 10.63 um from the pin
    SRAM input diodes: 1
    nets routed again: 1
    router markers                    0
    antenna nets                      0

The router joins the diode by Via1 to a Metal2 wire 13 um below the pin,
so the gate meets diffusion on Metal2. The finishing report reads setup
+0.377 ns at slow and hold +0.047 ns at fast, as on R20. Of the committed
views only the Liberty area changed (1,694,390.375 to 1,694,390.500 um2);
the LEF is the same.

The strict deck on R35's GDS (``make antenna-strict
CHECK_DIR=build/checks_antenna_r35``, four threads, 527 s in the deck)::

    net at u_fft/u_twiddle/u_macro pin A_BIST_DIN<25>: highest ratio 208.4, 8 markers
    net at u_fft/u_fft_bank1/u_macro pin B_BIST_DIN<25>: highest ratio 208.1, 10 markers
    net at u_binner/u_bin_bank1/u_macro pin A_BIST_ADDR<7>: highest ratio 200.1, 8 markers
    PASS  strict antenna: 26 markers on 3 nets, highest ratio 208.4; cumulative metal ratios up to 220, other rules up to their limits

The three nets that stand are those of R20 at the same ratios (run record
"Strict antenna check on R20's GDS", Table 1); they stay over the kit's
limit of 200 and under the bar of 220.

``make signoff-tsync`` at commit c522243 (sign-off with ``--release``, then
the own checks), after a run with ``--record`` of the placement, routing,
power, slack, constraint and exception checks that wrote R35's figures to
``runs/signoff.csv``::

    SIGNOFF PASS tsync: 32 passed; not applicable: frozen, levels

Setup +0.377 ns at slow and hold +0.047 ns at fast, IR drop 0.195% on
VDD (2.34 mV) and 0.191% on VSS at 34.99 mW, faults 10 of 10, record 21
of 21. The own checks gave the figures of R20: insertion 2.061 ns, skew
0.373 ns and port-register spread 0.048 ns at slow, clock-path slew
0.233 ns, hold share 1.89%, the Liberty models within 58 ps, tag-hop hold
+0.308 ns at fast, no new seam marker, SCAN PASS of the final netlist.
The strict deck, now among the own checks, passed again there, and the
own checks ended ``own checks: 0 failed``.

4 Release 1.1: R36
==================

``make eco1-frozen`` at commit c522243, eight threads, starting from R35's
final database. The patch is that of R33: 26 rectification points, 272
cells (12 registers), 146 swept, 865 nets routed again, 13 antenna diodes,
no router marker. The diode of R35 and its wire are kept unchanged. The
repair took one round with 10 buffers at rule misses: setup at slow went
from -2.098 ns, routed and extracted, to +0.161 ns (R33: +0.189 ns), hold
at fast +0.059 ns.

.. list-table:: Table 1. ECO of release 1.1, R33 against R36
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R33 (on R20)
     - R36 (on R35)
   * - Setup at slow, hold at fast, sign-off (ns)
     - +0.189, +0.057
     - +0.161, +0.059
   * - Cells added (bound 410), removed
     - 371, 146
     - 371, 146
   * - Cells resized, moved (bound 310)
     - 17, 163
     - 16, 159
   * - Nets routed again (bound 1,850)
     - 1,484
     - 1,474
   * - Power at sign-off
     - 35.3 mW
     - 35.26 mW
   * - Strict antenna deck, highest ratio
     - 270.8
     - 208.4 (three nets, none over 220)

The R36 figures are those of a sign-off run with ``--record`` of the
placement, routing, power, slack, constraint, exception and frozen checks
at commit c522243.

``make eco1-signoff`` at commit c522243 ended
``SIGNOFF PASS tsync_eco1: 33 passed; not applicable: levels``: hold
+0.059 ns at fast in both modes, IR drop 0.195% on VDD (2.34 mV), mutants
96.7%, line coverage 99.1%, faults 10 of 10, frozen 7 of 7 and the record
21 of 21. Its own checks gave insertion 2.062 ns, skew 0.374 ns and
port-register spread 0.043 ns at slow, hold share 1.91%, tag-hop hold
+0.307 ns at fast, no new seam marker, SCAN PASS with chains of 764, 765,
777 and 765, and the strict deck 26 markers on the same three nets as
R35, highest 208.4 (631 s in the deck); with the copy's internal-net
checks they ended ``own checks: 0 failed``.

5 Fresh clone
=============

A fresh clone of commit c522243 with an empty build folder and the locked
limits beside it ran ``make signoff-1x`` at eight threads in 152 minutes,
beside the sign-off runs of the build folder and CI for part of that
time. It rebuilt R35 from the RTL and R36 on it, and printed::

    SIGNOFF PASS tsync: 32 passed; not applicable: frozen, levels
    own checks: 0 failed, output in build/checks
    SIGNOFF PASS tsync_eco1: 33 passed; not applicable: levels
    own checks: 0 failed, output in build/checks_eco1

The final DEF files of R35 and R36 and the diode stage's report equal
those of the build folder byte for byte, and ``make eco1-frozen`` found
the committed exceptions up to date. The derivative's sequence
(``make l2-signoff``) was not run.

The kit's antenna deck with the three edits of the strict check, written
by ``sed`` outside the project and run by ``klayout -b`` on the GDS of R35
and of R36 in the build folder, took about 8 minutes each and wrote 26
markers each, at the gates of the three nets of section 3 (x = 1,208.2,
1,361.5, 1,514.4 and 1,516.0 um), with a highest cumulative ratio of 208.4.
None lies at the gate of B_ADDR<7> (x = 1,110.6 um).

``.ci/run`` on a clean clone of c522243 with an empty HOME ended
"12 passed, 0 failed" in 52 minutes, beside the sign-off runs.

6 What is left
==============

- Three SRAM inputs stand between 200 and 220 in release 1.x without a
  diode (section 3).
- The diode list is fixed from R20's strict deck; a layout that routes
  other nets over the bar fails the own check and needs the list again.
- Release 1.0 at commit 796ad06 (R20) and release 1.1 at commit 68bdd91
  (R33) carry the net at 270.8.
