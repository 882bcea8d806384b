# choshi-TSYNC

choshi-TSYNC is the time-tag clock synchronizer of an entanglement-distribution
receiver, hardened as a macro on IHP SG13G2 at 8.70 ns (115 MHz). Every tag of
the 55-bit tag bus enters on the west edge and leaves on the east edge four
cycles later, with the remote link's offset added to the remote source's tags.
Local and remote tags are counted into circular histograms, a memory-based FFT
cross-correlates them, and a tracking loop keeps offset and drift locked. A
register ring on its own 25 MHz clock configures the macro. Four copies abut in
a row on the chip, one per remote link. The design has one butterfly lane
(`LANES = 1`), about 32,000 cells and seven SRAMs. Release 1.1 adds source
masks and mends the result validity, STATUS.locked and the loss count as an
ECO, and release 2.0 is a two-lane derivative with the same function on a
larger outline (sections below).

![Routed macro, one lane (run R35)](runs/final_routed.png)

## Targets and results

The specification's targets against what the runs measured. A run name points
to its record in `runs/`, and each figure names the commit whose flow made it.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns of setup
uncertainty unless a corner is named. R35 is the layout of release 1.0:
the stages of R20, built by the flow of commit bdaee15, through the repair,
and then a diode at one SRAM input, placed by the flow of commit c522243
(run record "R35 and R36"). The placement, tree and routing figures are
R20's, and the others were measured on R35 at commit c522243.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| 2,048-point correlation, scaled to two lanes | 15,000 cycles | 12,138 (24,275 at one lane) | bench workload, bdaee15 |
| 256-point window, scaled to two lanes | 2,000 cycles | 1,202 (2,403 at one lane) | bench workload, bdaee15 |
| Binner drops at one matched tag every two cycles | 0 | 0 | bench workload, bdaee15 |
| Outline | 1,882,300 um2 | 1,676.64 x 1,122.66 um (1,882,276 um2) | R20, bdaee15 |
| Starting utilization | 52% | 51.6% | R20 floorplan, bdaee15 |
| Setup at slow, routed and extracted, both modes | met | +0.377 ns | R35, sign-off, c522243 |
| Hold at fast, both modes | met | +0.047 ns | R35, sign-off, c522243 |
| Slew, capacitance, fanout | Liberty, SDC (1.0 ns), fanout 8 | met | R35, sign-off, c522243 |
| Clock insertion delay at slow | 2.7 ns | 2.061 ns, late with the 5% OCV derate | R35, clock check, c522243 |
| Clock skew | 0.6 ns | 0.373 ns (0.258 typical, 0.177 fast) | R35, clock check, c522243 |
| Port registers within | 0.1 ns | 0.048 ns (0.031 typical, 0.028 fast) | R35, clock check, c522243 |
| Clock-path slew against the SDC's 1.0 ns | every pin | met in both modes at every corner, worst 0.233 ns | R35, clock check, c522243 |
| Hold buffers | under 8% of cell area | 1.89% | R35, hold-share, c522243 |
| Global-route overflow, router markers, antenna nets | 0 | 29 (cleared by the detailed router), 0, 0 | R20, bdaee15 |
| Static IR drop per rail | 3% (0.5% the macro's share) | 0.195% on VDD, 0.191% on VSS (35.0 mW) | R35, sign-off, c522243 |
| Liberty models against extracted timing | 100 ps | worst 58 ps, at slow | R35, liberty-compare, c522243 |
| Two abutted copies at slow and fast, both modes | clean | clean, tag hop hold +0.308 ns at fast | R35, abutment, c522243 |
| Strict antenna deck (kit's limit 200) | ratio 220 | 208.4 (three nets over 200, a diode at the input of `flow/antenna_pins.txt`) | R35, `make antenna-strict`, c522243 |

The figures of R20 and R35 rest on parasitics extracted with the platform's nominal
rules and scaled by 1.12 and 0.88 for the slow and fast corners in the flow,
and on the kit's own extraction in sign-off.

## Sign-off

Sign-off is the installed `signoff` command, and only its SIGNOFF PASS counts.
`make signoff` rebuilds every release from the RTL and signs each off with
the release bars (`--release`), in both modes (`func`, `shift`) at the slow,
typical and fast corners, followed by its own checks. Release 1.0 and then
the ECO of release 1.1 on its database run in one sequence
(`make signoff-1x`), and the two-lane derivative of release 2.0
(`make l2-signoff`) beside it. The command's reports are in
`build/signoff/tsync/`, `build/signoff/tsync_eco1/` and
`build/signoff/tsync_l2/`, the own checks' output in `build/checks/`,
`build/checks_eco1/` and `build/checks_l2/`, and each sequence's log in
`build/signoff_logs/`. The target prints every verdict line at the end and
passes only when all three releases pass with nothing open.

On R20, at commit bdaee15, the command passed every check in both modes at every corner: setup,
hold, electrical, clocks, DRC, LVS, antenna, routing, IR drop, gate-level
simulation, equivalence, the comparison with the RTL, crossings, the rebuilt
views, the project's faults and the record of `runs/signoff.csv`, which a run
with `--record` had renewed from R19 at commit 2363f15. The own checks passed
as well, and `signoff/pending` is empty. A fresh clone of commit bdaee15 with
an empty `build/` rebuilt R20 under `make signoff` in 75 minutes, with
identical layout reports and own-check results, and ended SIGNOFF PASS with
the record check 21 of 21 (the lock check did not apply there, since the
clone had no locked limits beside it). `make handoff` then wrote the package
of 12 files. The run records in `runs/`
give the causes and figures of R17 to R20.

Release 1.0 is R35 with the flow of commit c522243 (choshi-TSYNC
Releases, section 1). `make signoff-tsync` at that commit ended
`SIGNOFF PASS tsync: 32 passed` with the record 21 of 21, and all ten own
checks passed, the strict antenna deck among them. It was first released
as R20 at commit 796ad06, whose GDS breaks the kit's antenna rule on the
net into B_ADDR[7] of FFT bank 1 (run record "R35 and R36"). R20's sign-off
with the release bars (`--release`, which adds the
release fault `liberty_arc_moved`) ran on the build of R20 at commit a8e27d5
and ended `SIGNOFF PASS tsync: 32 passed` in 12 minutes, and again at commit
6499499 with the seam fault added (10 faults of 10) and all seven own checks
passing. From release 1.1 on,
`make signoff` runs the command with `--release` for every configuration.

## Release 1.1: source masks as an ECO

Release 1.1 adds a 6-bit local and a 6-bit remote source mask to SOURCE,
reset to all ones, so that one side can take an aligned block of detector
channels (Ports and Registers, section 4.2). It also mends three faults of
release 1.0's RTL: a window with an empty local or remote histogram is never
valid, STATUS.locked follows the last accepted result, and tracking ends
when the invalid count reaches or passes the loss count (Design Review,
DR35 to DR37). It is built as a functional ECO on the routed database of
release 1.0 (R35). The frozen RTL is unchanged, so `make` still
rebuilds release 1.0. The RTL, bench, model and case changes are two patches,
`eco/source_masks.patch` and `eco/validity_and_lock.patch`, which
`make eco1-source` applies in that order to a copy in `build/eco1/src`.
The ECO's sign-off configuration is `signoff/tsync_eco1.toml`, with the
locked limits of `signoff/tsync_eco1.limits.toml`, a `[frozen]` table that
starts at release 1.0's final database, and its own bounds on the cells added and
moved and the nets routed again.

Its layout is run R36, built by `make eco1-frozen` at commit c522243 on
R35 (run record "R35 and R36"), with the patch of R33 (run record "R32 to
R34"). The patch stage finds the points where each change enters the
logic: for the source masks, nets that equal an old net with the new
registers held at reset, and for the changes that add no register, new
nets that differ least from an old net. It proves the patched register
inputs equal to the resynthesized RTL with ABC and copies no buffer of the
new netlist. R32, the same patch with the buffers copied, added 434 cells
against the bound of 410. The layout picture is `runs/eco1_routed.png`.

| Item | Figure, run R36 |
|---|---|
| RTL patches | source masks (21 lines in four files), validity and lock (three files) |
| Rectification points, register inputs given their cones | 26, 0 |
| Cells added by the patch, removed by the sweep | 272 (12 scan registers), 146 |
| Clock | two new leaves of 6 registers, copies of neighbouring leaf buffers |
| Scan | the 12 registers spliced into chain 2, now 777 registers |
| Nets routed again by the patch, router markers, antenna diodes | 865, 0, 13 |
| Repair stage | 1 round, 10 buffers at rule misses |
| Setup at slow, flow report | -2.098 ns routed and extracted, +0.161 ns after repair |
| Hold at fast, flow report | +0.059 ns |
| Setup at slow, hold at fast, both modes, sign-off | +0.161 ns; +0.059 ns in both modes |
| Slew, capacitance, fanout, sign-off | met |
| Static IR drop, power, sign-off | 0.195% (2.34 mV), 35.3 mW |
| Frozen check: cells added, removed, resized, moved; nets routed again | 371, 146, 16, 159; 1,474 (bounds 410 added, 310 moved, 1,850 routed) |
| Strict antenna deck (kit's limit 200) | 208.4 on three nets, none over the bar of 220 |
| LEF | release 1.0's pins, with antenna areas |

R33, the same ECO on R20, was release 1.1 at commit 68bdd91 and carries
R20's net at 270.8 in the strict antenna deck. R22, the layout of release
1.1 before the mend, was signed off at commit
23f98b3 (Releases, section 2.5). That commit still rebuilds it; the
patch stage here no longer gives the same database, because it copies no
buffer and finds points of changes without new registers.

## Release 2.0: two-lane derivative tsync_l2

Release 2.0 is the derivative `tsync_l2`, with the function of release 1.1
and both butterfly lanes (`LANES = 2`), so that a 2,048-point correlation
takes 13,011 cycles and a 256-point window 1,379 without scaling. It is
built from a copy of the frozen RTL with the release 1.1 patches and
`l2/lanes.patch` (`make l2-source`), which sets `LANES` and keeps each
lane's pass-setting registers apart. The release 1.0 stage scripts run on
it in `build/tsync_l2/`, with the settings of `flow/l2.mk`:
`make l2-synth`, `l2-floorplan`, `l2-place`, `l2-check`, `l2-cts`,
`l2-route`, `l2-eco`, `l2-scan-sim`, `l2-pin-order` and
`l2-congestion-map`. Its tag band's clock is split into four segments,
each with its own trunk and tap (`L2_TAG_SEGMENTS`; release 1.x keeps one
and its tree stage writes the same database as before). A clock-leaf and
diode ECO then works on the repaired database in `build/tsync_l2_clock/`
(`make l2-clock-eco`, `l2-clock-gds`, `l2-clock-views`): it resizes leaf
drivers whose clock pins exceed 0.17 ns of slew at slow, and places a
diode at each SRAM input of `l2/antenna_pins.txt`. `make l2-signoff` runs the sign-off command with
the release bars and the own checks (`make l2-own-checks`, which add the copy's internal-net
checks) on its result.
`make l2-scan-sim` runs the scan simulation on the placed database; the
own checks run it on the final one.
`make l2-density` runs the kit's density deck, and `make l2-handoff`
packs the views. Its sign-off configuration is `signoff/tsync_l2.toml`
with the locked `signoff/tsync_l2.limits.toml`, its views are in
`views/l2/`, the Specification, section 15, derives its outline,
channels, bands, tree and diodes, and the Integration Notes, section 11,
and the Releases, section 3, describe the release.

Its layout is run R34, built by the flow of commit 68bdd91 from the
derivative's RTL with the validity patch (run record "R32 to R34"). R31,
the layout of release 2.0 before the mend, was signed off at commit
8d6512e, which still rebuilds it (run records "R23 and R24" and "R28 to
R31"). The layout picture is `runs/l2_routed.png`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lanes, 2,048-point correlation, 256-point window | 2, 15,000, 2,000 cycles | 2, 13,011, 1,379 | bench workload of the copy, sign-off |
| Binner drops | 0 | 0 | bench workload of the copy, sign-off |
| Cells | 62,000 | 48,716 synthesized, 50,452 placed | R34, sign-off |
| Outline | 2,244,500 um2 (locked goal), 52% at 3:2 | 1,832.64 x 1,224.72 um (2,244,471 um2), 51.7% | R24 floorplan check, R34 sign-off |
| Setup at slow, hold at fast, both modes | met | +0.603 ns and +7.688 ns at slow, +0.052 ns at fast (func, shift) | R34, sign-off |
| Router markers, antenna nets, slew and load misses | 0 | 0, 0, 0 | R34, sign-off |
| Clock-pin slew at typical | 150 ps | 106.0 ps | R34, sign-off |
| Clock insertion delay at slow | 2.7 ns | 2.318 ns | R34, clock check |
| Clock skew | 0.6 ns | 0.419 ns at slow, 0.272 typical, 0.193 fast | R34, clock check |
| Port registers within | 0.1 ns | 0.097 ns at slow, 0.060 typical, 0.044 fast | R34, clock check |
| Static IR drop | 3% | 0.160% on VDD (1.92 mV), 0.156% on VSS, at 42.1 mW | R34, sign-off |
| Strict antenna deck | ratio 220 | 208.7 (three nets over 200, diodes at the two inputs of `l2/antenna_pins.txt`) | R34, `make antenna-strict` |
| Liberty against extraction | 100 ps | 49 ps | R34, liberty-compare |
| Two abutted copies, seam DRC of two and four copies | clean | clean, tag hop hold +0.408 ns at fast, no new marker | R34 |
| Density | kit's minimums, judged on the chip | Activ 33.8%, Metal1 to Metal5 14.6% to 30.9%, no fill | R34, `make l2-density` |

Closed for release 2.0: the validity patch with its bench run at two
lanes; the sign-off with the release bars and the outline goal,
`SIGNOFF PASS tsync_l2: 32 passed` on R34 in the fresh clone below, with
faults 2 of 2, mutants 96.7%, coverage 99.5% of lines and the record 19 of
19; every own check, among them the strict antenna deck, the scan
simulation of the final netlist and the four-state run of the two-lane
copy; the density deck; the seam DRC of four copies; the hand-off package
(`make l2-handoff`, 12 files); and the review rows DR22 to DR37, each
closed by a named run or left with its reason.

`make signoff` at every level from a fresh clone of commit 68bdd91, with
an empty build folder and the locked limits beside it, ran the two
sequences side by side at eight threads each, and printed:

    SIGNOFF PASS tsync: 32 passed; not applicable: frozen, levels
    own checks: 0 failed, output in build/checks
    SIGNOFF PASS tsync_eco1: 33 passed; not applicable: levels
    own checks: 0 failed, output in build/checks_eco1
    SIGNOFF PASS tsync_l2: 32 passed; not applicable: frozen, levels
    own checks: 0 failed, output in build/checks_l2
    make signoff: 224 min, passed

The clone's final DEF files of R20, R33 and R34 equal those of the build
folder byte for byte, and `make eco1-frozen` found the committed
exceptions up to date. Release 2.0 is commit 68bdd91. Commit c522243
added the SRAM input diode of release 1.x and leaves the derivative's stage
inputs and settings as they were; R34 was not built again at that commit.
Releases 1.0 and 1.1 are commit c522243 (section "Sign-off of releases
1.0 and 1.1 at commit c522243" below).

Open for the derivative:
- Its pin offsets differ from release 1.x's (DR26), so a row holds copies
  of one release only. R26 showed that the tag band of release 1.x gives
  release 1.x's offsets, at 0.15 ns more insertion delay.
- The twiddle table stands beside bank 1 as in release 1.x (DR25). The tag
  band's horizontal layers run at 0.82 of their capacity on average at
  placement (DR24), and the global router counts no Metal5 over the SRAMs,
  with or without the grid's straps (R29, DR28).
- The macro has no fill, and every metal reads under the kit's minimum
  density (Integration Notes, section 11.5).
- The diode list is fixed from R28's strict deck. On R34 three SRAM inputs
  stand between 200 and 220 without a diode, and the two inputs of the
  list keep theirs.
- The port-branch spread at slow leaves 3 ps to its limit (0.097 ns).
- The ECO and the derivative repeat exactly only at eight threads, and
  `flow/l2_clock_eco.tcl` repeats the repair stage's extraction procedure.

## Sign-off of releases 1.0 and 1.1 at commit c522243

The strict antenna deck marked the net into B_ADDR[7] of FFT bank 1 at a
cumulative ratio of 270.8 against the kit's limit of 200 on R20 and R33,
which the sign-off command does not see. At commit c522243 release 1.0's
repair stage places a diode at that pin (`flow/antenna_pins.txt`,
`flow/sram_diodes.tcl`), and the strict deck is an own check of every
release. R35 is release 1.0 with the diode, and R36 the ECO of release
1.1 on R35 (run record "R35 and R36").

In the build folder, at commit c522243 and eight threads:

    SIGNOFF PASS tsync: 32 passed; not applicable: frozen, levels
    own checks: 0 failed, output in build/checks
    SIGNOFF PASS tsync_eco1: 33 passed; not applicable: levels
    own checks: 0 failed, output in build/checks_eco1

`.ci/run` on a clean clone of c522243 with an empty HOME ended
"12 passed, 0 failed" in 52 minutes, beside the sign-off runs.

A fresh clone of c522243 with an empty build folder and the locked limits
beside it ran `make signoff-1x` in 152 minutes and printed the same four
lines. Its final DEF files of R35 and R36 equal the build folder's byte
for byte, and `make eco1-frozen` found the committed exceptions up to
date. `make l2-signoff` was not run at c522243.

## RTL freeze

The RTL is frozen at commit 7f24c02. Later RTL changes need a reason from a
report, a review or a failing test. The pin order that goes with it is
`views/pin_order.csv`, described in `doc/pin_order.rst`, and `make pin-order`
writes it from the floorplan.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tsync` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and its tests |
| `tests/cases/` | case files of the testbench and their generator |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `eco/` | the source-mask patch of release 1.1 and its fault patches |
| `l2/` | the two-lane derivative's patch and its fault patches |
| `views/` | committed LEF and Liberty of release 1.0, of the ECO in `views/eco1/`, and the derivative's views and pin table in `views/l2/` |

## Building and testing

The test command is `make test`. It runs the model tests, the sign-off tool's
function checks (lock, design, bench, mutants, coverage), the bench again with
checks on internal nets (`make internal-checks`), the flow through placement
with the floorplan check, and the early sign-off run on the placed database.
It then runs the model tests, the function checks (lock, design and bench)
and the internal-net checks of the release 1.1 copy, and the same function
checks and internal-net checks of a fresh copy of the two-lane derivative.
`.ci/run` installs the Python packages and calls it. The mutants and
coverage of the two copies are left to their sign-off runs under
`make signoff`, which run every check of the command. `.ci/run` on a
clean clone of commit 68bdd91 with an empty HOME passed "12 passed, 0
failed" in 96 minutes, run at the lowest priority beside the fresh-clone
sign-off of that commit. Of that, the flow through placement took 725 s,
and the internal-net checks of the two copies 2,360 s and 2,150 s, each
starved by the sign-off's jobs. On an otherwise idle machine, commit
b986ec1 passed in 19 minutes 49 seconds; `make test` prints each step's
time.

| Check | `make test` (CI) | `make signoff` |
|---|---|---|
| Model tests | 1.0, 1.1 | 1.0, in a fault of the command |
| Lock, design, bench | 1.0, 1.1, 2.0 | 1.0, 1.1, 2.0 |
| Mutants, coverage | 1.0 | 1.0, 1.1, 2.0 |
| Internal-net checks | 1.0, 1.1, 2.0 | 1.1, 2.0 (own checks) |
| Flow through placement, floorplan check, early sign-off | 1.0 | full flow of every release |
| Layout checks of the command, own checks | none | 1.0, 1.1, 2.0 |
| Scan simulation of the final netlist, four-state run of the release's sources | none | 1.0, 1.1, 2.0 (own checks) |

The flow stages are `make synth`, `make floorplan`, `make pdn`, `make place`,
`make check`, `make cts`, `make route` and `make eco`, each leaving a
checkpoint in `build/tsync/`. A stage is redone when the content of its inputs
or its settings change. The floorplan takes the outline frozen with the RTL and
fails where a pin differs from `views/pin_order.csv`. The placement, tree,
routing and repair stages estimate wires with the project's own values
(`flow/rc.tcl`), fitted to extraction by `make correlation`. The route stage
repairs on the global route and stops before detailed routing while global
routing overflows far or setup is far from met. The eco stage extracts the
routed macro and repairs it in up to two rounds, each followed by an
incremental detailed route, and then places a diode at each SRAM input of
`flow/antenna_pins.txt` and routes those nets again
(`flow/sram_diodes.tcl`; the derivative leaves the list empty). `make final` and `make gds` fill, extract and
stream the layout, and `make views` writes the LEF, the three Liberty models
(one session each), the netlist, SPEF and SDC. `make handoff` packs them with
the GDS and the pin order into `build/tsync/handoff/` with a manifest, and
`make views-commit` copies the LEF and Liberty into `views/`, which sign-off
compares with the rebuilt ones.

The ECO of release 1.1 has targets of its own, which build in `build/eco1/`
from R20's final database: `make eco1-source` (the patched copy),
`make eco1-synth`, `make eco1-patch`, `make eco1-repair`, `make eco1-gds`,
`make eco1-views`, `make eco1-frozen` (the frozen-table exceptions),
`make eco1-scan-sim`, `make eco1-internal-checks`, `make eco1-own-checks`
and `make eco1-signoff`.
`flow/eco1.tcl` computes the functional patch against R20 and proves it
with ABC before placing anything, so the ECO also needs `yosys-abc`.

The project's own checks for what the sign-off tool does not measure are
`make final-scan-sim` (shift, load, capture and unload through the four
chains of the final netlist, with its tree, hold and repair buffers),
`make release-xcheck` (four-state Icarus run from reset on the release's
own sources and lane count), `make clock-check` (insertion delay, skew,
port-register spread and clock-path slew in both modes at every corner),
`make hold-share`, `make topmetal2`, `make liberty-compare`,
`make abutment`, `make seam-drc` (the kit's main DRC rules across the seams
of a row of abutted copies, against one copy alone), `make antenna-strict`
(the kit's antenna deck with a driver or diode counted only from the metal
that joins it, failing above a ratio of 220) and `make ir-sources`
(the committed IR feed points against those of the grid database; it fails
on any difference, and `make ir-sources-write` or `make l2-ir-sources-write`
writes the file afresh). `make own-checks` runs them all, so `make signoff`
runs the scan simulation and the four-state run for every release.
`make scan-sim` and `make xcheck` run the same scripts on the placed
database and on the frozen RTL.
Icarus 13 cannot read three of the FFT files, so `make xcheck` runs Icarus on
the Yosys elaboration of the RTL. `make pin-order` writes
`views/pin_order.csv`. The macro is one hardened level, so flat timing across a
hierarchy does not apply. The project's own faults, each planted in a copy and
caught by the cheapest check that sees it, are listed under `[[fault]]` in
`signoff/tsync.toml` and run with `signoff run --only faults`.

Tools needed: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, ABC (`yosys-abc`), Python 3 with numpy and pytest, the IHP
SG13G2 PDK (`$PDK_ROOT`), the OpenROAD flow's IHP platform files
(`$FLOW_HOME`), and the `signoff` command, which is the project's sign-off.
The sign-off command runs the model tests among its faults, so before
`make signoff` on a new machine install the Python packages as `.ci/run`
does:

    python3 -m pip install pytest numpy

## Status

The two-lane derivative's closed and open items are listed in its own
section above. This section covers releases 1.0 and 1.1.

Closed for release 1.0: the full-size RTL and its freeze, the bit-exact
model, the testbench (nine runs, mutants 29 of 30 and 20 of 20, coverage of
90% or better, run in CI) and the internal-net checks, the constraints, the
frozen outline and pin order, the routed and filled macro of R35 (R20 with
one SRAM input diode) with its GDS and views, the strict antenna deck, setup and hold in both modes, slew, load and fanout, the clock
insertion delay, skew and port-register spread, the repair stage on the
routed macro, the scan simulation on the placement of R14 (which R20 uses),
the hand-off package (`make handoff`), the sign-off with the release bars,
and the seam DRC of two and four abutted copies of R20's GDS
(run record "Seam DRC of abutted copies, on R20's GDS"). No row of `signoff/pending` concerns release 1.0.
Release 1.0 keeps the three faults of DR35 to DR37 (Releases, section 1.3).

Closed for release 1.1: the change in the specification and in Ports and
Registers, its review (DR18 to DR21 of the design review), the patched model,
bench and cases (eleven runs, coverage 99.1% of lines, mutants 29 of 30 and
19 of 20, eight fault patches of the changed logic caught), CI on the patched
copy, the validity patch with its bench run (`+test=invalid`, failing on
the RTL without it at both lane counts), the functional patch proved equal
to the resynthesized RTL, and the layout of R36 through GDS with its views
(release 1.0's pins with antenna areas), signed off with the release bars,
with its own checks, the frozen check and the ECO's bounds, and the scan
simulation of its final netlist.

Open, and known weaknesses:

- The ECO moved 159 cells of release 1.0 aside, by a few um each, to make
  room for its new cells and the repair stage's buffers; the frozen table
  lists each.
- `repair_antennas` crashes on the ECO's databases, so the ECO places its
  own diodes beside the gates (`flow/eco1_antennas.tcl`).
- The ECO's stages repeat exactly at eight threads (run record "R22",
  section 7, and the fresh clone of section "Release 2.0"). Other thread
  counts were not tried.
- One mutant survives in the sign-off draw, the FFT clock gate's enable stuck
  at 1. No port-level test can see it, and the sign-off bench may not reach
  inside the design, so the internal-net checks of `make internal-checks`
  catch it (and a lost reset on the offset-write pulse) instead. In the
  patched copy's draw the lost reset on the offset-write pulse survives too.
  The internal-net checks of the copy (`make eco1-internal-checks`, part of
  `make eco1-own-checks`) catch both, and the sign-off's fault runs include
  them as `fft_gate_always_on` and `offset_pulse_no_reset`. The three
  mends of the validity patch have no fault patch among the sign-off's
  faults, whose list is locked; the bench run `+test=invalid` fails on the
  RTL without them.
- In release 1.0 the repair stage's buffers at slew and load misses do not
  all stand where the stage puts them: in R20 the 18 such buffers were
  legalized 25 to 673 um from their drivers. The ECO's repair stage makes
  room for its buffers instead (`flow/eco1_room.tcl`).
- `flow/sram_diodes.tcl` repeats the net-signature procedure of the repair
  and clock ECO scripts instead of sharing it, since a shared file would
  change the inputs of the derivative's stages.
- The strict antenna deck (`make antenna-strict`, an own check of every
  release) passes R35 and R36 with three nets into SRAM inputs at
  cumulative ratios of 200.1, 208.1 and 208.4, over the kit's limit of 200
  and under the bar of 220, without a diode. On R20, R22 and R33 it also
  marked the net into B_ADDR[7] of `u_fft/u_fft_bank1` at 270.8, which now
  has a diode at its pin (run records "Strict antenna check on R20's GDS"
  and "R35 and R36"). The diode list of release 1.x is fixed from R20's
  deck, and no diode stands at the other 1,969 SRAM inputs.
- The kit's density deck on the GDS of R20 and R22 (not run on R35 or
  R36): Activ 34.2% (minimum
  35%), Metal1 to Metal5 18% to 32% (minimum 35%), TopMetal1 5.9% and
  TopMetal2 0% (minimum 25%). The macro carries no metal or active fill;
  the chip's fill must cover its area (choshi-TSYNC Integration Notes,
  section 10.4).
- The sign-off DRC checks the SRAMs as black boxes, and the seam DRC checks
  their layouts.
- The locked limits plan 62,000 cells, twice the specification's size of about
  31,000 standard cells, so the size check does not hold the design to it.
