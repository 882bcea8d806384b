# ------------------------------------------------------------------
# l2.mk    two-lane derivative tsync_l2
# ------------------------------------------------------------------

# Included ahead of the stages, so no rule here may become the default
# goal. The derivative runs the release 1.0 stage scripts unchanged in
# its own build folder, with its own sources and settings; releases 1.0
# and 1.1 keep theirs.

L2_DIR   ?= build/tsync_l2
L2_SRC   ?= $(L2_DIR)/src
L2_PATCH  = l2/lanes.patch

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# The frozen RTL, bench, model and cases are copied, the release 1.1
# patch (source masks) and the derivative's patch (LANES = 2, each lane
# keeping its own pass-setting registers) are applied, and the cases of
# both releases are generated at two lanes. The copy's design description
# names the copy and defines TSYNC_LANES = 2 for the bench.
.PHONY: l2-source
l2-source:
	@rm -rf $(L2_SRC)
	@mkdir -p $(L2_SRC)
	@cp -r rtl tb model tests design.json $(L2_SRC)/
	@for p in $(ECO1_PATCH); do patch -s -p1 -d $(L2_SRC) < $$p || exit 1; done
	@patch -s -p1 -d $(L2_SRC) < $(L2_PATCH)
	@python3 $(L2_SRC)/tests/cases/generate.py --lanes 2 > /dev/null
	@python3 flow/l2_design.py $(L2_SRC)
	@echo "l2-source: $(ECO1_PATCH) and $(L2_PATCH) applied to a copy in $(L2_SRC)"

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# Outline of the derivative, fixed from its first scan-inserted netlist
# by the procedure of choshi-TSYNC Specification, section 15.3: 52%
# starting utilization, 3:2, long side east-west, with the closed strip
# east of the twiddle table counted as blocked.
L2_DIE_WIDTH  = 1832.64
L2_DIE_HEIGHT = 1224.72

# Both FFT rows get the channel that the middle row's crossing nets need
# in Metal2 and Metal4 tracks, so the clock trunk runs straight down
# both channels. The bands split the height that the rows leave so that
# both hold their logic at the same density, and the edge pins close up
# to five Metal3 tracks to fit the lower tag band (choshi-TSYNC
# Specification, section 15.4).
L2_CHANNEL    = 180
L2_LANE_BAND  = 431
L2_TAG_BAND   = 148
L2_PIN_TRACKS = 5
L2_PIN_ORDER ?= views/l2/pin_order.csv

# The tag band's clock is split into four segments along x, each with
# its own trunk and tap, so that no tree below a tap spans the whole
# width (choshi-TSYNC Specification, section 15.5).
L2_TAG_SEGMENTS = 4

# The copy's RTL is listed when the recipe runs, since the copy may not
# exist yet when make reads this file.
L2_VARS = LANES=2 RTL_FILES="$$(ls $(L2_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" \
          FLOORPLAN_DIE_WIDTH=$(L2_DIE_WIDTH) FLOORPLAN_DIE_HEIGHT=$(L2_DIE_HEIGHT) \
          FLOORPLAN_CHANNEL=$(L2_CHANNEL) FLOORPLAN_LANE_BAND=$(L2_LANE_BAND) FLOORPLAN_TAG_BAND=$(L2_TAG_BAND) \
          FLOORPLAN_PIN_TRACKS=$(L2_PIN_TRACKS) CTS_TAG_SEGMENTS=$(L2_TAG_SEGMENTS) \
          FLOORPLAN_PIN_ORDER=$(L2_PIN_ORDER) SCAN_SIM_DIR=build/scan_sim_l2 SRAM_DIODE_PINS=

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# Each release 1.0 stage target, run with the derivative's settings:
# make l2-synth, l2-floorplan, l2-place, l2-check, l2-cts, l2-route,
# l2-eco, l2-final, l2-gds, l2-views, l2-scan-sim.
L2_STAGES = synth floorplan pdn place check cts route eco final gds views scan-sim

.PHONY: $(addprefix l2-,$(L2_STAGES))
$(addprefix l2-,$(L2_STAGES)): l2-%:
	@test -d $(L2_SRC)/rtl || $(MAKE) --no-print-directory l2-source
	@$(MAKE) --no-print-directory $* BUILD_DIR=$(L2_DIR) $(L2_VARS)

# ------------------------------------------------------------------
# Clock-leaf and diode ECO on the routed database
# ------------------------------------------------------------------

# The leaf drivers over the clock-pin slew are resized on the repaired
# database in a folder of its own, the SRAM inputs of L2_ANTENNA_PINS
# get a diode at the pin, and the release 1.0 finishing, stream and view
# stages then run there on the result. A clock pin over 0.22 ns at slow
# is over about 140 ps at typical, against the 150 ps limit. The bar is
# 0.17 ns: in R34 one leaf of the east port branch (sg13g2_buf_4, six
# registers over 380 um, 0.180 ns at its far pin) held the port-branch
# spread at 0.105 ns against 0.1 ns. The SRAM clock pins are kept within 0.56 ns of the latest register at slow,
# which the skew limit of 0.6 ns allows once the 5% derate is added.
L2_CLOCK_DIR ?= build/tsync_l2_clock
export L2_CLOCK_START = $(L2_DIR)/6_eco.odb
export L2_CLOCK_SLEW  = 0.17
export L2_CLOCK_SRAM_LEAD = 0.56
export L2_ANTENNA_PINS = l2/antenna_pins.txt

.PHONY: l2-clock-eco l2-clock-gds l2-clock-views
l2-clock-eco l2-clock-gds l2-clock-views: BUILD_DIR = $(L2_CLOCK_DIR)

l2-clock-eco: l2-eco
	$(call stage,6_eco,$(L2_CLOCK_START) flow/libraries.tcl $(RC_TCL) flow/figures.tcl flow/layers.tcl \
	    flow/l2_clock_eco.tcl $(L2_ANTENNA_PINS) $(SDC_FUNC),L2_CLOCK_SLEW L2_CLOCK_SRAM_LEAD CTS_BUF_LIST ECO_ANTENNA_ROUNDS ROUTE_% RCX_RULES FINAL_RC_SCALE,6_eco.odb,$(OPENROAD) flow/l2_clock_eco.tcl)

l2-clock-gds: l2-clock-eco
	@$(MAKE) --no-print-directory -o eco gds BUILD_DIR=$(L2_CLOCK_DIR) $(L2_VARS)

l2-clock-views: l2-clock-gds
	@$(MAKE) --no-print-directory -o final views BUILD_DIR=$(L2_CLOCK_DIR) $(L2_VARS)

# ------------------------------------------------------------------
# Internal-net checks and own checks
# ------------------------------------------------------------------

# The internal-net checks of release 1.0 on the derivative's copy, whose
# design description sets the bench's lane count. The copy is made only
# when it is missing, so that a fault patched into it stays in place.
L2_INTERNAL_DIR ?= build/internal_checks_l2
L2_CHECK_DIR    ?= build/checks_l2

.PHONY: l2-internal-checks
l2-internal-checks:
	@test -f $(L2_SRC)/design.json || $(MAKE) --no-print-directory l2-source
	@$(MAKE) --no-print-directory internal-checks INTERNAL_DESIGN=$(L2_SRC)/design.json \
	    INTERNAL_DIR=$(L2_INTERNAL_DIR)

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The sign-off command with the release bars on the derivative's
# database in every mode and corner, then its own checks
L2_SIGNOFF_DIR  ?= build/signoff/tsync_l2
L2_SIGNOFF_ARGS ?=
L2_IR_SOURCES    = flow/checks/ir_sources_l2.toml
L2_OWN_CHECKS    = $(OWN_CHECKS) l2-internal-checks

.PHONY: l2-signoff l2-own-checks l2-views-commit
l2-signoff: l2-clock-views
	@status=0; \
	signoff run signoff/tsync_l2.toml --release --out $(L2_SIGNOFF_DIR) $(L2_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory l2-own-checks || status=1; \
	exit $$status

# The chains of the clock ECO's database are those that the placement
# stage stitched in L2_DIR, so its stitching report is compared.
l2-own-checks:
	@test -d $(L2_SRC)/rtl || $(MAKE) --no-print-directory l2-source
	@$(MAKE) --no-print-directory own-checks BUILD_DIR=$(L2_CLOCK_DIR) $(L2_VARS) CHECK_DIR=$(L2_CHECK_DIR) \
	    IR_DB=$(L2_DIR)/3_pdn.odb IR_SOURCES=$(L2_IR_SOURCES) SCAN_STITCH_REPORT=$(L2_DIR)/4_place_scan.rpt \
	    OWN_CHECKS="$(L2_OWN_CHECKS)"

# The derivative's feed points, written afresh from its grid database
.PHONY: l2-ir-sources-write
l2-ir-sources-write: l2-pdn
	@$(MAKE) --no-print-directory -o pdn ir-sources-write BUILD_DIR=$(L2_DIR) $(L2_VARS) CHECK_DIR=$(L2_CHECK_DIR) \
	    IR_SOURCES=$(L2_IR_SOURCES)

# The hand-off package of release 2.0, from the clock ECO's database
.PHONY: l2-handoff
l2-handoff: l2-clock-views
	@$(MAKE) --no-print-directory -o eco handoff BUILD_DIR=$(L2_CLOCK_DIR) $(L2_VARS)

.PHONY: l2-density
l2-density:
	@$(MAKE) --no-print-directory density BUILD_DIR=$(L2_CLOCK_DIR) $(L2_VARS) CHECK_DIR=$(L2_CHECK_DIR)

# The committed views of the derivative, compared by the sign-off
# command with those that the flow writes
l2-views-commit: l2-clock-views
	@mkdir -p views/l2
	cp $(L2_CLOCK_DIR)/views/tsync.lef $(L2_CLOCK_DIR)/views/tsync_slow.lib $(L2_CLOCK_DIR)/views/tsync_typ.lib \
	    $(L2_CLOCK_DIR)/views/tsync_fast.lib views/l2/

# The derivative's pin order, written from its floorplan
.PHONY: l2-pin-order
l2-pin-order:
	@PIN_ORDER=views/l2/pin_order.csv $(MAKE) --no-print-directory pin-order BUILD_DIR=$(L2_DIR) $(L2_VARS)

# Congestion picture of the placed derivative, from a global route with
# the placement stage's layer adjustments
L2_MAP = $(L2_DIR)/4_place_congestion

.PHONY: l2-congestion-map
l2-congestion-map:
	MAP_DB=$(L2_DIR)/4_place.odb MAP_CSV=$(L2_MAP).csv MAP_MACROS=$(L2_MAP)_macros.csv BUILD_DIR=$(L2_DIR) \
	    THREADS=$(THREADS) $(OPENROAD) flow/congestion_map.tcl > $(L2_MAP).log 2>&1 \
	    || { tail -n 20 $(L2_MAP).log; exit 1; }
	python3 flow/congestion_map.py $(L2_MAP).csv $(L2_MAP)_macros.csv $(L2_MAP).png --row u_fft_bank2
