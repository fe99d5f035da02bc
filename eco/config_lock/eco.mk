# ==========================================================================
# eco.mk : release 1.1, the job register lock as an ECO on the top
# ==========================================================================

# The ECO's folder is laid out as a build folder of its own, with the
# released lane and technology linked in, so that the views and hand-off
# scripts of the top run on it unchanged.
ECO        := $(BUILD)/config_lock
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := $(wildcard eco/config_lock/*.patch)
ECO_RTL     = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(FITZROY_RTL))

.PHONY: eco-source eco-synth eco-final eco-views eco-handoff

# --------------------------------------------------------------------------
# Patched copy of the RTL and the bench
# --------------------------------------------------------------------------

# The copy's design.json names the patched files by their path from the
# project's root, as the sign-off command reads them.
$(ECO)/source.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(FITZROY_RTL) $(wildcard tb/*.sv tb/*.f) design.json)

$(ECO)/design.json: $(ECO)/source.sha
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    moved = lambda path: sys.argv[2] + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
	    design["files"] = [moved(path) for path in design["files"]]; \
	    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_SOURCE)/design.json $(ECO_SOURCE) $@
	mkdir -p $(ECO)/fitzroy
	ln -sfn ../tech $(ECO)/tech
	ln -sfn ../lane $(ECO)/lane

eco-source: $(ECO)/design.json

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------

$(ECO)/fitzroy/synth/inputs.sha: $(ECO)/design.json $(TECH) FORCE
	$(call stamp,tools/synth.tcl constraints/fitzroy_func.sdc $(SIGNOFF_SDC) $(TECH) $(ECO_RTL))

$(ECO)/fitzroy/synth/fitzroy.v: $(ECO)/fitzroy/synth/inputs.sha
	rm -rf $(@D)/stages
	$(call synthesize,fitzroy,constraints/fitzroy_func.sdc,$(@D),$(ECO_RTL))

eco-synth: $(ECO)/fitzroy/synth/fitzroy.v
	@grep -h 'FLOW-040' $(ECO)/fitzroy/synth/synth.log

# --------------------------------------------------------------------------
# Changed cones
# --------------------------------------------------------------------------

# Both synthesized netlists are compared, and the gates of the changed
# cones are listed against the released final netlist.
ECO_LEFS = $(shell echo 'source $(TECH); puts [concat $$tech(cell_lefs) $$tech(macro_lefs)]' | tclsh 2>/dev/null) \
           $(BUILD)/lane/views/lane.lef
ECO_LIBS = $(shell echo 'source $(TECH); puts $$tech(cells,SS)' | tclsh 2>/dev/null)

$(ECO)/fitzroy/cones/inputs.sha: $(ECO)/fitzroy/synth/fitzroy.v $(BUILD)/fitzroy/final/fitzroy.odb $(LANE_VIEWS) FORCE
	$(call stamp,eco/config_lock/cones.py $(TECH) $(BUILD)/fitzroy/synth/fitzroy.v $(ECO)/fitzroy/synth/fitzroy.v \
	    $(BUILD)/fitzroy/final/fitzroy.v $(BUILD)/lane/views/lane.lef)

$(ECO)/fitzroy/cones/patch.tcl: $(ECO)/fitzroy/cones/inputs.sha
	python3 eco/config_lock/cones.py --old $(BUILD)/fitzroy/synth/fitzroy.v --new $(ECO)/fitzroy/synth/fitzroy.v \
	    --final $(BUILD)/fitzroy/final/fitzroy.v $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBS)) \
	    --prefix config_lock --report $(@D)/cones.rpt --tcl $@

# --------------------------------------------------------------------------
# Layout stage on the released final database
# --------------------------------------------------------------------------

$(ECO)/fitzroy/final/inputs.sha: $(ECO)/fitzroy/cones/patch.tcl $(BUILD)/fitzroy/final/fitzroy.odb $(LANE_VIEWS) FORCE
	$(call stamp,eco/config_lock/eco.tcl tools/eco_hooks.tcl tools/top_hooks.tcl $(LIB_TCL) flow/lib/eco.tcl $(TECH) \
	    constraints/fitzroy_func.sdc $(ECO)/fitzroy/cones/patch.tcl $(BUILD)/fitzroy/final/fitzroy.odb \
	    $(BUILD)/fitzroy/final/fitzroy.spef $(LANE_LIBS))

$(ECO)/fitzroy/final/fitzroy.odb: $(ECO)/fitzroy/final/inputs.sha
	BUILD_DIR=$(ECO) RELEASED_DIR=$(BUILD) $(call layout,eco/config_lock/eco.tcl,$(@D)/eco.log)

$(ECO)/fitzroy/final/fitzroy.gds: $(ECO)/fitzroy/final/fitzroy.odb $(BUILD)/lane/final/lane.gds
	$(call merge_top_gds,$(@D))

eco-final: $(ECO)/fitzroy/final/fitzroy.gds
	@cat $(ECO)/fitzroy/final/summary.rpt
	@head -20 $(ECO)/fitzroy/final/eco.rpt

# --------------------------------------------------------------------------
# Views and hand-off of release 1.1
# --------------------------------------------------------------------------

$(ECO)/fitzroy/views/inputs.sha: $(ECO)/fitzroy/final/fitzroy.odb $(LANE_VIEWS) FORCE
	$(call stamp,flow/fitzroy/views.tcl $(LIB_TCL) $(TECH) constraints/fitzroy_func.sdc $(SIGNOFF_SDC) \
	    $(ECO)/fitzroy/final/fitzroy.odb $(ECO)/fitzroy/final/fitzroy.spef $(BUILD)/lane/views/lane_SS.lib)

$(ECO)/fitzroy/views/fitzroy_SS.lib: $(ECO)/fitzroy/views/inputs.sha
	grep -v set_driving_cell constraints/fitzroy_func.sdc > $(@D)/fitzroy_views.sdc
	for corner in SS TT FF; do \
	    BUILD_DIR=$(ECO) CORNER=$$corner $(call layout,flow/fitzroy/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done

$(ECO)/fitzroy/handoff/inputs.sha: $(ECO)/fitzroy/final/fitzroy.odb $(LANE_LIBS) FORCE
	$(call stamp,$(WRITE_INPUTS) constraints/fitzroy_func.sdc constraints/fitzroy_shift.sdc \
	    $(ECO)/fitzroy/final/fitzroy.odb $(ECO)/fitzroy/final/fitzroy.spef $(LANE_LIBS))

$(ECO)/fitzroy/handoff/fitzroy_func.sdc: $(ECO)/fitzroy/handoff/inputs.sha
	for mode in func shift; do \
	    BUILD_DIR=$(ECO) LEVEL=fitzroy MODE=$$mode $(call layout,flow/handoff/write.tcl,$(@D)/write_$$mode.log) || exit 1; \
	done

eco-views: $(ECO)/fitzroy/final/fitzroy.gds $(ECO)/fitzroy/views/fitzroy_SS.lib \
           $(ECO)/fitzroy/handoff/fitzroy_func.sdc $(BUILD)/lane/final/lane.gds $(LANE_VIEWS) \
           $(BUILD)/lane/handoff/lane_func.sdc
	$(call collect_views,$(ECO))

eco-handoff: eco-views
	$(call read_back,$(ECO))

# --------------------------------------------------------------------------
# The project's own checks on the ECO'd top
# --------------------------------------------------------------------------

# Floorplan and scan checks on the final database, scan shift through every
# chain of the final netlist, the four-state reset check of the patched
# RTL, and flat timing with the released lane. Every one runs before the
# verdict.
ECO_OWN_CHECKS := eco-floorplan eco-scan-shift eco-xprop eco-flat-timing eco-equivalence

.PHONY: eco-own-checks $(ECO_OWN_CHECKS)

eco-floorplan: $(ECO)/fitzroy/final/fitzroy.odb $(LANE_VIEWS)
	rm -f $(ECO)/fitzroy/final/checks.pass
	BUILD_DIR=$(ECO) LEVEL=fitzroy STAGE=final $(call layout,flow/checks/check.tcl,$(ECO)/fitzroy/final/check.log) || \
	    { cat $(ECO)/fitzroy/final/checks.rpt; exit 1; }
	cat $(ECO)/fitzroy/final/checks.rpt > $(ECO)/fitzroy/final/checks.pass
	cat $(ECO)/fitzroy/final/checks.pass

eco-scan-shift: $(ECO)/fitzroy/final/fitzroy.odb
	$(MAKE) --no-print-directory scan-shift-fitzroy OWNSIM=$(ECO)/ownsim \
	    FITZROY_NETLIST=$(ECO)/fitzroy/final/fitzroy.v LANE_NETLIST=$(BUILD)/lane/final/lane.v

eco-xprop: $(ECO)/design.json
	$(MAKE) --no-print-directory xprop OWNSIM=$(ECO)/ownsim FITZROY_RTL="$(ECO_RTL)"

eco-flat-timing: $(ECO)/fitzroy/final/fitzroy.odb
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(ECO) \
	    FLAT_TOP_V=$(ECO)/fitzroy/final/fitzroy.v FLAT_TOP_SPEF=$(ECO)/fitzroy/final/fitzroy.spef

# The ECO's final netlist against the patched RTL, with the lanes as boxes.
# It covers the cones whose registers the sign-off command's rtl check
# leaves to random cycles.
.PHONY: eco-equivalence
eco-equivalence: $(ECO)/fitzroy/final/fitzroy.odb
	$(call equivalence_top,$(ECO)/fitzroy/final/fitzroy.v,$(ECO)/fitzroy/synth/stages,$(ECO_RTL),$$(realpath $(ECO))/fitzroy/equivalence_final)

eco-own-checks:
	@failed=; \
	for check in $(ECO_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco-own-checks: PASS"

# --------------------------------------------------------------------------
# Hand-off of every release
# --------------------------------------------------------------------------

.PHONY: handoff
handoff:
	@failed=; \
	$(MAKE) --no-print-directory handoff-1.0 || failed="$$failed handoff-1.0"; \
	$(MAKE) --no-print-directory eco-handoff || failed="$$failed eco-handoff"; \
	$(MAKE) --no-print-directory handoff-1.2 || failed="$$failed handoff-1.2"; \
	$(MAKE) --no-print-directory handoff-1.3 || failed="$$failed handoff-1.3"; \
	if [ -n "$$failed" ]; then echo "handoff: FAIL:$$failed"; exit 1; fi; \
	echo "handoff: PASS"

# --------------------------------------------------------------------------
# Picture for the run record
# --------------------------------------------------------------------------

$(ECO)/fitzroy/final/eco.png: $(ECO)/fitzroy/final/fitzroy.odb eco/config_lock/picture.tcl
	QT_QPA_PLATFORM=offscreen REPORT=$(@D)/eco.rpt DEF=$(@D)/fitzroy.def PNG=$@ BLOCK_LEFS=$(BUILD)/lane/views/lane.lef \
	    openroad -gui -exit -no_init eco/config_lock/picture.tcl > $(@D)/picture.log 2>&1

.PHONY: eco-picture
eco-picture: $(ECO)/fitzroy/final/eco.png
	mkdir -p runs/images
	convert $< -resize 600x600 runs/images/config_lock_eco.png
