# ------------------------------------------------------------------
# correlation.mk    parasitic correlation of the flow stages
# ------------------------------------------------------------------

# Estimates against extraction on one routed database, for the platform's
# wire values and for the own ones. Outputs go to CORRELATION_DIR.
CORRELATION_DB      ?= $(BUILD_DIR)/6_final.odb
CORRELATION_SPEF    ?= $(BUILD_DIR)/6_final_slow.spef
CORRELATION_RC      ?= $(PLATFORM_RC_TCL) $(RC_TCL)
CORRELATION_DIR     ?= build/correlation
CORRELATION_PATHS   ?= 50
CORRELATION_NETS    ?= 50
CORRELATION_THREADS ?= 4

.PHONY: correlation
correlation:
	@mkdir -p $(CORRELATION_DIR)
	@for file in $(CORRELATION_DB) $(CORRELATION_SPEF) $(CORRELATION_RC); do \
	    test -f $$file || { echo "correlation: $$file missing"; exit 1; }; \
	done
	CORRELATION_DB='$(CORRELATION_DB)' CORRELATION_SPEF='$(CORRELATION_SPEF)' \
	CORRELATION_RC='$(CORRELATION_RC)' CORRELATION_DIR='$(CORRELATION_DIR)' \
	CORRELATION_PATHS=$(CORRELATION_PATHS) CORRELATION_NETS=$(CORRELATION_NETS) \
	THREADS=$(CORRELATION_THREADS) \
	$(OPENROAD) flow/correlation.tcl > $(CORRELATION_DIR)/correlation.log 2>&1 \
	    || { tail -n 40 $(CORRELATION_DIR)/correlation.log; echo "correlation: failed, see $(CORRELATION_DIR)/correlation.log"; exit 1; }
	@cat $(CORRELATION_DIR)/summary.txt
