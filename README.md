# choshi-TSYNC

choshi-TSYNC is the time-tag clock synchronizer of an entanglement-distribution
receiver, hardened as a macro on IHP SG13G2 at 8.70 ns (115 MHz). Every tag of
the 55-bit tag bus enters on the west edge and leaves on the east edge four
cycles later, with the remote link's offset added to the remote source's tags.
Local and remote tags are counted into circular histograms, a memory-based FFT
cross-correlates them, and a tracking loop keeps offset and drift locked. A
register ring on its own 25 MHz clock configures the macro. Four copies abut in
a row on the chip, one per remote link. The design has one butterfly lane
(`LANES = 1`), about 32,000 cells and seven SRAMs.

![Routed macro, one lane (run R10)](runs/final_routed.png)

## Targets and results

The specification's targets against what the runs measured. A run name points
to its record in `runs/`. Timing is at the slow corner (1.08 V, 125 C) with 5%
OCV and 0.26 ns of setup uncertainty unless a corner is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 2,048-point correlation, scaled to two lanes | 15,000 cycles | 12,138 (24,275 at one lane) | bench workload |
| 256-point window, scaled to two lanes | 2,000 cycles | 1,202 (2,403 at one lane) | bench workload |
| Binner drops at one matched tag every two cycles | 0 | 0 | bench workload |
| Starting utilization | 52% | 51.6% | R10 floorplan |
| Placed setup WNS, 5% OCV | no worse than -0.435 ns | +0.48 ns | R10 |
| Setup and hold after the clock tree, placement parasitics | met | +0.220 ns, hold +0.017 ns | R10 |
| Setup at slow, routed and extracted, func mode | met | -1.130 ns on 35 endpoints (TNS -9.732 ns) | R10, sign-off |
| Hold at fast, func and shift modes | met | -0.022 ns on 2 SRAM data pins | R10, sign-off |
| Clock insertion delay at slow | 2.7 ns | 2.711 ns, late arrival with the 5% OCV derate (misses by 11 ps) | R10, clock check |
| Clock skew | 0.6 ns | 0.564 ns (0.386 typical, 0.277 fast) | R10, clock check |
| Port registers within | 0.1 ns | 0.073 ns (0.050 typical, 0.039 fast) | R10, clock check |
| Hold buffers | under 8% of cell area | 1.75% | R10, hold-share |
| Global-route overflow, router markers, antenna nets | 0 | 23 (cleared by the detailed router), 0, 0 | R10 |
| Static IR drop per rail | 3% | 0.22% on VDD, 0.25% on VSS (37.1 mW) | R10, sign-off |
| Liberty models against extracted timing | 100 ps | worst 54 ps at slow, typical and fast | R10, liberty-compare |
| Two abutted copies at slow and fast, both modes | clean | clean, tag hop hold +0.143 ns at fast, setup +5.373 ns at slow | R10, abutment |

The figures of R10 rest on parasitics extracted with the platform's nominal
rules and scaled by 1.12 and 0.88 for the slow and fast corners.

## Sign-off

Sign-off is the installed `signoff` command, and only its SIGNOFF PASS counts.
`make signoff` rebuilds the macro from the RTL to the GDS and the hand-off
views, runs the command on the result in both modes (`func`, `shift`) at the
slow, typical and fast corners, and then runs the project's own checks. The
command's report is in `build/signoff/tsync/`, the own checks' output in
`build/checks/`.

The last run of `make signoff` on R10 ended with SIGNOFF OPEN: 28 of the
command's checks passed, among them DRC, LVS, antenna, routing, gate-level
simulation, equivalence, the comparison with the RTL, crossings, power, IR drop
and the record, and slack and electrical stayed open. Of the own checks the
clock check failed on the insertion delay. Every miss stands in
`signoff/pending` with its figure: rows keyed `tsync:CHECK:ITEM` for the
command's checks, and rows without a colon for the own checks. The command's
main figures are recorded in `runs/signoff.csv`, and its own lines are quoted
in `runs/r9_r11_ports_and_sign_off.rst`.

The design is not signed off.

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

## Building and testing

The test command is `make test`. It runs the model tests, the sign-off tool's
function checks (lock, design, bench, mutants, coverage), the bench again with
checks on internal nets (`make internal-checks`), the flow through placement
with the floorplan check, and the early sign-off run on the placed database.
`.ci/run` installs the Python packages and calls it.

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
incremental detailed route. `make final` and `make gds` fill, extract and
stream the layout, and `make views` writes the LEF, the three Liberty models
(one session each), the netlist, SPEF and SDC. `make handoff` packs them with
the GDS and the pin order into `build/tsync/handoff/` with a manifest, and
`make views-commit` copies the LEF and Liberty into `views/`, which sign-off
compares with the rebuilt ones.

The project's own checks for what the sign-off tool does not measure are
`make scan-sim` (shift, load, capture and unload through the four chains),
`make xcheck` (four-state Icarus run from reset), `make clock-check`
(insertion delay, skew, port-register spread and clock-path slew in both modes
at every corner), `make hold-share`, `make topmetal2`, `make liberty-compare`,
`make abutment` and `make ir-sources`, and `make own-checks` runs them all.
Icarus 13 cannot read three of the FFT files, so `make xcheck` runs Icarus on
the Yosys elaboration of the RTL. `make pin-order` writes
`views/pin_order.csv`. The macro is one hardened level, so flat timing across a
hierarchy does not apply. The project's own faults, each planted in a copy and
caught by the cheapest check that sees it, are listed under `[[fault]]` in
`signoff/tsync.toml` and run with `signoff run --only faults`.

Tools needed: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with numpy and pytest, the IHP SG13G2 PDK
(`$PDK_ROOT`), the OpenROAD flow's IHP platform files (`$FLOW_HOME`), and the
`signoff` command, which is the project's sign-off.

## Status

Closed: the full-size RTL and its freeze, the bit-exact model, the testbench
(nine runs, mutants 29 of 30 and 20 of 20, coverage of 90% or better, run in
CI), the constraints, the routed and filled macro with its GDS and views, the
scan simulation, and the pin order.

Open, with the figures of R10:

- Setup misses by 1.130 ns at slow on 35 endpoints, on nets between the
  register-file pocket and the peak search and on the binner's loader nets.
  These need repair on the extracted wires, and the repair rounds are parked
  because the detailed router stops on the routed database (DRT-1010).
- Hold misses by 0.022 ns at fast on two data pins of a binner SRAM.
- Slew and load limits are broken on a few nets, listed in
  `signoff/pending`, for the same reason, and three clock buffers of the FFT
  gate's tag-band branch drive 16 sinks against the fanout limit of 8.
- The clk_core insertion delay is 2.711 ns at slow against 2.7 ns.
- One mutant survives, the FFT clock gate's enable stuck at 1, which only
  adds clock edges to registers whose contents are not used while the engine
  is idle, so no port-level test can catch it. A lost reset on the register
  file's offset-write pulse survived in an earlier draw and was set aside in
  later ones.
