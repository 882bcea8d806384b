.. ------------------------------------------------------------------
.. releases.rst    released versions of the tsync macro
.. ------------------------------------------------------------------

=====================
choshi-TSYNC Releases
=====================

1 Release 1.0
=============

Release 1.0 is the routed macro of run R20 with one butterfly lane, on IHP
SG13G2 at 8.70 ns. It is the commit tagged ``v1.0``, whose flow, views and
constraints are those of commit bdaee15. The commits between them change
only the README, the documents and the run records. ``make signoff`` and
``make handoff`` rebuild the layout, the timing figures and the views from
the RTL.

1.1 Views
---------

``make handoff`` writes the package into ``build/tsync/handoff/`` with a
manifest that lists each file, the make target that wrote it and its SHA-256
checksum. The LEF, the three Liberty models and the pin order are also held
in ``views/``, and every sign-off run compares them with the rebuilt ones.

.. list-table:: Table 1. Hand-off package
   :header-rows: 1

   * - File
     - Target
     - Content
   * - ``tsync.gds``
     - ``make gds``
     - layout, with filler cells
   * - ``tsync.lef``
     - ``make lef``
     - abstract with pins, TopMetal1 supply pins and obstructions
   * - ``tsync_slow.lib``, ``tsync_typ.lib``, ``tsync_fast.lib``
     - ``make liberty``
     - port timing with clock latency, one corner a session
   * - ``tsync.v``
     - ``make netlist``
     - routed netlist
   * - ``tsync_slow.spef``, ``tsync_typ.spef``, ``tsync_fast.spef``
     - ``make spef``
     - extracted parasitics
   * - ``tsync_func.sdc``, ``tsync_shift.sdc``
     - ``make sdc``
     - constraints of the two modes
   * - ``pin_order.csv``
     - ``make pin-order``
     - pin names, edges, layers and offsets

1.2 What is signed off
----------------------

The sign-off command passed every check in both modes at the slow, typical
and fast corners, and the project's own checks passed: clock insertion delay,
skew, port-register spread and clock-path slew, hold-buffer share, TopMetal2,
the Liberty models against the extracted macro, two abutted copies, and the IR
feed points. The README's table gives each figure with its run and commit,
and section 1.4 gives the run from a fresh clone.

1.3 Pending items and known weaknesses
--------------------------------------

``signoff/pending`` is empty in this release. The known weaknesses are these:

- Mutant 5 of the sign-off draw (the FFT clock gate's enable stuck at 1)
  survives the sign-off bench, which sees only the ports. The internal-net
  checks of ``make internal-checks`` catch it.
- The repair stage's buffers at slew and load misses stand 25 to 673 um from
  their drivers, because the rows near many drivers are full. Every net met
  its limits once extracted again.
- The strict antenna deck, a DRC of abutted copies and the density rules were
  not run, and the macro has no metal fill. The sign-off DRC checks the SRAMs
  as black boxes.
- The locked limits plan 62,000 cells, twice the specification's size of about
  31,000 standard cells, so the size check does not hold the design to it.

1.4 Fresh-clone run
-------------------

A fresh clone of commit bdaee15 with an empty ``build/`` ran ``make signoff``
and then ``make handoff``. The sign-off took 75 minutes of wall time, part of
it beside another sign-off run, and the package 42 seconds more. The
placement, tree, routing, repair and final reports came out identical to
those of R20 in the build folder, the committed views equalled the rebuilt
ones, and the own checks gave the same output::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tsync: 31 passed; not applicable: lock, frozen, levels
    own checks: 0 failed, output in build/checks
    handoff: 12 files and their checksums in build/tsync/handoff/manifest.txt

The lock check did not apply in the clone, because no locked limits stood
beside it. In the build folder, where they do, the same commit ended
SIGNOFF PASS with 32 checks passed, the lock among them.
