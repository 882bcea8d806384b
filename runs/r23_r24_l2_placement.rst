.. ------------------------------------------------------------------
.. r23_r24_l2_placement.rst    outline and placement of the derivative
.. ------------------------------------------------------------------

=====================================================
R23 and R24. Outline and placement of the derivative
=====================================================

The two-lane derivative ``tsync_l2`` was synthesized with the release 1.0
script on its patched copy (``make l2-synth``, 66 s). The netlist has
48,792 cells, 10,193 of them buffers and 2 ties, so 38,597 without buffers
and ties, and 3,861 registers. Each lane keeps its own pass-setting
registers (``g_lane[0].u_lane/pass_shift`` and ``g_lane[1].u_lane/pass_shift``
are both in the netlist). After buffer removal and scan insertion in the
floorplan stage the cells take 556,868 um2.

R23 placed this netlist on a trial outline of 1,814.88 x 1,213.38 um, sized
at 52% without the strip east of the twiddle table. The floorplan check
then failed one item, because the place stage closes that strip, which at
this width is about 79 um wide::

    FAIL   utilization                  53.4 % of 1042143 um2 placeable

Global routing at the end of R23 overflowed 30 times, all in routing cells
over the twiddle table and at its north-west corner, where release 1.0
shows the same residue. Setup was met with 0.69 ns to spare.

The outline was then solved with the strip counted as blocked
(specification, section 15.3): 1,832.64 x 1,224.72 um. R23's placement
gave the band heights. It put 439,206 um2 of cells in the lane band and
137,722 um2 in the tag band, and equal density over the placeable area of
each band gives a lane band of 431 um and a tag band of 148 um. The tag
band then holds the 68 edge pins only at five Metal3 tracks (2.10 um).

R24 is the placement on that outline (``make l2-place``, eight threads,
8 min 54 s). The floorplan check passed every item, with four chains of
965, 965, 965 and 966 flops::

    pass   utilization                  51.7 % of 1076278 um2 placeable
    pass   lane band                    430.8 um
    pass   tag band                     147.6 um
    pass   scan chains balanced         lengths 965 965 965 966
    floorplan check of build/tsync_l2/4_place.odb: 0 failed

Global routing at the end of placement had no overflow on any layer::

    Metal2          115839         65706           56.72%             0 /  0 /  0
    Metal3          198811        123359           62.05%             0 /  0 /  0
    Metal4          284088         48577           17.10%             0 /  0 /  0
    Metal5          352079         94520           26.85%             0 /  0 /  0
    Total           950817        332162           34.93%             0 /  0 /  0
    worst slack max 0.81
    worst slack min -0.65

The worst setup path is the read of FFT bank 0 into the crossbar's capture
register (7.05 ns clock to output at slow), as in release 1.0. A count on
the placed database found 263 nets with pins both north and south of the
middle row, three of them clocks, against the 440 that the channel was
sized for. The congestion map (``make l2-congestion-map``, run on R24's
database with the placement stage's layer adjustments) shows no routing
cell over capacity outside the SRAMs. The tag band's horizontal layers are
the fullest, at 80 to 100% of capacity over most of its length.

.. list-table:: Table 1. Placement of the derivative
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - R23, trial outline
     - R24, fixed outline
   * - Die (um)
     - 1,814.88 x 1,213.38
     - 1,832.64 x 1,224.72
   * - Lane band, tag band (um)
     - 417.4, 150.1
     - 430.8, 147.6
   * - Utilization (floorplan check)
     - 53.4% (failed)
     - 51.7%
   * - Setup at slow, placement estimate
     - +0.69 ns
     - +0.81 ns
   * - Global-route overflow
     - 30 (over the twiddle table)
     - 0
   * - Standard-cell area after placement
     - 632,304 um2
     - 631,979 um2

.. image:: l2_place.png
   :width: 600px

.. image:: l2_place_congestion.png
   :width: 600px

The congestion map has the vertical layers on the left and the horizontal
layers on the right, from free (dark blue) through 80% (yellow) and full
(orange) to over capacity (red), with the SRAMs in grey.

Not checked at this stage: the clock tree and the port branch, detailed
routing and extraction, which follow in R25. Hold before the tree is
reported with ideal clocks only.
