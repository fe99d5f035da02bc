# ==========================================================================
# checks.mk : flat timing, parasitic correlation and stage margins
# ==========================================================================

# Each session of the layout tool is cut after CHECK_TIMEOUT seconds, and a
# cut session fails its check.
CHECK_TIMEOUT ?= 1800

.PHONY: flat-timing correlation-lane correlation-fitzroy margins-lane margins-fitzroy own-checks fit-rc

# --------------------------------------------------------------------------
# Flat timing of the whole block
# --------------------------------------------------------------------------

FLAT_TOP_V     ?= $(BUILD)/fitzroy/final/fitzroy.v
FLAT_LANE_V    ?= $(BUILD)/lane/final/lane.v
FLAT_TOP_SPEF  ?= $(BUILD)/fitzroy/final/fitzroy.spef
FLAT_LANE_SPEF ?= $(BUILD)/lane/final/lane.spef
FLAT_RUNS      := func_SS func_FF shift_SS shift_FF
FLAT_BUILD     ?= $(BUILD)

# Every mode and corner runs in a session of its own, and all four run
# before the verdict, so that each leaves its report. The reports go to
# FLAT_BUILD/flat.
flat-timing: $(BUILD)/fitzroy/final/fitzroy.odb $(BUILD)/lane/final/lane.odb $(TECH) \
             $(FLAT_TOP_V) $(FLAT_LANE_V) $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF) \
             $(FITZROY_SDC) constraints/fitzroy_shift.sdc flow/checks/flat_timing.tcl
	@rm -rf $(FLAT_BUILD)/flat && mkdir -p $(FLAT_BUILD)/flat
	@failed=; \
	for run in $(FLAT_RUNS); do \
	    BUILD_DIR=$(FLAT_BUILD) MODE=$${run%_*} CORNER=$${run#*_} FLAT_TOP_V=$(FLAT_TOP_V) FLAT_LANE_V=$(FLAT_LANE_V) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
	        timeout $(CHECK_TIMEOUT) $(call layout,flow/checks/flat_timing.tcl,$(FLAT_BUILD)/flat/$$run.log); \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ -f $(FLAT_BUILD)/flat/$$run.pass ]; then \
	        echo "$$run: $$(cat $(FLAT_BUILD)/flat/$$run.pass)"; \
	    elif [ $$status -eq 124 ]; then \
	        echo "$$run: FAIL: no verdict after $(CHECK_TIMEOUT) s"; \
	        failed="$$failed $$run"; \
	    else \
	        echo "$$run: FAIL (exit $$status): $$(tail -1 $(FLAT_BUILD)/flat/$$run.log)"; \
	        failed="$$failed $$run"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing: FAIL:$$failed, see $(FLAT_BUILD)/flat/"; exit 1; fi; \
	echo "flat-timing: PASS"

# --------------------------------------------------------------------------
# Parasitic correlation at each level
# --------------------------------------------------------------------------

CORRELATION_LENGTH ?= 20
CORRELATION_MEAN   ?= 5
CORRELATION_SPREAD ?= 15
CORRELATION_SHARE  ?= 95
CORRELATION_NETS   ?= 100

# $(call correlate,LEVEL)
define correlate
	@mkdir -p $(BUILD)/correlation
	@rm -f $(BUILD)/correlation/$(1)_global.tsv $(BUILD)/correlation/$(1)_extracted.tsv $(BUILD)/correlation/$(1).rpt
	@for parasitics in global extracted; do \
	    LEVEL=$(1) PARASITICS=$$parasitics timeout $(CHECK_TIMEOUT) \
	        $(call layout,flow/checks/correlation.tcl,$(BUILD)/correlation/$(1)_$$parasitics.log) || \
	        { echo "correlation-$(1): FAIL: no $$parasitics delays, see $(BUILD)/correlation/$(1)_$$parasitics.log"; exit 1; }; \
	done
	@python3 flow/checks/correlation.py --level $(1) \
	    --estimate $(BUILD)/correlation/$(1)_global.tsv --extracted $(BUILD)/correlation/$(1)_extracted.tsv \
	    --report $(BUILD)/correlation/$(1).rpt --min-length $(CORRELATION_LENGTH) --mean-limit $(CORRELATION_MEAN) \
	    --spread $(CORRELATION_SPREAD) --share $(CORRELATION_SHARE) --min-nets $(CORRELATION_NETS) || \
	    { echo "correlation-$(1): FAIL, see $(BUILD)/correlation/$(1).rpt"; exit 1; }
endef

# Global routing is saved in grt/ by the route step.
correlation-lane: $(BUILD)/lane/route/lane.odb $(BUILD)/lane/final/lane.odb $(TECH) \
                  $(BUILD)/lane/grt/lane.odb $(BUILD)/lane/final/lane.spef \
                  $(LANE_SDC) flow/checks/correlation.tcl flow/checks/correlation.py
	$(call correlate,lane)

correlation-fitzroy: $(BUILD)/fitzroy/route/fitzroy.odb $(BUILD)/fitzroy/final/fitzroy.odb $(TECH) $(LANE_VIEWS) \
                     $(BUILD)/fitzroy/grt/fitzroy.odb $(BUILD)/fitzroy/final/fitzroy.spef \
                     $(FITZROY_SDC) flow/checks/correlation.tcl flow/checks/correlation.py
	$(call correlate,fitzroy)

# --------------------------------------------------------------------------
# Per-layer R and C fitted to extraction
# --------------------------------------------------------------------------

# Run by hand after a layout change, and its output committed. It reads the
# global routes and extraction of both levels as they stand and never starts
# the layout. Since the technology set-up reads the output, a new fit redoes
# every stage. A grade's fit stays in its build folder, for comparison with
# the released values.
FIT_RC_LEVELS := lane fitzroy
FIT_RC_OUTPUT ?= $(if $(GRADE),$(BUILD)/rcfit/layer_rc.tcl,flow/tech/layer_rc.tcl)

fit-rc: $(BUILD)/tech/tech.tcl
	@mkdir -p $(BUILD)/rcfit
	@for level in $(FIT_RC_LEVELS); do \
	    LEVEL=$$level timeout $(CHECK_TIMEOUT) $(call layout,flow/tech/fit_rc.tcl,$(BUILD)/rcfit/$$level.log) || \
	        { echo "fit-rc: FAIL: no probes of $$level, see $(BUILD)/rcfit/$$level.log"; exit 1; }; \
	done
	@python3 flow/tech/fit_rc.py --build $(BUILD) --levels $(FIT_RC_LEVELS) \
	    --platform $(FLOW_HOME)/platforms/asap7/setRC.tcl --previous flow/tech/layer_rc.tcl \
	    --output $(FIT_RC_OUTPUT) --min-length $(CORRELATION_LENGTH) --report $(BUILD)/rcfit/fit.rpt || \
	    { echo "fit-rc: FAIL"; exit 1; }

# --------------------------------------------------------------------------
# Setup margin after the clock tree
# --------------------------------------------------------------------------

MARGIN_TOLERANCE ?= 30

# $(call margins,LEVEL)
define margins
	@mkdir -p $(BUILD)/margins
	@rm -f $(BUILD)/margins/$(1).rpt
	@python3 flow/checks/margins.py --level $(1) --tolerance $(MARGIN_TOLERANCE) \
	    --cts $(BUILD)/$(1)/cts/summary.rpt --routed $(BUILD)/$(1)/final/summary.rpt \
	    --report $(BUILD)/margins/$(1).rpt || { echo "margins-$(1): FAIL"; exit 1; }
endef

margins-lane: $(BUILD)/lane/cts/lane.odb $(BUILD)/lane/final/lane.odb \
              $(BUILD)/lane/cts/summary.rpt $(BUILD)/lane/final/summary.rpt flow/checks/margins.py
	$(call margins,lane)

margins-fitzroy: $(BUILD)/fitzroy/cts/fitzroy.odb $(BUILD)/fitzroy/final/fitzroy.odb \
                 $(BUILD)/fitzroy/cts/summary.rpt $(BUILD)/fitzroy/final/summary.rpt flow/checks/margins.py
	$(call margins,fitzroy)

# --------------------------------------------------------------------------
# All of them
# --------------------------------------------------------------------------

# The checks run one after another, within the thread count of one
# session, and every one runs even when an earlier one fails.
own-checks:
	@failed=; \
	for check in flat-timing correlation-lane correlation-fitzroy margins-lane margins-fitzroy; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"
