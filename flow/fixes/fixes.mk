# ==========================================================================
# fixes.mk : release 1.4, the top's reset and input space fixes
# ==========================================================================

# Release 1.4 is release 1.3 with the fixes of eco/fixes applied to the top's
# RTL. Only the top is laid out again, with the recovery's settings and on
# its outline and pins. The lane's RTL does not change, so the recovery's
# lane and technology set-up are linked into the build folder and serve as
# they are.
FIXES_MAKE    = $(MAKE) --no-print-directory BUILD=$(FIXES) VARIANT=recovery FITZROY_RTL="$(FIXES_RTL)" RELEASED_BUILD=$(BUILD)
FIXES_STAGES := synth-fitzroy place-fitzroy route-fitzroy final-fitzroy
FIXES_NETLISTS := LANE_NETLIST=$(FIXES)/lane/final/lane.v FITZROY_NETLIST=$(FIXES)/fitzroy/final/fitzroy.v

.PHONY: fixes-source $(addsuffix -fixes,$(FIXES_STAGES))

# --------------------------------------------------------------------------
# Design files and links
# --------------------------------------------------------------------------

fixes-source: $(FIXES)/design.json recovery-source
	mkdir -p $(FIXES)/fitzroy
	ln -sfn ../recovery/tech $(FIXES)/tech
	ln -sfn ../recovery/lane $(FIXES)/lane

# --------------------------------------------------------------------------
# Layout of the top
# --------------------------------------------------------------------------

$(addsuffix -fixes,$(FIXES_STAGES)): fixes-source final-lane-recovery
	$(MAKE) --no-print-directory $(BUILD)/fitzroy/floorplan/fitzroy.odb
	$(FIXES_MAKE) $(patsubst %-fixes,%,$@)

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# The bench, coverage and mutants on the patched copy, and the lock, design
# and early checks of the top on its netlist with the views of the
# recovery's routed lane, which ci-recovery-checks builds.
.PHONY: ci-bench-fixes ci-fixes-checks

ci-bench-fixes:
	$(MAKE) --no-print-directory fixes-source-copy
	signoff run signoff/fitzroy_fixes.toml --only lock,design,bench,coverage,mutants

ci-fixes-checks:
	$(MAKE) --no-print-directory fixes-source
	$(FIXES_MAKE) $(FIXES)/lane/views/lane_SS.lib $(FIXES)/fitzroy/synth/fitzroy.v
	signoff run signoff/fitzroy_fixes.toml --early $(FIXES)/fitzroy/synth/fitzroy.v

# --------------------------------------------------------------------------
# The project's own checks at release 1.4
# --------------------------------------------------------------------------

# The hold buffers against the recovery's goals, the top's floorplan and
# scan checks of the final database, scan shift through every chain of the
# final netlists, the four-state reset check of the patched RTL, flat
# timing, the top's stage margin and parasitic correlation, and the proof of
# the final netlist. The lane's own checks are the recovery's. Every one
# runs before the verdict.
FIXES_OWN_CHECKS := hold-buffers-fixes floorplan-fixes scan-shift-fixes xprop-fixes flat-timing-fixes \
                    margins-fixes correlation-fixes equivalence-fixes

.PHONY: own-checks-fixes $(FIXES_OWN_CHECKS)

hold-buffers-fixes:
	@mkdir -p $(FIXES)/hold_buffers
	@failed=; \
	$(call count_hold_buffers,lane,$(FIXES)/lane/final/lane.odb,$(FIXES)/hold_buffers/lane.rpt,$(RECOVERY_LANE_GOAL)) \
	    || failed="$$failed lane"; \
	$(call count_hold_buffers,fitzroy,$(FIXES)/fitzroy/final/fitzroy.odb,$(FIXES)/hold_buffers/fitzroy.rpt,$(RECOVERY_TOP_GOAL)) \
	    || failed="$$failed fitzroy"; \
	cat $(FIXES)/hold_buffers/lane.rpt $(FIXES)/hold_buffers/fitzroy.rpt 2>/dev/null; \
	python3 flow/checks/block_hold_buffers.py --lane $(FIXES)/hold_buffers/lane.rpt \
	    --top $(FIXES)/hold_buffers/fitzroy.rpt --lanes 4 --goal $(RECOVERY_BLOCK_GOAL) || failed="$$failed block"; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi

floorplan-fixes:
	rm -f $(FIXES)/fitzroy/final/checks.pass
	BUILD_DIR=$(FIXES) LEVEL=fitzroy STAGE=final $(call layout,flow/checks/check.tcl,$(FIXES)/fitzroy/final/check.log) || \
	    { cat $(FIXES)/fitzroy/final/checks.rpt; exit 1; }
	cp $(FIXES)/fitzroy/final/checks.rpt $(FIXES)/fitzroy/final/checks.pass
	cat $(FIXES)/fitzroy/final/checks.pass

scan-shift-fixes:
	$(FIXES_MAKE) scan-shift-fitzroy $(FIXES_NETLISTS)

xprop-fixes: fixes-source
	$(FIXES_MAKE) xprop

flat-timing-fixes:
	$(FIXES_MAKE) flat-timing

margins-fixes:
	$(FIXES_MAKE) margins-fitzroy

correlation-fixes:
	$(FIXES_MAKE) correlation-fitzroy

# An undecided proof fails the check.
equivalence-fixes:
	$(FIXES_MAKE) equivalence-fitzroy-final

own-checks-fixes:
	@failed=; \
	for check in $(FIXES_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-fixes: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks-fixes: PASS"

# --------------------------------------------------------------------------
# Sign-off and hand-off of release 1.4
# --------------------------------------------------------------------------

.PHONY: signoff-fixes handoff-1.4

# The lane is signed off as lane_recovery, by signoff-recovery.
signoff-fixes: final-fitzroy-fixes
	@failed=; \
	signoff run signoff/fitzroy_fixes.toml -j $(SIGNOFF_JOBS) || failed="$$failed fitzroy_fixes"; \
	$(MAKE) --no-print-directory own-checks-fixes || failed="$$failed own-checks-fixes"; \
	if [ -n "$$failed" ]; then echo "signoff-fixes: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-fixes: PASS"

# Release 1.4 drops into the chip's floorplan in place of release 1.3, whose
# abstract is release 1.0's, so the top's abstract must equal 1.0's.
handoff-1.4: fixes-source handoff-views
	$(FIXES_MAKE) handoff-grade
	cmp $(FIXES)/handoff/fitzroy/fitzroy.lef $(BUILD)/handoff/fitzroy/fitzroy.lef || \
	    { echo "$@: FAIL: the top's LEF differs from release 1.0's"; exit 1; }
	@echo "$@: the top's LEF equals release 1.0's"

# --------------------------------------------------------------------------
# Picture for the run record
# --------------------------------------------------------------------------

.PHONY: pictures-fixes
pictures-fixes:
	$(FIXES_MAKE) $(FIXES)/fitzroy/final/fitzroy.png
	mkdir -p runs/images
	convert $(FIXES)/fitzroy/final/fitzroy.png -resize 480x480 runs/images/fixes_fitzroy_final.png
