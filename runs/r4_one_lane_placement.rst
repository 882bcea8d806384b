.. ------------------------------------------------------------------
.. r4_one_lane_placement.rst    placement of the one-lane design
.. ------------------------------------------------------------------

=====================================
R4. Placement at one lane (LANES = 1)
=====================================

With LANES = 1 the 52% rule gives a core of 1,655.5 x 1,103.8 um, lower
than the plan's estimate. The plan's fixed band heights (320 um and 180 um)
no longer fit between the rows, and the first try stopped in the floorplan
stage::

    Error: floorplan.tcl, 148 core height 1103.8 um leaves no room for the rows and bands

The floorplan script now shares the height between the rows in the plan's
proportion of 320 to 180, with a floor of 120 um, and the floorplan check
holds the bands to that proportion. The lane band became 302.6 um and the
tag band 170.2 um. The one-lane netlist needs less room in the lane band,
so the lower band is no loss.

Placement (slow corner, 5% OCV, 0.26 ns setup uncertainty, ideal clocks)
met setup with 0.54 ns to spare. The worst paths run from ``scan_en``
through the reset synchronizers' scan override to the recovery checks of
the tracking controller. Global routing at the end of placement overflowed
63 times::

    Metal3          141025         93802           66.51%             1 /  0 /  7
    Metal4          200290         44732           22.33%             0 /  2 / 29
    Metal5          254561        107025           42.04%             2 /  0 / 26
    Total           677647        292038           43.10%             3 /  3 / 63
    worst slack max 0.54
    worst slack min -0.66

The floorplan check (``make check``) passed all items: the seven SRAMs in
their rows and orientations, keep-outs, 68 pin pairs on Metal3 at identical
west and east offsets, five north pins on Metal4, routing layers, and four
chains of 757 flops with lockup latches at each change of clock. On a copy
of a placed database with ``u_fft_bank1`` turned to MX the same check
reported three failures and exited non-zero, and it fails plainly on a
missing database. The early
sign-off run (``signoff run --early``) on this database passed lock, sdc,
constrained and exceptions.

.. list-table:: Table 1. Two lanes against one, after placement
   :header-rows: 1

   * - Figure
     - R3 (2 lanes)
     - R4 (1 lane)
   * - Die (um)
     - 1,807.2 x 1,209.6
     - 1,670.9 x 1,118.9
   * - Starting utilization
     - 51.9 %
     - 52.1 %
   * - WNS (ns)
     - +0.29
     - +0.54
   * - Overflow
     - 535
     - 63

Hold is not repaired before the clock tree, and the tree, routing and
sign-off are not part of this run.

.. image:: place_lanes1.png
   :width: 800px
