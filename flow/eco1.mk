# ------------------------------------------------------------------
# eco1.mk    source-mask ECO on the release 1.0 database
# ------------------------------------------------------------------

# Included ahead of the stages, so no rule here may become the default
# goal.

ECO1_SRC   ?= build/eco1/src
# release 1.1: the source masks, then the result validity on an empty
# histogram, STATUS.locked and the loss-count comparison
ECO1_PATCH  = eco/source_masks.patch eco/validity_and_lock.patch

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

# The frozen RTL, bench, model and cases are copied and patched, and the
# mask cases are generated in the copy. The copy's design description
# names the copy, so that sign-off runs the patched design from the
# project's root.
.PHONY: eco1-source
eco1-source:
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model tests design.json $(ECO1_SRC)/
	@for p in $(ECO1_PATCH); do patch -s -p1 -d $(ECO1_SRC) < $$p || exit 1; done
	@python3 $(ECO1_SRC)/tests/cases/generate.py --case masks > /dev/null
	@sed -i -e 's#"\(rtl\|tb\|model\|tests\)/#"$(ECO1_SRC)/\1/#g' \
	        -e 's#+cases=#+cases=$(ECO1_SRC)/#g' $(ECO1_SRC)/design.json
	@echo "eco1-source: $(ECO1_PATCH) applied to a copy in $(ECO1_SRC)"

# ------------------------------------------------------------------
# Internal-net checks of the patched copy
# ------------------------------------------------------------------

# The copy is made only when it is missing, so that a fault patched into
# it stays in place. The folder's name must not start with ECO1_, which
# would make it a setting of the patch stage.
INTERNAL_DIR_ECO1 ?= build/internal_checks_eco1

.PHONY: eco1-internal-checks
eco1-internal-checks:
	@test -f $(ECO1_SRC)/design.json || $(MAKE) --no-print-directory eco1-source
	@$(MAKE) --no-print-directory internal-checks INTERNAL_DESIGN=$(ECO1_SRC)/design.json \
	    INTERNAL_DIR=$(INTERNAL_DIR_ECO1)

# ------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------

# The release 1.0 synthesis script, on the patched RTL
ECO1_DIR ?= build/eco1

.PHONY: eco1-synth
eco1-synth: eco1-source
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))"

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

# The patch starts from the routed release 1.0 database and ends routed
# in 6_route.odb. The release 1.0 repair, finishing and stream stages then
# run on it unchanged in ECO1_DIR.
ECO1_BASE_DIR ?= build/tsync
export ECO1_START = $(ECO1_BASE_DIR)/6_final.odb

# New cells are legalized without padding, because with one site each
# side the rows held no room for them: on the first trial 394 of 737
# cells landed over ECO1_FAR um from their planned places. A cell still
# over ECO1_FAR um away gets a spot within ECO1_ROOM um, and the logic
# cells under it step aside by up to twice ECO1_ROOM um; each cell that
# a spot covers counts as ECO1_MOVE_COST um of distance.
export ECO1_PADDING   = 0
export ECO1_FAR       = 20
export ECO1_ROOM      = 30
export ECO1_MOVE_COST = 8

# The loads of a new cell weigh this many times its inputs in its plan.
# At 1 the plan is the least half-perimeter wire length. With the copied
# gates reading the repeated copies of their inputs near the logic they
# join, a trial at 4 placed 147 new cells over 20 um from their plans
# (43 at 1), moved 258 cells to make room (160) and did not route clean
# in the detailed router (2,281 markers after 15 passes).
export ECO1_LOAD_WEIGHT = 1

# Rounds of repair on the placement estimate, each legalized with room
export ECO1_PLACE_ROUNDS = 2

ECO1_STAGE_FILES = flow/libraries.tcl $(RC_TCL) flow/figures.tcl flow/layers.tcl $(SDC_FUNC)

.PHONY: eco1-base eco1-patch eco1-repair eco1-final eco1-gds eco1-views
eco1-patch eco1-repair eco1-final eco1-gds eco1-views eco1-frozen: BUILD_DIR = $(ECO1_DIR)

eco1-base:
	@$(MAKE) --no-print-directory gds BUILD_DIR=$(ECO1_BASE_DIR)

eco1-patch: eco1-base eco1-synth
	$(call stage,6_route,$(ECO1_START) $(ECO1_DIR)/1_synth.v $(ECO1_STAGE_FILES) flow/eco1_dump.tcl \
	    flow/eco1_cones.py flow/eco1.tcl flow/eco1_antennas.tcl flow/eco1_room.tcl,ECO1_% ECO_% ROUTE_% CTS_CLUSTER_SIZE,6_route.odb,$(OPENROAD) flow/eco1.tcl)

# The repair stage of release 1.0, with the ECO's antenna diodes. It
# legalizes with PLACE_PADDING, and its checks fail on the new cells
# placed without padding, so the ECO repairs without it. The patch left
# setup at -3.1 ns once extracted, so it gets four rounds.
eco1-repair: export PLACE_PADDING = $(ECO1_PADDING)
eco1-repair: export ECO_ROUNDS = 4
eco1-repair: eco1-patch
	$(call stage,6_eco,$(ECO1_DIR)/6_route.odb $(ECO1_STAGE_FILES) flow/eco.tcl flow/eco1_antennas.tcl flow/eco1_room.tcl flow/eco1_repair.tcl,ECO_% ECO1_FAR ECO1_ROOM ECO1_MOVE_COST ROUTE_% PLACE_PADDING RCX_RULES FINAL_RC_SCALE,6_eco.odb,$(OPENROAD) flow/eco1_repair.tcl)

eco1-final: eco1-repair
	$(call stage,6_final,$(ECO1_DIR)/6_eco.odb flow/libraries.tcl flow/figures.tcl flow/finish.tcl $(SDC_FUNC),FILL_CELLS RCX_RULES FINAL_%,6_final.odb,$(OPENROAD) flow/finish.tcl)

eco1-gds: eco1-final
	$(call stage,6_final_gds,$(ECO1_DIR)/6_final.def flow/stream.py,GDS_%,6_final.gds,$(PYTHON_EXE) flow/stream.py)

# The view targets of release 1.0, with its stages held as built
eco1-views: eco1-gds
	@$(MAKE) --no-print-directory -o final views BUILD_DIR=$(ECO1_DIR)

# ------------------------------------------------------------------
# Frozen-table exceptions
# ------------------------------------------------------------------

# The cells that the ECO adds, removes and moves, written afresh from the
# final database. The committed file is replaced only where it changed.
ECO1_FROZEN = signoff/tsync_eco1_frozen.toml

.PHONY: eco1-frozen
eco1-frozen: eco1-gds
	@for side in start:$(ECO1_START) final:$(ECO1_DIR)/6_final.odb; do \
	    ECO_CELLS_DB=$${side#*:} ECO_CELLS_OUT=$(ECO1_DIR)/cells_$${side%%:*}.txt \
	        $(OPENROAD) flow/eco1_cells.tcl > $(ECO1_DIR)/cells_$${side%%:*}.log 2>&1 \
	        || { tail -n 20 $(ECO1_DIR)/cells_$${side%%:*}.log; exit 1; }; \
	done
	@python3 flow/eco1_frozen.py $(ECO1_DIR)/cells_start.txt $(ECO1_DIR)/cells_final.txt > $(ECO1_DIR)/frozen.toml
	@if cmp -s $(ECO1_DIR)/frozen.toml $(ECO1_FROZEN); then \
	    echo "eco1-frozen: $(ECO1_FROZEN) is up to date"; \
	else \
	    cp $(ECO1_DIR)/frozen.toml $(ECO1_FROZEN); \
	    echo "eco1-frozen: $(ECO1_FROZEN) written afresh; commit it with its generator"; \
	fi

# ------------------------------------------------------------------
# Sign-off of the ECO
# ------------------------------------------------------------------

# The sign-off command with the release bars on the ECO's database, and
# the own checks on it. The power grid is release 1.0's, so the IR feed
# points come from its grid stage.
ECO1_SIGNOFF_DIR ?= build/signoff/tsync_eco1
ECO1_CHECK_DIR   ?= build/checks_eco1

.PHONY: eco1-signoff eco1-own-checks eco1-scan-sim eco1-views-commit
eco1-signoff: eco1-views eco1-frozen
	@status=0; \
	signoff run signoff/tsync_eco1.toml --release --out $(ECO1_SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	exit $$status

# The four-state run reads the patched copy. Its file list is taken when
# the recipe runs, after the copy is made.
eco1-own-checks:
	@test -f $(ECO1_SRC)/design.json || $(MAKE) --no-print-directory eco1-source
	@$(MAKE) --no-print-directory own-checks BUILD_DIR=$(ECO1_DIR) CHECK_DIR=$(ECO1_CHECK_DIR) \
	    RTL_FILES="$$(ls $(ECO1_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" \
	    IR_DB=$(ECO1_BASE_DIR)/3_pdn.odb OWN_CHECKS="$(OWN_CHECKS) eco1-internal-checks"

eco1-scan-sim:
	tests/scan/scan_sim.sh $(ECO1_DIR)/6_final.odb build/scan_sim_eco1

# The views of release 1.1 are committed beside those of release 1.0.
eco1-views-commit:
	@$(MAKE) --no-print-directory -o final views-commit BUILD_DIR=$(ECO1_DIR) COMMITTED_VIEWS=views/eco1
