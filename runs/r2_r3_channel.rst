.. ------------------------------------------------------------------
.. r2_r3_channel.rst    channel width between the FFT banks
.. ------------------------------------------------------------------

===========================================================
R2 and R3. Placement at two lanes, channel 40 um and 100 um
===========================================================

R2 placed the two-lane netlist on the plan's floorplan with a 40 um channel
between the FFT banks of each row. Global routing at the end of placement
overflowed 3,779 times, mostly on Metal4 over the middle row. About 320 nets
between the lane band and the tag band ran straight over FFT banks 2 and 3,
because the 40 um channel gave them too few tracks to go round. A flat
layer adjustment of 0.3 at 40 um was worse (4,770). The logs of R2 were
overwritten by R3, so its tool lines are not kept here, and its slacks were
not recorded.

R3 widened both FFT channels to 100 um, which still meets the plan's
"at least 40 um", and put soft placement blockages over the extra width so
that the placer keeps logic out of it while the clock trunk and the loader's
wires can use it. The overflow fell to 535 and setup was met::

    Metal3          190431        134088           70.41%             2 /  0 / 214
    Metal4          271099         74359           27.43%             1 /  2 / 107
    Metal5          338355        143029           42.27%             3 /  1 / 209
    Total           909660        420183           46.19%             6 /  4 / 535
    worst slack max 0.29
    worst slack min -0.65

.. list-table:: Table 1. Channel width against overflow
   :header-rows: 1

   * - Run
     - Channel
     - Overflow
     - WNS (ns)
   * - R2
     - 40 um
     - 3,779
     - not recorded
   * - R3
     - 100 um
     - 535
     - +0.29

The worst R3 paths were in the lanes. Flat synthesis merged the two lanes'
``pass_shift`` registers into one, which fed both lanes (+0.29 ns). Those
paths are gone at one lane (R4).

.. image:: place_lanes2.png
   :width: 600px
