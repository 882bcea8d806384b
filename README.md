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

![Routed macro, one lane (run R8)](runs/final_routed.png)

## Targets and results

The specification's targets against what the runs measured. A run name points
to its record in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 2,048-point correlation, scaled to two lanes | 15,000 cycles | 12,138 (24,275 at one lane) | bench workload |
| 256-point window, scaled to two lanes | 2,000 cycles | 1,202 (2,403 at one lane) | bench workload |
| Binner drops at one matched tag every two cycles | 0 | 0 | bench workload |
| Starting utilization | 52% | 52.1% | R4 |
| Placed setup WNS at slow, 5% OCV | no worse than -0.435 ns | +0.54 ns (+0.49 ns with the current SDC) | R4, R7 |
| Setup after the clock tree at slow, placement parasitics | met | +0.515 ns (hold -0.014 ns) | R5 |
| Setup and hold at slow and fast, routed, func mode | met | setup -0.781 ns at slow (20 endpoints), hold +0.011 ns; shift mode not timed | R8 |
| Clock insertion delay at slow | 2.7 ns | 2.606 ns | R8 |
| Clock skew | 0.6 ns | 0.365 ns | R8 |
| Port registers on one branch | within 0.1 ns | 0.094 ns | R8 |
| Hold buffers | under 8% of cell area | 1.60% | R8 |
| Global-route overflow and router markers | 0 | 0 and 0; one antenna net left | R8 |
| Static IR drop per rail | 3% | not run yet | |
| Liberty models against extracted timing | 100 ps | not run yet | |
| Two abutted copies at slow and fast | clean | not run yet | |

R8's figures rest on parasitics extracted with the platform's nominal rules,
scaled for the slow and fast corners; the sign-off command has not run on it.

The design is not signed off. Sign-off is the installed `signoff` command, and
only its SIGNOFF PASS counts.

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
function checks (lock, design, bench, mutants, coverage), the flow through
placement with the floorplan check, and the early sign-off run on the placed
database. `.ci/run` installs the Python packages and calls it.

The flow stages are `make synth`, `make floorplan`, `make pdn`, `make place`,
`make check`, `make cts` and `make route`, each leaving a checkpoint in
`build/tsync/`. A stage is redone when the content of its inputs or its settings
change. `make final` and `make gds` fill, extract and stream the layout, and
`make views` writes the LEF, the three Liberty models (one session each), the
netlist, SPEF and SDC. The route stage stops before detailed routing while
global routing overflows or setup is far from met.

The project's own checks for what the sign-off tool does not measure are
`make scan-sim` (shift, load, capture and unload through the four chains),
`make xcheck` (four-state Icarus run from reset), `make clock-check`,
`make hold-share`, `make topmetal2`, `make liberty-compare`, `make abutment` and
`make ir-sources`, and `make own-checks` runs them all. Icarus 13 cannot read
three of the FFT files, so `make xcheck` runs Icarus on the Yosys elaboration
of the RTL. `make pin-order` writes `doc/pin_order.csv`. The macro is one
hardened level, so flat timing across a hierarchy does not apply.

Tools needed: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with numpy and pytest, the IHP SG13G2 PDK
(`$PDK_ROOT`), the OpenROAD flow's IHP platform files (`$FLOW_HOME`), and the
`signoff` command, which is the project's sign-off.

## Status

Closed: the full-size RTL, the bit-exact model, the testbench (nine runs,
mutants 29 of 30 and 20 of 20, coverage above 90%), the constraints, the flow
through placement, where setup is met at the slow corner, the clock tree with
its targets met before routing, the scan simulation, and the pin order.

Open: the routed macro (R8) misses setup by 0.781 ns at slow and keeps one
antenna net, and the whole sign-off run in both modes, DRC, LVS, IR drop, the
Liberty comparison and the abutment check have not run on it. The failing
paths call for an RTL change in the FFT crossbar, whose write-data registers
for all four banks hang on one loader register, so the RTL is not frozen yet. In the last mutant run one mutant survived, the
FFT clock gate's enable stuck at 1, which only adds clock edges to registers
whose contents are not used while the engine is idle, so no port-level test
can catch it. A lost reset on the register file's offset-write pulse
survived in an earlier draw and was set aside in the last; its only user is
cleared by the same reset, and a core-reset sweep over an offset commit does
not show it.
