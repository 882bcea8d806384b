.. ------------------------------------------------------------------
.. r8_routed.rst    first routed and filled macro
.. ------------------------------------------------------------------

===================================
R8. First routed and filled macro
===================================

R8 took the R7 placement through the clock tree, routing, fill, extraction
and GDS with the stages of commit e94aee1. Two changes made the route
possible after R6.

The clock tree follows the plan's trunks. A tree spread by the builder over
the whole core crossed the SRAM rows and gave 1.0 to 1.5 ns of skew and
1.6 ns of clock slew at global route. The stage now places a root under the
clock pin and buffered branches through the channels, one for each band,
SRAM group, clock gate and the port registers, and lets the builder grow
only the leaves below each tap. 69 delay buffers balance the branches.

The global-route adjustments are 0.50 on Metal2, 0.35 on Metal3 and 0.05
above. The stock values for IHP at size (0.65, 0.5, 0.15) overflowed 739
times after the tree, in the middle channel and the tag band.

The tool's own lines (``6_final.rpt`` and the route log), with parasitics
extracted by the platform's rules and scaled by 1.12 and 0.88 for the slow
and fast corners::

    check  corner     wns ns       tns ns
    setup  slow       -0.781       -7.525
    hold   slow        0.011        0.000
    setup  fast        3.902        0.000
    hold   fast        0.011        0.000
    global route overflow             0
    antenna nets                      1

.. list-table:: Table 1. R6 against R8
   :header-rows: 1

   * - Figure
     - R6
     - R8
   * - Global-route overflow
     - 1,810
     - 0
   * - Router DRC markers
     - not routed
     - 0
   * - Setup WNS at slow (ns)
     - -3.002 (global route)
     - -0.781 (extracted)
   * - Hold WNS at slow and fast (ns)
     - -0.579
     - +0.011 and +0.011
   * - clk_core insertion at slow (clock check, late)
     - 2.400 (R5)
     - 2.606
   * - Skew at slow, typical, fast (clock check)
     - 0.570 (R5, slow)
     - 0.365, 0.269, 0.213
   * - Port-register spread at slow
     - 0.079 (R5)
     - 0.094
   * - Hold buffers
     - 1.28% (R5)
     - 1.60%

Setup misses by 0.781 ns at slow on 20 endpoints. The failing paths start
at x1 cells that drive nets around the middle SRAM row through the channel;
the worst is ``u_fft/u_xbar/load_word[7]``, which drives 0.41 pF into the
write-data registers of all four FFT banks. One antenna violation is left
(``status_mean[24]``, Metal2 ratio 285 against 200) after two repair
rounds. The clock insertion delay of 2.606 ns leaves 94 ps to the 2.7 ns
target.

Not run on R8: the sign-off command, KLayout DRC and LVS, shift-mode
timing, IR drop, the Liberty models against the flat design and the
abutment check. The fix that follows is a write-data register set beside
each FFT bank in the crossbar, then a repair on the extracted parasitics.

.. image:: final_routed.png
   :width: 800px
