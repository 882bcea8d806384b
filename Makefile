# ------------------------------------------------------------------
# Makefile    implementation flow of the tsync macro
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include flow/settings.mk
include flow/handoff.mk
include flow/correlation.mk
include flow/eco1.mk
include flow/l2.mk

export BUILD_DIR ?= build/tsync
export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export TMPDIR    := /tmp

YOSYS    = yosys -c
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
OPENROAD_PYTHON = openroad -python -no_init -no_splash -exit

# ------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------

# A stage runs again only when the content of its inputs or the value
# of one of its settings has changed, whatever the file dates say. The
# stamp holds the hash of both.
COMMON_SETTINGS = DESIGN TECH_LEF CELL_LEF SRAM_LEFS SLOW_LIB FAST_LIB \
                  SRAM_SLOW_LIBS SRAM_FAST_LIBS RC_TCL DONT_USE_CELLS THREADS

settings_of = $(sort $(filter $(COMMON_SETTINGS) $(1),$(.VARIABLES)))

define stage
	@mkdir -p $(BUILD_DIR)
	@hash=$$( { $(foreach v,$(call settings_of,$(3)),printf '%s\n' '$(v)=$($(v))';) \
	            cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	stamp=$(BUILD_DIR)/$(1).stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && [ -f $(BUILD_DIR)/$(4) ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $$stamp; \
	    echo "$(1): running"; \
	    start=$$(date +%s); \
	    if ! $(5) > $(BUILD_DIR)/$(1).log 2>&1; then \
	        tail -n 40 $(BUILD_DIR)/$(1).log; \
	        echo "$(1): failed, see $(BUILD_DIR)/$(1).log"; \
	        exit 1; \
	    fi; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$hash > $$stamp; \
	fi
endef

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

.PHONY: synth floorplan pdn place check cts route eco final gds ci-flow clean

synth:
	$(call stage,1_synth,$(RTL_FILES) flow/synth.tcl,LANES SYNTH_%,1_synth.v,$(YOSYS) flow/synth.tcl)

floorplan: synth
	$(call stage,2_floorplan,$(BUILD_DIR)/1_synth.v flow/libraries.tcl flow/pins.tcl flow/floorplan.tcl $(FLOORPLAN_PIN_ORDER) $(SDC_FUNC),FLOORPLAN_%,2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,3_pdn,$(BUILD_DIR)/2_floorplan.odb flow/libraries.tcl flow/pdn.tcl,PDN_%,3_pdn.odb,$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,4_place,$(BUILD_DIR)/3_pdn.odb flow/libraries.tcl $(RC_TCL) flow/place.tcl flow/scan.tcl $(SDC_FUNC),PLACE_% FLOORPLAN_KEEPOUT_OTHER FLOORPLAN_PORT_%,4_place.odb,$(OPENROAD) flow/place.tcl)

# The floorplan and scan check always runs, and fails when it cannot.
check: place
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/4_place_check.log

cts: place
	$(call stage,5_cts,$(BUILD_DIR)/4_place.odb flow/libraries.tcl $(RC_TCL) flow/figures.tcl flow/trunk.tcl flow/layers.tcl flow/cts.tcl $(SDC_FUNC),CTS_% ROUTE_ADJUST_% FLOORPLAN_KEEPOUT_OTHER PLACE_PADDING,5_cts.odb,$(OPENROAD) flow/cts.tcl)

route: cts
	$(call stage,6_route,$(BUILD_DIR)/5_cts.odb flow/libraries.tcl $(RC_TCL) flow/figures.tcl flow/layers.tcl flow/route.tcl $(SDC_FUNC),ROUTE_% CTS_SLEW_MARGIN CTS_CAP_MARGIN CTS_HOLD_MARGIN,6_route.odb,$(OPENROAD) flow/route.tcl)

# After the repair, each SRAM input of SRAM_DIODE_PINS gets a diode at its
# pin (flow/sram_diodes.tcl), within SRAM_DIODE_REACH um: the rows keep
# FLOORPLAN_KEEPOUT_PIN (10 um) free of cells in front of the SRAM pins,
# so the nearest site lies just beyond it. The derivative sets the list
# empty, since its clock ECO places its own, and its stage then has the
# inputs, settings and command of the repair alone.
export SRAM_DIODE_PINS  ?= flow/antenna_pins.txt
export SRAM_DIODE_REACH ?= 15
DIODE_STEP_FILES    = $(if $(SRAM_DIODE_PINS),flow/sram_diodes.tcl $(SRAM_DIODE_PINS))
DIODE_STEP_SETTINGS = $(if $(SRAM_DIODE_PINS),SRAM_DIODE_%)
REPAIR_RUN = $(if $(SRAM_DIODE_PINS),{ $(OPENROAD) flow/eco.tcl && $(OPENROAD) flow/sram_diodes.tcl; },$(OPENROAD) flow/eco.tcl)

eco: route
	$(call stage,6_eco,$(BUILD_DIR)/6_route.odb flow/libraries.tcl $(RC_TCL) flow/figures.tcl flow/layers.tcl flow/eco.tcl $(DIODE_STEP_FILES) $(SDC_FUNC),ECO_% ROUTE_% PLACE_PADDING RCX_RULES FINAL_RC_SCALE $(DIODE_STEP_SETTINGS),6_eco.odb,$(REPAIR_RUN))

final: eco
	$(call stage,6_final,$(BUILD_DIR)/6_eco.odb flow/libraries.tcl flow/figures.tcl flow/finish.tcl $(SDC_FUNC),FILL_CELLS RCX_RULES FINAL_%,6_final.odb,$(OPENROAD) flow/finish.tcl)

gds: final
	$(call stage,6_final_gds,$(BUILD_DIR)/6_final.def flow/stream.py,GDS_%,6_final.gds,$(PYTHON_EXE) flow/stream.py)

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Written afresh from the final database on every call. Each timing
# model comes from a session with its corner alone.
VIEWS_DIR ?= $(BUILD_DIR)/views

.PHONY: views lef netlist spef sdc liberty
views: lef netlist spef sdc liberty

# The pins' antenna areas are added to the abstract and read back. A LEF
# that fails is removed, so that no abstract without them is handed off.
lef: final
	$(OPENROAD) flow/abstract.tcl > $(BUILD_DIR)/views_lef.log 2>&1 || { tail -n 20 $(BUILD_DIR)/views_lef.log; exit 1; }
	$(OPENROAD_PYTHON) flow/abstract_antenna.py $(BUILD_DIR)/6_final.odb $(MODEL_LEF) >> $(BUILD_DIR)/views_lef.log 2>&1 \
	    || { rm -f $(MODEL_LEF); tail -n 20 $(BUILD_DIR)/views_lef.log; exit 1; }
	@grep -E '^(PASS|FAIL) ' $(BUILD_DIR)/views_lef.log

netlist: final
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/6_final.v $(VIEWS_DIR)/$(DESIGN).v

spef: final
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/6_final.spef $(VIEWS_DIR)/$(DESIGN)_typ.spef
	$(foreach corner,slow fast,cp $(BUILD_DIR)/6_final_$(corner).spef $(VIEWS_DIR)/$(DESIGN)_$(corner).spef;)

sdc:
	@mkdir -p $(VIEWS_DIR)
	cp $(SDC_FUNC) $(SDC_SHIFT) $(VIEWS_DIR)/

liberty: final
	@mkdir -p $(VIEWS_DIR)
	$(foreach corner,slow typ fast,VIEW_CORNER=$(corner) $(OPENROAD) flow/views.tcl > $(BUILD_DIR)/views_$(corner).log 2>&1 \
	    || { tail -n 20 $(BUILD_DIR)/views_$(corner).log; exit 1; };)

ci-flow: check

# Prints the flow's environment, so that one stage script can be run by
# hand: eval "$$(make -s flow-env BUILD_DIR=...)"
.PHONY: flow-env
flow-env:
	@export -p

clean:
	rm -rf $(BUILD_DIR)

# ------------------------------------------------------------------
# Scan and reset checks
# ------------------------------------------------------------------

# scan-sim shifts, loads, captures and unloads the chains of a database,
# the placed one unless SCAN_DB names another. xcheck runs Icarus from
# reset on the Yosys elaboration of the RTL, because Icarus 13 rejects
# the whole-array assignments of the lane and aborts on the crossbar's
# and sequencer's indexed packed structs; XCHECK_FROM = rtl reads the
# RTL directly.
SCAN_DB      ?= $(BUILD_DIR)/4_place.odb
SCAN_SIM_DIR ?= build/scan_sim
XCHECK_DIR   ?= build/xcheck
export XCHECK_FROM ?= yosys

.PHONY: scan-sim xcheck
scan-sim: place
	tests/scan/scan_sim.sh $(SCAN_DB) $(SCAN_SIM_DIR)

xcheck:
	tests/xcheck/xcheck.sh $(XCHECK_DIR)

# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

# The bench runs again with checks on internal nets that no port shows:
# the FFT clock gate and the register file's write pulses in reset.
INTERNAL_DIR    ?= build/internal_checks
INTERNAL_DESIGN ?= design.json

.PHONY: internal-checks
internal-checks:
	tb/internal_checks.sh --design $(INTERNAL_DESIGN) $(INTERNAL_DIR)

# The project's test command: model tests, the sign-off tool's function
# checks (lock, design, bench, mutants, coverage), the internal-net
# checks, the flow through placement with the floorplan check, and the
# early sign-off run on the placed database; then the model tests, the
# function checks and the internal-net checks of the ECO's patched copy,
# and the function checks and internal-net checks of a fresh copy of the
# two-lane derivative. The mutants and coverage of the two copies run in
# their sign-off runs under make signoff, which keeps this near 20 minutes.
# Each step runs even after a failure, and the closing line counts them.
.PHONY: test
test:
	@passed=0; failed=0; \
	step() { echo "=== $$1"; shift; start=$$(date +%s); \
	    if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$*"; fi; \
	    echo "--- $$(( $$(date +%s) - start )) s"; }; \
	step model python3 -m pytest -q model; \
	step function signoff run signoff/tsync.toml --only lock,design,bench,mutants,coverage --out build/signoff_function; \
	step internal $(MAKE) --no-print-directory internal-checks; \
	step flow $(MAKE) --no-print-directory ci-flow; \
	step early signoff run signoff/tsync.toml --early $(BUILD_DIR)/4_place.odb; \
	step eco1-source $(MAKE) --no-print-directory eco1-source; \
	step eco1-model python3 -m pytest -q $(ECO1_SRC)/model; \
	step eco1-function signoff run signoff/tsync_eco1.toml --only lock,design,bench \
	    --out build/signoff_function_eco1; \
	step eco1-internal $(MAKE) --no-print-directory eco1-internal-checks; \
	step l2-source $(MAKE) --no-print-directory l2-source; \
	step l2-function signoff run signoff/tsync_l2.toml --only lock,design,bench \
	    --out build/signoff_function_l2; \
	step l2-internal $(MAKE) --no-print-directory l2-internal-checks; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Rebuilds every release from the RTL and signs each off with the
# release bars, then runs its own checks: release 1.0 and its ECO,
# release 1.1, in one sequence, and the two-lane derivative, release
# 2.0, beside it. Each part runs even when another fails, and the target
# fails when any does. Each sequence logs to SIGNOFF_LOGS, and the
# verdict lines are printed at the end. The command's reports are in
# build/signoff/NAME, the own checks' output in build/checks*.
SIGNOFF_DIR  ?= build/signoff/$(DESIGN)
SIGNOFF_ARGS ?=
SIGNOFF_LOGS ?= build/signoff_logs

.PHONY: signoff signoff-1x signoff-tsync
signoff:
	@mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory signoff-1x > $(SIGNOFF_LOGS)/release_1x.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory l2-signoff > $(SIGNOFF_LOGS)/release_2.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	for log in release_1x release_2; do \
	    echo "=== $(SIGNOFF_LOGS)/$$log.log"; \
	    grep -E '^SIGNOFF |^own checks:|^(PASS|FAIL) |failed, see' $(SIGNOFF_LOGS)/$$log.log || true; \
	done; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) min, $$(test $$status -eq 0 && echo passed || echo failed)"; \
	exit $$status

# Release 1.0, then release 1.1 on its database
signoff-1x:
	@status=0; \
	$(MAKE) --no-print-directory signoff-tsync || status=1; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	exit $$status

signoff-tsync: gds views
	@status=0; \
	signoff run signoff/$(DESIGN).toml --release --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------

# The pin order handed to chip integration, written from the floorplan
.PHONY: pin-order
pin-order: floorplan
	$(OPENROAD) flow/pin_order.tcl

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

# The targets that sign-off does not measure. Each check reads the
# databases and views named below and fails when one is missing.
CHECK_DIR     ?= build/checks
CHECK_THREADS ?= 4
CHECK_RUN      = THREADS=$(CHECK_THREADS) $(OPENROAD)
STA            = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

TREE_DB       ?= $(BUILD_DIR)/5_cts.odb
FINAL_DB      ?= $(BUILD_DIR)/6_final.odb
FINAL_GDS     ?= $(BUILD_DIR)/6_final.gds
FINAL_SPEF    ?= $(BUILD_DIR)/6_final.spef
VIEWS_DIR     ?= $(BUILD_DIR)/views
MODEL_LEF     ?= $(VIEWS_DIR)/$(DESIGN).lef
MODEL_slow    ?= $(VIEWS_DIR)/$(DESIGN)_slow.lib
MODEL_typical ?= $(VIEWS_DIR)/$(DESIGN)_typ.lib
MODEL_fast    ?= $(VIEWS_DIR)/$(DESIGN)_fast.lib
LAYER_MAP     ?= $(PLATFORM)/sg13g2.map

# The slow and fast corners read the final stage's scaled SPEF, the
# typical corner the nominal one.
SPEF_slow     ?= $(BUILD_DIR)/6_final_slow.spef
SPEF_typical  ?= $(FINAL_SPEF)
SPEF_fast     ?= $(BUILD_DIR)/6_final_fast.spef

# The clock check judges the final database once it exists, and the
# tree database until then.
CLOCK_DB      ?= $(if $(wildcard $(FINAL_DB)),$(FINAL_DB),$(TREE_DB))
HOLD_DB       ?= $(FINAL_DB)
IR_DB         ?= $(BUILD_DIR)/3_pdn.odb
IR_SOURCES    ?= flow/checks/ir_sources.toml
SDC_func       = $(SDC_FUNC)
SDC_shift      = $(SDC_SHIFT)

# Limits of the specification
export CLOCK_INSERTION_MAX   = 2.7
export CLOCK_SKEW_MAX        = 0.6
export CLOCK_PORT_SPREAD_MAX = 0.1
export HOLD_SHARE_MAX_PCT    = 8
export LIBERTY_TOLERANCE_NS  = 0.1
export OCV_DERATE            = 0.05

# Highest cumulative metal-to-gate ratio that may stand in the strict
# antenna check, against the kit's limit of 200
export ANTENNA_STRICT_TOLERANCE = 220

# Hold buffers by the names that repair_timing gives them, and every
# delay cell
export HOLD_BUFFER_NAMES   = hold[0-9]*
export HOLD_BUFFER_MASTERS = sg13g2_dlygate*

# Chip straps assumed for the IR feed points
export IR_STRAP_PITCH  = 100
export IR_STRAP_WIDTH  = 10
export IR_STRAP_OFFSET = 25

# $(call check_session,LOG,COMMAND) runs one tool session into its log
# and shows what the check printed, without the tools' INFO lines.
define check_session
{ $(2); } > $(CHECK_DIR)/$(1).log 2>&1 || status=1; \
grep -v '^\[INFO' $(CHECK_DIR)/$(1).log || true;
endef

.PHONY: clock-check hold-share topmetal2 liberty-compare abutment seam-drc antenna-strict density ir-sources own-checks

# Insertion delay, skew and port-branch spread in each mode and corner,
# and the slew at every pin of the clock networks where a mode's SDC
# limits it
clock-check:
	@mkdir -p $(CHECK_DIR); status=0; \
	$(foreach mode,func shift,$(foreach corner,slow typical fast,$(call check_session,clock_$(mode)_$(corner),CHECK_DB=$(CLOCK_DB) \
	    CHECK_MODE=$(mode) CHECK_SDC=$(SDC_$(mode)) CHECK_CORNER=$(corner) CHECK_SPEF=$(SPEF_$(corner)) $(CHECK_RUN) flow/checks/clock_check.tcl))) \
	$(foreach mode,func shift,$(call check_session,clock_slew_$(mode),CHECK_DB=$(CLOCK_DB) CHECK_MODE=$(mode) \
	    CHECK_SDC=$(SDC_$(mode)) CHECK_SPEF_slow=$(SPEF_slow) \
	    CHECK_SPEF_typical=$(SPEF_typical) CHECK_SPEF_fast=$(SPEF_fast) $(CHECK_RUN) flow/checks/clock_slew.tcl)) \
	exit $$status

hold-share:
	@mkdir -p $(CHECK_DIR); status=0; \
	$(call check_session,hold_share,CHECK_DB=$(HOLD_DB) $(CHECK_RUN) flow/checks/hold_share.tcl) \
	exit $$status

topmetal2:
	@mkdir -p $(CHECK_DIR); status=0; \
	$(call check_session,topmetal2_gds,$(PYTHON_EXE) flow/checks/topmetal2.py $(LAYER_MAP) $(FINAL_GDS)) \
	$(call check_session,topmetal2_db,CHECK_DB=$(FINAL_DB) $(CHECK_RUN) flow/checks/topmetal2.tcl) \
	exit $$status

liberty-compare:
	@mkdir -p $(CHECK_DIR)/liberty; status=0; \
	$(foreach corner,slow typical fast,\
	    $(call check_session,liberty_flat_$(corner),CHECK_DB=$(FINAL_DB) CHECK_CORNER=$(corner) CHECK_SPEF=$(SPEF_$(corner)) \
	        CHECK_ARCS=$(CHECK_DIR)/liberty/flat_$(corner).tsv CHECK_WRAPPER=$(CHECK_DIR)/liberty/wrapper.v \
	        $(CHECK_RUN) flow/checks/liberty_flat.tcl) \
	    $(call check_session,liberty_compare_$(corner),CHECK_CORNER=$(corner) CHECK_MODEL=$(MODEL_$(corner)) \
	        CHECK_ARCS=$(CHECK_DIR)/liberty/flat_$(corner).tsv CHECK_WRAPPER=$(CHECK_DIR)/liberty/wrapper.v \
	        THREADS=$(CHECK_THREADS) $(STA) flow/checks/liberty_compare.tcl)) \
	exit $$status

abutment:
	@mkdir -p $(CHECK_DIR)/abutment; status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	    $(call check_session,abutment_$(mode)_$(corner),CHECK_CORNER=$(corner) CHECK_MODE=$(mode) \
	        CHECK_SDC=$(SDC_$(mode)) CHECK_LEF=$(MODEL_LEF) CHECK_MODEL=$(MODEL_$(corner)) \
	        CHECK_PAIR=$(CHECK_DIR)/abutment/pair.v $(CHECK_RUN) flow/checks/abutment.tcl))) \
	exit $$status

# The kit's main DRC rules on every seam of a row of abutted copies,
# against the same windows of one copy alone. SEAM_HALF_WIDTH is the
# inner window on each side of a seam, in um.
SEAM_COPIES     ?= 2
SEAM_HALF_WIDTH ?= 25

seam-drc:
	@mkdir -p $(CHECK_DIR); status=0; \
	$(call check_session,seam_drc,$(PYTHON_EXE) flow/checks/seam_drc.py --gds $(FINAL_GDS) --top $(DESIGN) \
	    --lef $(MODEL_LEF) --copies $(SEAM_COPIES) --half-width $(SEAM_HALF_WIDTH) --threads $(CHECK_THREADS) \
	    --out $(CHECK_DIR)/seam_drc) \
	exit $$status

# The kit's antenna rules, with a diode counted on a layer only when it
# joins the net at or below that layer. The kit's own deck also counts a
# diode that only a higher metal reaches. The deck run stops after 90
# minutes.
antenna-strict:
	@mkdir -p $(CHECK_DIR); status=0; \
	$(call check_session,antenna_strict,$(PYTHON_EXE) flow/checks/antenna_strict.py --gds $(FINAL_GDS) --top $(DESIGN) \
	    --threads $(CHECK_THREADS) --out $(CHECK_DIR)/antenna_strict) \
	exit $$status

# The kit's density rules over the whole outline, by layer. The macro
# carries no fill, so the figures are for the chip's fill, and the target
# fails only when the deck cannot run or prints no table.
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc

density:
	@mkdir -p $(CHECK_DIR)/density
	@test -s $(FINAL_GDS) || { echo "density: cannot run, $(FINAL_GDS) is missing"; exit 1; }
	@klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $(FINAL_GDS)) -rd topcell=$(DESIGN) \
	    -rd report=$(abspath $(CHECK_DIR))/density/density.lyrdb -rd log=$(abspath $(CHECK_DIR))/density/density.log \
	    -rd threads=$(CHECK_THREADS) -rd run_mode=deep > $(CHECK_DIR)/density/density.out 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/density/density.out; exit 1; }
	@grep -o '[A-Za-z0-9]* *Density % = .*' $(CHECK_DIR)/density/density.out > $(CHECK_DIR)/density/table.txt || true
	@test $$(wc -l < $(CHECK_DIR)/density/table.txt) -ge 10 \
	    || { echo "density: no table in $(CHECK_DIR)/density/density.out"; exit 1; }
	@cat $(CHECK_DIR)/density/table.txt

# The committed feed points must equal those written afresh from the
# grid database, and the check prints any difference.
# ir-sources-write replaces the committed file.
ir-sources: IR_WRITTEN = $(CHECK_DIR)/$(notdir $(IR_SOURCES))
ir-sources:
	@mkdir -p $(CHECK_DIR); status=0; \
	$(call check_session,ir_sources,CHECK_DB=$(IR_DB) IR_SOURCES=$(IR_WRITTEN) $(CHECK_RUN) flow/checks/ir_sources.tcl) \
	test $$status -eq 0 || exit 1; \
	if diff $(IR_SOURCES) $(IR_WRITTEN) > $(CHECK_DIR)/ir_sources.diff 2>&1; then \
	    echo "PASS  $(IR_SOURCES) equals the feed points of $(IR_DB)"; \
	else \
	    cat $(CHECK_DIR)/ir_sources.diff; \
	    echo "FAIL  $(IR_SOURCES) differs from the feed points of $(IR_DB) (< committed, > written)"; \
	    exit 1; \
	fi

.PHONY: ir-sources-write
ir-sources-write: pdn
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(IR_DB) IR_SOURCES=$(IR_SOURCES) $(CHECK_RUN) flow/checks/ir_sources.tcl > $(CHECK_DIR)/ir_sources_write.log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/ir_sources_write.log; exit 1; }
	@grep -v '^\[INFO' $(CHECK_DIR)/ir_sources_write.log

# The scan simulation of the final database, with the tree, hold and
# repair buffers, and the four-state run of the release's own sources
.PHONY: final-scan-sim release-xcheck
final-scan-sim:
	@$(if $(SCAN_STITCH_REPORT),SCAN_STITCH_REPORT=$(SCAN_STITCH_REPORT)) tests/scan/scan_sim.sh $(FINAL_DB) $(CHECK_DIR)/scan_sim

release-xcheck:
	@tests/xcheck/xcheck.sh $(CHECK_DIR)/xcheck

# One line for each check. Its full output is kept in CHECK_DIR.
OWN_CHECKS ?= clock-check hold-share topmetal2 liberty-compare abutment seam-drc ir-sources \
              final-scan-sim release-xcheck antenna-strict

own-checks:
	@mkdir -p $(CHECK_DIR); failed=0; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(CHECK_DIR)/$$check.txt 2>&1; then \
	        printf '%-6s %-16s\n' PASS $$check; \
	    else \
	        failed=$$((failed + 1)); \
	        printf '%-6s %-16s %s\n' FAIL $$check "$$(grep -m1 -E '^FAIL|FAIL:|Error|cannot run' $(CHECK_DIR)/$$check.txt)"; \
	    fi; \
	done; \
	echo "own checks: $$failed failed, output in $(CHECK_DIR)"; \
	test $$failed -eq 0
