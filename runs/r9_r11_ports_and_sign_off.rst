.. ------------------------------------------------------------------
.. r9_r11_ports_and_sign_off.rst    port branches, routed macro, sign-off
.. ------------------------------------------------------------------

=======================================================
R9 to R11. Port branches, routed macro and sign-off
=======================================================

R9 to R11 start from the frozen RTL of commit 7f24c02. The FFT crossbar now
registers the loader address and bin select once for each bank, and the
binner FIFO, the sequencer's stage counts and the ring node's packet status
keep their RTL names in the netlist. The sign-off run on R8 had found 97
registers without a partner in the RTL; on the new synthesis netlist its
comparison passed (6 of 6 items).

R9 held the tag path's first and last stages beside their pins. Two earlier
tries failed: moved there after global placement, the registers left
legalization without a site in the tree stage, and placer regions made the
placer diverge (GPL-0304). Held as fixed cells through global placement,
they crowded the tag band. After the tree the binner's increment paths
missed setup by 1.605 ns, and global routing overflowed 181 times. The
incremental route after repair ran for over 30 minutes and R9 was stopped.

R10 leaves those registers to the placer and gives the port registers of
each edge a branch of their own, 0.2 ns ahead of the register branches.
With one port tap between both edges, 20 delay buffers had balanced the
branch and its clock pins reached 0.81 ns of slew. R10 routed with 23
global-route overflows, which the detailed router cleared (0 markers, 0
antenna nets).

R11 tried the repair stage on the extracted R10 macro. It re-routed 1,198
nets globally, and the detailed router then stopped on short non-orthogonal
pieces at SRAM and port pins of the routed database (DRT-1010). Destroying
the named nets' wires did not help within four attempts. The repair rounds
are parked (``ECO_ROUNDS = 0``), and the macro of R10 is the one signed off.

Lines of ``6_final.rpt`` and ``6_route.rpt`` of R10, with parasitics
extracted by the platform's rules and scaled by 1.12 and 0.88::

    check  corner     wns ns       tns ns
    setup  slow       -1.130       -9.732
    hold   slow        0.016        0.000
    setup  fast        3.944        0.000
    hold   fast       -0.022       -0.030
    global route overflow            23
    router markers                    0
    antenna nets                      0

The clock tree of R10 from ``6_final_clocks.rpt`` (ns)::

    clock     corner group   pins      min     mean      max   spread
    clk_core  slow   all     2972    2.045    2.391    2.582    0.537
    clk_core  slow   port     114    2.169    2.200    2.239    0.069
    clk_core  fast   port     114    0.956    0.972    0.994    0.038

.. list-table:: Table 1. R8 against R10
   :header-rows: 1

   * - Figure
     - R8
     - R10
   * - Cells after synthesis
     - 32,389
     - 32,400
   * - Global-route overflow before detailed routing
     - 0
     - 23
   * - Router markers, antenna nets
     - 0, 1
     - 0, 0
   * - Setup WNS and TNS at slow (ns)
     - -0.781, -7.525
     - -1.130, -9.732
   * - Hold WNS at slow and fast (ns)
     - +0.011, +0.011
     - +0.016, -0.022
   * - clk_core insertion, skew, port spread at slow (ns)
     - 2.606, 0.365, 0.094
     - 2.582, 0.537, 0.069

The loader's fan-out no longer appears among the failing paths. The worst
path of R10 runs from ``u_regs/valid_shift[1]`` in the register-file pocket
to ``u_fft/u_peak/peak_valid``, through a buf_1 and an o21ai_1 that drive
0.17 and 0.14 pF with slews of 1 to 2 ns. These are repairs on extracted
wires, which the parked repair stage is meant to make.

Sign-off
========

``make signoff`` on R10 ran the sign-off command in both modes at the slow,
typical and fast corners, and then the own checks. The command's own lines
(``signoff 1.6d``)::

    FAIL  electrical   5 of 19 items passed
            fail slew/func/slow_1p08V_125C: 8 pins over; worst u_fft/u_xbar/load_word[20]$_DFF_P_/D 2.971 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_binner/load_address[2]$_DFF_P_/Q 455.6 fF (at most 300)
            fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_1_0_0_clknet_tap_clk_core_u_fft_u_clock_gate_u_cell_tag/X 16 (at most 8)
    FAIL  slack        36 of 39 items passed
            fail setup/func/slow_1p08V_125C: -1.1302 ns (at least 0); 35 of 6535 endpoints miss, by 9.732 ns in all
            fail hold/func/fast_1p32V_m40C: -0.022466 ns (at least 0); 2 of 6526 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.022436 ns (at least 0); 2 of 6534 endpoints miss
    PASS  drc          3 of 3 items passed, 1287 s
    PASS  lvs          12 of 12 items passed, 483 s
    PASS  ir           2 of 2 items passed, 422 s
    SIGNOFF FAIL tsync (not signed off): 27 passed; failed: slack, electrical

The other checks that ran passed: lock, design, size, placement, structure,
antenna, bench, grid, crossings, equiv, parasitics, corners, coverage,
macros, exceptions, clocks, constrained, sdc, gatesim, mutants, power,
routing and rtl. That run failed rather than stayed open because
``signoff/pending`` was written while it ran, and it recorded
``runs/signoff.csv``. A second ``make signoff`` on the same layout, with the
list in place, ended::

    PASS  drc          3 of 3 items passed, 1391 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN tsync (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

The own checks (``make own-checks``)::

    FAIL   clock-check      FAIL  insertion delay clk_core slow   2.711 ns  limit 2.70
    PASS   hold-share       1.75 %
    PASS   topmetal2
    PASS   liberty-compare  0 failed at slow, typical and fast
    PASS   abutment         tag hop hold 0.143 ns at fast
    PASS   ir-sources

The static drop, from the command's IR logs, is 0.22% on VDD and 0.25% on
VSS at 37.1 mW, fed where the chip's TopMetal2 straps are assumed to cross
the macro's TopMetal1 pins.

Not done: repair of the setup, hold, slew and load misses on the extracted
wires, and a fanout limit on the FFT gate's tag-band branch of the tree.

.. image:: final_routed.png
   :width: 800px
