# ==========================================================================
# grade.mk : the 900 MHz grade of release 1.1
# ==========================================================================

# The grade builds release 1.1's function at 1.111 ns in a build folder of
# its own. A make of its own runs there, with the grade's constraints,
# technology variant and settings, and with the patched copy of the top's
# RTL of release 1.1 (eco/source.mk). The lane's RTL is not patched. Both
# levels take their pins from release 1.0's floorplans.
GRADE_BUILD := $(BUILD)/grade_900
GRADE_MAKE   = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) GRADE=900 FITZROY_RTL="$(ECO_RTL)" RELEASED_BUILD=$(BUILD)
GRADE_STAGES := synth-lane place-lane route-lane final-lane synth-fitzroy place-fitzroy route-fitzroy final-fitzroy

.PHONY: grade-source $(addsuffix -900,$(GRADE_STAGES))

# --------------------------------------------------------------------------
# Design files of the grade
# --------------------------------------------------------------------------

# Both read the patched copy of release 1.1, as the bench of the lane runs
# inside the top, and carry the grade's clock periods.
grade-source: eco-source
	mkdir -p $(GRADE_BUILD)
	python3 flow/lib/design.py --source designs/lane.json --copy $(ECO_SOURCE) \
	    --sdc constraints/lane_900_func.sdc --period clk_core=1.111 --out $(GRADE_BUILD)/lane.json
	python3 flow/lib/design.py --source $(ECO)/design.json --copy $(ECO_SOURCE) \
	    --sdc constraints/fitzroy_900_func.sdc --period clk_core=1.111 --period clk_cfg=2.222 \
	    --out $(GRADE_BUILD)/design.json

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

$(addsuffix -900,$(GRADE_STAGES)): grade-source $(BUILD)/lane/floorplan/lane.odb
	$(if $(findstring fitzroy,$@),$(MAKE) --no-print-directory $(BUILD)/fitzroy/floorplan/fitzroy.odb)
	$(GRADE_MAKE) $(patsubst %-900,%,$@)

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# The grade's lock and design checks, its lane through global placement
# with the floorplan and scan checks, the equivalence proof of that placed
# lane, and the early sign-off run of both levels: the lane on its placed
# DEF, the top on its netlist with the views of the grade's routed lane.
.PHONY: ci-900 ci-900-checks ci-early-900

# The grade's lane takes its pins from the released lane's floorplan, which
# is made first.
ci-900: grade-source $(BUILD)/lane/floorplan/lane.odb
	$(MAKE) --no-print-directory ci-900-checks

ci-900-checks:
	signoff run signoff/lane_900.toml --only lock,design
	signoff run signoff/fitzroy_900.toml --only lock,design
	$(GRADE_MAKE) ci-flow
	$(GRADE_MAKE) equivalence-lane
	$(MAKE) --no-print-directory ci-early-900

ci-early-900:
	$(GRADE_MAKE) $(GRADE_BUILD)/lane/place/lane.odb $(GRADE_BUILD)/lane/views/lane_SS.lib $(GRADE_BUILD)/fitzroy/synth/fitzroy.v
	signoff run signoff/lane_900.toml --early $(GRADE_BUILD)/lane/place/lane.def
	signoff run signoff/fitzroy_900.toml --early $(GRADE_BUILD)/fitzroy/synth/fitzroy.v

# --------------------------------------------------------------------------
# The project's own checks at the grade
# --------------------------------------------------------------------------

# Floorplan and scan checks of both final databases (the SLVT share
# included), scan shift through every chain of the final netlists, the
# four-state reset check, flat timing at 1.111 ns, the stage margins, the
# parasitic correlation and the proofs of both final netlists. Every one
# runs before the verdict.
GRADE_OWN_CHECKS := floorplan-900 scan-shift-900 xprop-900 flat-timing-900 margins-900 correlation-900 \
                    equivalence-900
GRADE_NETLISTS   := LANE_NETLIST=$(GRADE_BUILD)/lane/final/lane.v FITZROY_NETLIST=$(GRADE_BUILD)/fitzroy/final/fitzroy.v

.PHONY: own-checks-900 $(GRADE_OWN_CHECKS)

floorplan-900:
	@failed=; \
	for level in lane fitzroy; do \
	    rm -f $(GRADE_BUILD)/$$level/final/checks.pass; \
	    if BUILD_DIR=$(GRADE_BUILD) LEVEL=$$level STAGE=final \
	        $(call layout,flow/checks/check.tcl,$(GRADE_BUILD)/$$level/final/check.log); then \
	        cp $(GRADE_BUILD)/$$level/final/checks.rpt $(GRADE_BUILD)/$$level/final/checks.pass; \
	    else \
	        failed="$$failed $$level"; \
	    fi; \
	    cat $(GRADE_BUILD)/$$level/final/checks.rpt; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi

# $(call both_levels,TARGET) runs the grade's make on TARGET-lane and
# TARGET-fitzroy, the second also when the first fails.
both_levels = failed=; \
	for level in lane fitzroy; do $(GRADE_MAKE) $(1)-$$level $(2) || failed="$$failed $(1)-$$level"; done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi

scan-shift-900:
	@$(call both_levels,scan-shift,$(GRADE_NETLISTS))

xprop-900: grade-source
	$(GRADE_MAKE) xprop

flat-timing-900:
	$(GRADE_MAKE) flat-timing

margins-900:
	@$(call both_levels,margins)

correlation-900:
	@$(call both_levels,correlation)

# The grade's final lane and top against their RTL. They cover the cones
# that the sign-off command's rtl check leaves to random cycles.
equivalence-900:
	@failed=; \
	$(GRADE_MAKE) equivalence-lane-final || failed="$$failed lane"; \
	$(GRADE_MAKE) equivalence-fitzroy-final || failed="$$failed fitzroy"; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi

own-checks-900:
	@failed=; \
	for check in $(GRADE_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-900: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks-900: PASS"

# --------------------------------------------------------------------------
# Sign-off and hand-off of the grade
# --------------------------------------------------------------------------

.PHONY: signoff-900 handoff-1.2

signoff-900: final-lane-900 final-fitzroy-900
	@failed=; \
	signoff run signoff/lane_900.toml -j $(SIGNOFF_JOBS) || failed="$$failed lane_900"; \
	signoff run signoff/fitzroy_900.toml -j $(SIGNOFF_JOBS) || failed="$$failed fitzroy_900"; \
	$(MAKE) --no-print-directory own-checks-900 || failed="$$failed own-checks-900"; \
	if [ -n "$$failed" ]; then echo "signoff-900: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-900: PASS"

# The grade drops into the chip's floorplan in place of release 1.1, whose
# abstract is release 1.0's, so the top's abstract must equal 1.0's.
handoff-1.2: grade-source handoff-views
	$(GRADE_MAKE) handoff-grade
	cmp $(GRADE_BUILD)/handoff/fitzroy/fitzroy.lef $(BUILD)/handoff/fitzroy/fitzroy.lef || \
	    { echo "$@: FAIL: the top's LEF differs from release 1.0's"; exit 1; }
	@echo "$@: the top's LEF equals release 1.0's"

# --------------------------------------------------------------------------
# Pictures for the run record
# --------------------------------------------------------------------------

.PHONY: pictures-900
pictures-900:
	$(GRADE_MAKE) $(GRADE_BUILD)/lane/final/lane.png $(GRADE_BUILD)/fitzroy/final/fitzroy.png
	mkdir -p runs/images
	convert $(GRADE_BUILD)/fitzroy/final/fitzroy.png -resize 480x480 runs/images/grade_900_fitzroy_final.png
	convert $(GRADE_BUILD)/lane/final/lane.png -resize 600x600 runs/images/grade_900_lane_final.png

# --------------------------------------------------------------------------
# Wire values fitted to the grade's own layouts
# --------------------------------------------------------------------------

# The fit stays in the grade's build folder and is compared with the
# released values, which the grade's technology variant reads as long as
# they hold (runs/g1_grade_900.rst).
.PHONY: fit-rc-900
fit-rc-900:
	$(GRADE_MAKE) fit-rc
	diff flow/tech/layer_rc.tcl $(GRADE_BUILD)/rcfit/layer_rc.tcl || true
