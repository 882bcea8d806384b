.. ------------------------------------------------------------------
.. seam_drc.rst    DRC across the seams of abutted copies, on R20
.. ------------------------------------------------------------------

==========================================
Seam DRC of abutted copies, on R20's GDS
==========================================

Four copies of the macro abut in a row on the chip, and R20's GDS has
Metal2, Metal4 and Metal5 shapes within 0.82 to 0.85 um of the west edge.
No DRC of abutted copies had been run for release 1.0. ``make seam-drc``
now builds a row of copies, east edge on west edge at the pitch of the
LEF's size (1,676.64 um, equal to the GDS's PR boundary), and runs the
kit's main DRC rules flat on a window round each seam. The same windows of
one copy alone are checked too, and the check fails on any marker of the
row that the single macro does not have.

Each window is 110 um wide over the full height: 25 um on each side of
the seam, plus a 30 um margin that is cut off before the comparison, so
that the cut edges make no markers of their own. Of the main rules on the
layers the macro holds, LU.b reaches farthest (20 um). The deck runs flat,
because in deep mode its report gave each marker of a repeated cell only
once and the windows showed none at all. Density, antenna and the extra
rules are not part of the check.

1. Result on R20
================

The GDS of R20 (build of commit bdaee15) passed with two and with four
copies, in 44 s and 77 s on four threads::

    PASS  seam DRC: seam 1 at x = 1676.640 um: 20 markers in the row, 20 of the single macro, 0 new, 0 gone
          in the row: metal1_pin_Offgrid 20
    PASS  seam DRC: 1 seam of 2 abutted copies of tsync, no new marker

The 20 markers lie inside the kit's layout of the 512x64 SRAM in the west
window and are the same in the single macro. The SRAM layouts are in the
GDS and are checked like the rest here, unlike in the sign-off DRC.

2. Bad inputs
=============

A second copy moved one grid step (0.005 um) west, into its neighbour,
passed with no new marker, because the only shapes that reach both edges
are the 68 Metal3 pin stubs, and each overlaps its twin exactly. Moved
0.005 um north instead, it gave 68 new M3.a markers, one at each pin pair.
The fault of the sign-off configuration, ``seam_pin_off_twin``, moves the
west stub of ``scan_in[3]`` 0.1 um north::

    FAIL  seam DRC: seam 1 at x = 1676.640 um: 23 markers in the row, 22 of the single macro, 1 new, 0 gone
          new M3.a at (1676.467,200.340;1676.813,200.440)

In a sign-off run with that fault alone the check failed as it should.
The full list of faults has not been run with it outside the sign-off
runs named in the release notes.
