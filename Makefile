# ------------------------------------------------------------------
# Makefile    implementation flow of the tsync macro
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include flow/settings.mk

export BUILD_DIR ?= build/tsync
export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export TMPDIR    := /tmp

YOSYS    = yosys -c
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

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

.PHONY: synth floorplan pdn place check ci-flow clean

synth:
	$(call stage,1_synth,$(RTL_FILES) flow/synth.tcl,LANES SYNTH_%,1_synth.v,$(YOSYS) flow/synth.tcl)

floorplan: synth
	$(call stage,2_floorplan,$(BUILD_DIR)/1_synth.v flow/libraries.tcl flow/floorplan.tcl $(SDC_FUNC),FLOORPLAN_%,2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,3_pdn,$(BUILD_DIR)/2_floorplan.odb flow/libraries.tcl flow/pdn.tcl,PDN_%,3_pdn.odb,$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,4_place,$(BUILD_DIR)/3_pdn.odb flow/libraries.tcl flow/place.tcl flow/scan.tcl $(SDC_FUNC),PLACE_%,4_place.odb,$(OPENROAD) flow/place.tcl)

# The floorplan and scan check always runs, and fails when it cannot.
check: place
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/4_place_check.log

ci-flow: check

clean:
	rm -rf $(BUILD_DIR)

# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

# The project's test command: model tests, the sign-off tool's function
# checks (lock, design, bench, mutants, coverage), the flow through
# placement with the floorplan check, and the early sign-off run on the
# placed database. Each step runs even after a failure, and the closing
# line counts them.
.PHONY: test
test:
	@passed=0; failed=0; \
	step() { echo "=== $$1"; shift; if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$*"; fi; }; \
	step model python3 -m pytest -q model; \
	step function signoff run signoff/tsync.toml --only lock,design,bench,mutants,coverage --out build/signoff_function; \
	step flow $(MAKE) --no-print-directory ci-flow; \
	step early signoff run signoff/tsync.toml --early $(BUILD_DIR)/4_place.odb; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
