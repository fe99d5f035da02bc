# ==========================================================================
# recovery.mk : hold-repair recovery of release 1.1 at 800 MHz
# ==========================================================================

# The recovery builds release 1.1's function at 800 MHz in a build folder of
# its own, with the 800 MHz constraints and technology set-up, the patched
# copy of the top's RTL, and the chains stitched again after the clock
# tree (flow/recovery/). Both levels take their outline and pins from the
# released floorplans.
RECOVERY_BUILD := $(BUILD)/recovery
RECOVERY_MAKE   = $(MAKE) --no-print-directory BUILD=$(RECOVERY_BUILD) VARIANT=recovery FITZROY_RTL="$(ECO_RTL)" RELEASED_BUILD=$(BUILD)
RECOVERY_STAGES := synth-lane place-lane route-lane final-lane synth-fitzroy place-fitzroy route-fitzroy final-fitzroy

# Goals of hold buffers: release 1.1's counts less the plan's estimate,
# or the estimate where lower (doc/plan.rst, section 11)
RECOVERY_LANE_GOAL     := 2759
RECOVERY_TOP_GOAL      := 6278
RECOVERY_BLOCK_GOAL    := 17314

.PHONY: recovery-source $(addsuffix -recovery,$(RECOVERY_STAGES))

# --------------------------------------------------------------------------
# Design files of the recovery
# --------------------------------------------------------------------------

recovery-source: eco-source
	mkdir -p $(RECOVERY_BUILD)
	python3 flow/lib/design.py --source designs/lane.json --copy $(ECO_SOURCE) \
	    --sdc constraints/lane_func.sdc --period clk_core=1.25 --out $(RECOVERY_BUILD)/lane.json
	python3 flow/lib/design.py --source $(ECO)/design.json --copy $(ECO_SOURCE) \
	    --sdc constraints/fitzroy_func.sdc --period clk_core=1.25 --period clk_cfg=2.5 \
	    --out $(RECOVERY_BUILD)/design.json

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

$(addsuffix -recovery,$(RECOVERY_STAGES)): recovery-source $(BUILD)/lane/floorplan/lane.odb
	$(if $(findstring fitzroy,$@),$(MAKE) --no-print-directory $(BUILD)/fitzroy/floorplan/fitzroy.odb)
	$(RECOVERY_MAKE) $(patsubst %-recovery,%,$@)

# --------------------------------------------------------------------------
# Estimate on release 1.1's tree
# --------------------------------------------------------------------------

# Release 1.1's post-tree databases without their hold buffers, repaired to
# the global-route margin with the chains as placed and as stitched again
# by clock leaf (doc/plan.rst, section 11).
.PHONY: recovery-estimate
recovery-estimate: $(BUILD)/lane/cts/lane.odb $(BUILD)/fitzroy/cts/fitzroy.odb
	mkdir -p $(RECOVERY_BUILD)/estimate
	for level in lane fitzroy; do \
	    for order in location clock_leaf; do \
	        LEVEL=$$level CHAIN_ORDER=$$order \
	            $(call layout,flow/recovery/estimate.tcl,$(RECOVERY_BUILD)/estimate/$${level}_$$order.log) || exit 1; \
	        cat $(RECOVERY_BUILD)/estimate/$${level}_$$order.rpt; \
	    done; \
	done

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# The recovery's lock and design checks, its lane through the clock tree and
# the new chains with the floorplan and scan checks on that database, the
# equivalence proof of the placed lane, and the early sign-off run of both
# levels: the lane on its post-tree DEF, the top on its netlist with the
# views of the recovery's routed lane.
.PHONY: ci-recovery ci-recovery-checks ci-early-recovery

ci-recovery: recovery-source $(BUILD)/lane/floorplan/lane.odb
	$(MAKE) --no-print-directory ci-recovery-checks

ci-recovery-checks:
	signoff run signoff/lane_recovery.toml --only lock,design
	signoff run signoff/fitzroy_recovery.toml --only lock,design
	$(RECOVERY_MAKE) ci-flow-cts
	$(RECOVERY_MAKE) equivalence-lane
	$(MAKE) --no-print-directory ci-early-recovery

ci-early-recovery:
	$(RECOVERY_MAKE) $(RECOVERY_BUILD)/lane/cts/lane.odb $(RECOVERY_BUILD)/lane/views/lane_SS.lib $(RECOVERY_BUILD)/fitzroy/synth/fitzroy.v
	signoff run signoff/lane_recovery.toml --early $(RECOVERY_BUILD)/lane/cts/lane.def
	signoff run signoff/fitzroy_recovery.toml --early $(RECOVERY_BUILD)/fitzroy/synth/fitzroy.v

# --------------------------------------------------------------------------
# Hold buffers
# --------------------------------------------------------------------------

# $(call count_hold_buffers,LEVEL,DATABASE,REPORT,GOAL)
count_hold_buffers = LEVEL=$(1) ODB=$(2) REPORT=$(3) GOAL=$(4) \
	$(call layout,flow/checks/hold_buffers.tcl,$(3:.rpt=.log))

.PHONY: hold-buffers-recovery

hold-buffers-recovery:
	@mkdir -p $(RECOVERY_BUILD)/hold_buffers
	@failed=; \
	$(call count_hold_buffers,lane,$(RECOVERY_BUILD)/lane/final/lane.odb,$(RECOVERY_BUILD)/hold_buffers/lane.rpt,$(RECOVERY_LANE_GOAL)) \
	    || failed="$$failed lane"; \
	$(call count_hold_buffers,fitzroy,$(RECOVERY_BUILD)/fitzroy/final/fitzroy.odb,$(RECOVERY_BUILD)/hold_buffers/fitzroy.rpt,$(RECOVERY_TOP_GOAL)) \
	    || failed="$$failed fitzroy"; \
	cat $(RECOVERY_BUILD)/hold_buffers/lane.rpt $(RECOVERY_BUILD)/hold_buffers/fitzroy.rpt 2>/dev/null; \
	python3 flow/checks/block_hold_buffers.py --lane $(RECOVERY_BUILD)/hold_buffers/lane.rpt \
	    --top $(RECOVERY_BUILD)/hold_buffers/fitzroy.rpt --lanes 4 --goal $(RECOVERY_BLOCK_GOAL) || failed="$$failed block"; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi

# --------------------------------------------------------------------------
# The project's own checks at the recovery
# --------------------------------------------------------------------------

# The hold-buffer counts, floorplan and scan checks of both final
# databases, scan shift through every chain of the final netlists, the
# four-state reset check, flat timing, the stage margins, the parasitic
# correlation and the proofs of both final netlists. Every one runs before
# the verdict.
RECOVERY_OWN_CHECKS := hold-buffers-recovery floorplan-recovery scan-shift-recovery xprop-recovery \
                       flat-timing-recovery margins-recovery correlation-recovery equivalence-recovery
RECOVERY_NETLISTS   := LANE_NETLIST=$(RECOVERY_BUILD)/lane/final/lane.v FITZROY_NETLIST=$(RECOVERY_BUILD)/fitzroy/final/fitzroy.v

.PHONY: own-checks-recovery $(filter-out hold-buffers-recovery,$(RECOVERY_OWN_CHECKS))

floorplan-recovery:
	@failed=; \
	for level in lane fitzroy; do \
	    rm -f $(RECOVERY_BUILD)/$$level/final/checks.pass; \
	    if BUILD_DIR=$(RECOVERY_BUILD) LEVEL=$$level STAGE=final \
	        $(call layout,flow/checks/check.tcl,$(RECOVERY_BUILD)/$$level/final/check.log); then \
	        cp $(RECOVERY_BUILD)/$$level/final/checks.rpt $(RECOVERY_BUILD)/$$level/final/checks.pass; \
	    else \
	        failed="$$failed $$level"; \
	    fi; \
	    cat $(RECOVERY_BUILD)/$$level/final/checks.rpt; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi

# $(call recovery_levels,TARGET) runs the recovery's make on TARGET-lane and
# TARGET-fitzroy, the second also when the first fails.
recovery_levels = failed=; \
	for level in lane fitzroy; do $(RECOVERY_MAKE) $(1)-$$level $(2) || failed="$$failed $(1)-$$level"; done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi

scan-shift-recovery:
	@$(call recovery_levels,scan-shift,$(RECOVERY_NETLISTS))

xprop-recovery: recovery-source
	$(RECOVERY_MAKE) xprop

flat-timing-recovery:
	$(RECOVERY_MAKE) flat-timing

margins-recovery:
	@$(call recovery_levels,margins)

correlation-recovery:
	@$(call recovery_levels,correlation)

# An undecided proof fails the check.
equivalence-recovery:
	@failed=; \
	$(RECOVERY_MAKE) equivalence-lane-final || failed="$$failed lane"; \
	$(RECOVERY_MAKE) equivalence-fitzroy-final || failed="$$failed fitzroy"; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi

own-checks-recovery:
	@failed=; \
	for check in $(RECOVERY_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-recovery: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks-recovery: PASS"

# --------------------------------------------------------------------------
# Sign-off and hand-off of the recovery
# --------------------------------------------------------------------------

.PHONY: signoff-recovery handoff-1.3

signoff-recovery: final-lane-recovery final-fitzroy-recovery
	@failed=; \
	signoff run signoff/lane_recovery.toml -j $(SIGNOFF_JOBS) || failed="$$failed lane_recovery"; \
	signoff run signoff/fitzroy_recovery.toml -j $(SIGNOFF_JOBS) || failed="$$failed fitzroy_recovery"; \
	$(MAKE) --no-print-directory own-checks-recovery || failed="$$failed own-checks-recovery"; \
	if [ -n "$$failed" ]; then echo "signoff-recovery: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-recovery: PASS"

# The recovery drops into the chip's floorplan in place of release 1.1,
# whose abstract is release 1.0's, so the top's abstract must equal 1.0's.
handoff-1.3: recovery-source handoff-views
	$(RECOVERY_MAKE) handoff-grade
	cmp $(RECOVERY_BUILD)/handoff/fitzroy/fitzroy.lef $(BUILD)/handoff/fitzroy/fitzroy.lef || \
	    { echo "$@: FAIL: the top's LEF differs from release 1.0's"; exit 1; }
	@echo "$@: the top's LEF equals release 1.0's"

# --------------------------------------------------------------------------
# Pictures for the run record
# --------------------------------------------------------------------------

.PHONY: pictures-recovery
pictures-recovery:
	$(RECOVERY_MAKE) $(RECOVERY_BUILD)/lane/final/lane.png $(RECOVERY_BUILD)/fitzroy/final/fitzroy.png
	mkdir -p runs/images
	convert $(RECOVERY_BUILD)/fitzroy/final/fitzroy.png -resize 480x480 runs/images/recovery_fitzroy_final.png
	convert $(RECOVERY_BUILD)/lane/final/lane.png -resize 600x600 runs/images/recovery_lane_final.png
