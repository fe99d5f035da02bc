# ==========================================================================
# Makefile : synthesis, layout and checks of Fitzroy-JTX
# ==========================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD            ?= build
export BUILD_DIR := $(BUILD)

include tools/tools.mk
include model/model.mk

.DEFAULT_GOAL := place-fitzroy

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

WRAPPERS    := $(wildcard rtl/mem_*.sv) rtl/clock_gate.sv rtl/reset_sync.sv
LANE_RTL    ?= $(wildcard rtl/lane*.sv) $(WRAPPERS)
FITZROY_RTL ?= $(wildcard rtl/*.sv)

# A clock grade other than 800 MHz builds in a folder of its own, with its
# own function-mode constraints and flow settings (flow/grade_900/).
GRADE        ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
GRADE_TCL    := $(if $(GRADE),flow/grade_$(GRADE)/lane.tcl flow/grade_$(GRADE)/fitzroy.tcl)
LANE_SDC     := constraints/lane$(GRADE_SUFFIX)_func.sdc
FITZROY_SDC  := constraints/fitzroy$(GRADE_SUFFIX)_func.sdc

# A build variant of release 1.1 at 800 MHz, such as the hold-repair
# recovery, builds in a folder of its own with the 800 MHz constraints and
# its own flow settings (flow/recovery/).
VARIANT     ?=
VARIANT_TCL := $(if $(VARIANT),flow/$(VARIANT)/lane.tcl flow/$(VARIANT)/fitzroy.tcl)

# A grade or variant takes its pins from the floorplans of the released
# build in RELEASED_BUILD.
RELEASED_BUILD ?=
released_pins   = $(if $(RELEASED_BUILD),$(RELEASED_BUILD)/$(1)/floorplan/$(1).def)

SIGNOFF_SDC := /opt/signoff/sdc.tcl
LIB_TCL     := flow/lib/setup.tcl flow/lib/scan.tcl flow/lib/report.tcl $(GRADE_TCL) $(VARIANT_TCL)
TECH        := $(BUILD)/tech/tech.tcl
LANE_VIEWS  := $(BUILD)/lane/views/lane_SS.lib
LANE_LIBS   := $(BUILD)/lane/views/lane_SS.lib $(BUILD)/lane/views/lane_FF.lib

include flow/checks/checks.mk
include flow/handoff/handoff.mk
include eco/source.mk
include flow/grade_900/grade.mk
include flow/recovery/recovery.mk
include flow/fixes/fixes.mk

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stage waits on a stamp that holds the hash of its inputs and of the
# tools' versions, and on nothing else. The stamp's own rule brings the
# earlier stages up to date first, and the stamp is rewritten only when the
# hash changes, so a stage is redone when its inputs' content changes, not
# their dates. Paths in the build folder are written without its name, so
# a copied build folder stays up to date.
define stamp
	@mkdir -p $(@D)
	@{ $(TOOL_VERSIONS); sha256sum $(1) | sed 's|  $(BUILD)/|  BUILD/|'; } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# --------------------------------------------------------------------------
# Technology set-up
# --------------------------------------------------------------------------

$(BUILD)/tech/inputs.sha: FORCE
	$(call stamp,flow/tech/tech.tcl flow/tech/layer_rc.tcl $(FLOW_HOME)/platforms/asap7/config.mk)

$(TECH): $(BUILD)/tech/inputs.sha
	tclsh flow/tech/tech.tcl $@ "$(GRADE)" "$(VARIANT)"

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

$(BUILD)/%/synth/inputs.sha: $(TECH) FORCE
	$(call stamp,tools/synth.tcl $(if $(filter lane,$*),$(LANE_SDC),$(FITZROY_SDC)) $(SIGNOFF_SDC) $(TECH) $(if $(filter lane,$*),$(LANE_RTL),$(FITZROY_RTL)))

$(BUILD)/lane/synth/lane.v: $(BUILD)/lane/synth/inputs.sha
	rm -rf $(@D)/stages
	$(call synthesize,lane,$(LANE_SDC),$(@D),$(LANE_RTL))

$(BUILD)/fitzroy/synth/fitzroy.v: $(BUILD)/fitzroy/synth/inputs.sha
	rm -rf $(@D)/stages
	$(call synthesize,fitzroy,$(FITZROY_SDC),$(@D),$(FITZROY_RTL))

# --------------------------------------------------------------------------
# Lane layout
# --------------------------------------------------------------------------

$(BUILD)/lane/floorplan/inputs.sha: $(BUILD)/lane/synth/lane.v FORCE
	$(call stamp,flow/lane/floorplan.tcl $(LIB_TCL) $(TECH) $(LANE_SDC) $(BUILD)/lane/synth/lane.v $(call released_pins,lane))

$(BUILD)/lane/floorplan/lane.odb: $(BUILD)/lane/floorplan/inputs.sha
	RELEASED_BUILD=$(RELEASED_BUILD) $(call layout,flow/lane/floorplan.tcl,$(@D)/floorplan.log)

$(BUILD)/lane/pdn/inputs.sha: $(BUILD)/lane/floorplan/lane.odb FORCE
	$(call stamp,flow/lane/pdn.tcl $(LIB_TCL) $(TECH) $(LANE_SDC) $(BUILD)/lane/floorplan/lane.odb)

$(BUILD)/lane/pdn/lane.odb: $(BUILD)/lane/pdn/inputs.sha
	$(call layout,flow/lane/pdn.tcl,$(@D)/pdn.log)

$(BUILD)/lane/place/inputs.sha: $(BUILD)/lane/pdn/lane.odb FORCE
	$(call stamp,flow/lane/place.tcl $(LIB_TCL) $(TECH) $(LANE_SDC) $(BUILD)/lane/pdn/lane.odb)

$(BUILD)/lane/place/lane.odb: $(BUILD)/lane/place/inputs.sha
	$(call layout,flow/lane/place.tcl,$(@D)/place.log)

$(BUILD)/lane/cts/inputs.sha: $(BUILD)/lane/place/lane.odb FORCE
	$(call stamp,flow/lane/cts.tcl tools/layout_hooks.tcl $(LIB_TCL) $(TECH) $(LANE_SDC) $(SIGNOFF_SDC) $(BUILD)/lane/place/lane.odb)

$(BUILD)/lane/cts/lane.odb: $(BUILD)/lane/cts/inputs.sha
	$(call layout,flow/lane/cts.tcl,$(@D)/cts.log)

# Global and detailed routing run as one step, which stops at global
# routing unless that is clean. Its database is kept in grt/.
$(BUILD)/lane/route/inputs.sha: $(BUILD)/lane/cts/lane.odb FORCE
	$(call stamp,flow/lane/route.tcl $(LIB_TCL) $(TECH) $(LANE_SDC) $(SIGNOFF_SDC) $(BUILD)/lane/cts/lane.odb)

$(BUILD)/lane/route/lane.odb: $(BUILD)/lane/route/inputs.sha
	$(call layout,flow/lane/route.tcl,$(@D)/route.log)

# The ECO repairs what extraction of the routed database still shows and
# routes its changes. Its database is the one that is filled.
$(BUILD)/lane/eco/inputs.sha: $(BUILD)/lane/route/lane.odb FORCE
	$(call stamp,flow/lane/eco.tcl tools/eco_hooks.tcl $(LIB_TCL) flow/lib/eco.tcl $(TECH) $(LANE_SDC) $(BUILD)/lane/route/lane.odb $(BUILD)/lane/route/lane.spef)

$(BUILD)/lane/eco/lane.odb: $(BUILD)/lane/eco/inputs.sha
	$(call layout,flow/lane/eco.tcl,$(@D)/eco.log)

$(BUILD)/lane/final/inputs.sha: $(BUILD)/lane/eco/lane.odb FORCE
	$(call stamp,flow/lane/finish.tcl $(LIB_TCL) $(TECH) $(LANE_SDC) $(SIGNOFF_SDC) $(BUILD)/lane/eco/lane.odb)

$(BUILD)/lane/final/lane.odb: $(BUILD)/lane/final/inputs.sha
	$(call layout,flow/lane/finish.tcl,$(@D)/finish.log)

# The GDS is the final DEF with the cells' layouts merged in. The macros
# have no layout and stay empty. The technology file's LEF paths count from
# the DEF's real folder, so the merge reads the DEF there.
$(BUILD)/lane/final/lane.gds: $(BUILD)/lane/final/lane.odb
	folder=$$(realpath $(@D)) && \
	lefs=$$(echo 'source $(TECH); puts [concat $$tech(tech_lef) $$tech(cell_lefs) $$tech(macro_lefs)]' | tclsh) && \
	layouts=$$(echo 'source $(TECH); puts $$tech(cell_gds)' | tclsh) && \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $$folder/lane.lyt --lef-files $$lefs --reference-dir $$folder && \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=lane -rd in_def=$$folder/lane.def -rd in_files="$$layouts" \
	    -rd seal_file= -rd layer_map= -rd tech_file=$$folder/lane.lyt -rd out_file=$$folder/lane.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $$folder/gds.log 2>&1 || { tail $$folder/gds.log; exit 1; }

# The timing views come from the routed lane and leave out the driving
# cell, which would else count into every arc of the model.
$(BUILD)/lane/views/inputs.sha: $(BUILD)/lane/final/lane.odb FORCE
	$(call stamp,flow/lane/views.tcl $(LIB_TCL) $(TECH) $(LANE_SDC) $(SIGNOFF_SDC) $(BUILD)/lane/final/lane.odb $(BUILD)/lane/final/lane.spef)

$(BUILD)/lane/views/lane_SS.lib: $(BUILD)/lane/views/inputs.sha
	grep -v set_driving_cell $(LANE_SDC) > $(@D)/lane_views.sdc
	for corner in SS TT FF; do \
	    CORNER=$$corner $(call layout,flow/lane/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done

# --------------------------------------------------------------------------
# Top layout
# --------------------------------------------------------------------------

$(BUILD)/fitzroy/floorplan/inputs.sha: $(BUILD)/fitzroy/synth/fitzroy.v $(LANE_VIEWS) FORCE
	$(call stamp,flow/fitzroy/floorplan.tcl $(LIB_TCL) $(TECH) $(FITZROY_SDC) $(BUILD)/fitzroy/synth/fitzroy.v $(LANE_VIEWS) $(BUILD)/lane/views/lane.lef $(call released_pins,fitzroy))

$(BUILD)/fitzroy/floorplan/fitzroy.odb: $(BUILD)/fitzroy/floorplan/inputs.sha
	RELEASED_BUILD=$(RELEASED_BUILD) $(call layout,flow/fitzroy/floorplan.tcl,$(@D)/floorplan.log)

$(BUILD)/fitzroy/pdn/inputs.sha: $(BUILD)/fitzroy/floorplan/fitzroy.odb $(LANE_VIEWS) FORCE
	$(call stamp,flow/fitzroy/pdn.tcl $(LIB_TCL) $(TECH) $(FITZROY_SDC) $(BUILD)/fitzroy/floorplan/fitzroy.odb $(LANE_VIEWS) $(BUILD)/lane/views/lane.lef)

# The sign-off run reads the bumps' feed points from the committed list,
# which must equal the one that the grid gives.
$(BUILD)/fitzroy/pdn/fitzroy.odb: $(BUILD)/fitzroy/pdn/inputs.sha
	$(call layout,flow/fitzroy/pdn.tcl,$(@D)/pdn.log)
	@cmp -s $(@D)/fitzroy.bumps.toml signoff/fitzroy.bumps.toml || \
	    { echo "$@: FAIL: signoff/fitzroy.bumps.toml differs from $(@D)/fitzroy.bumps.toml"; rm -f $@; exit 1; }

# The top's stages read the lane's timing view and abstract, so each one
# is redone when they change, even where its own database is not.
$(BUILD)/fitzroy/place/inputs.sha: $(BUILD)/fitzroy/pdn/fitzroy.odb $(LANE_VIEWS) FORCE
	$(call stamp,flow/fitzroy/place.tcl $(LIB_TCL) $(TECH) $(FITZROY_SDC) $(BUILD)/fitzroy/pdn/fitzroy.odb $(LANE_VIEWS) $(BUILD)/lane/views/lane.lef)

$(BUILD)/fitzroy/place/fitzroy.odb: $(BUILD)/fitzroy/place/inputs.sha
	$(call layout,flow/fitzroy/place.tcl,$(@D)/place.log)

$(BUILD)/fitzroy/cts/inputs.sha: $(BUILD)/fitzroy/place/fitzroy.odb $(LANE_VIEWS) FORCE
	$(call stamp,flow/fitzroy/cts.tcl tools/layout_hooks.tcl tools/top_hooks.tcl $(LIB_TCL) $(TECH) $(FITZROY_SDC) $(SIGNOFF_SDC) $(BUILD)/fitzroy/place/fitzroy.odb $(LANE_LIBS))

$(BUILD)/fitzroy/cts/fitzroy.odb: $(BUILD)/fitzroy/cts/inputs.sha
	$(call layout,flow/fitzroy/cts.tcl,$(@D)/cts.log)

# As at the lane, global and detailed routing are one step that stops at
# global routing unless that is clean, with its database in grt/.
$(BUILD)/fitzroy/route/inputs.sha: $(BUILD)/fitzroy/cts/fitzroy.odb FORCE
	$(call stamp,flow/fitzroy/route.tcl tools/top_hooks.tcl $(LIB_TCL) $(TECH) $(FITZROY_SDC) $(SIGNOFF_SDC) $(BUILD)/fitzroy/cts/fitzroy.odb $(LANE_LIBS))

$(BUILD)/fitzroy/route/fitzroy.odb: $(BUILD)/fitzroy/route/inputs.sha
	$(call layout,flow/fitzroy/route.tcl,$(@D)/route.log)

# The ECO repairs what extraction of the routed database still shows and
# routes its changes. Its database is the one that is filled.
$(BUILD)/fitzroy/eco/inputs.sha: $(BUILD)/fitzroy/route/fitzroy.odb FORCE
	$(call stamp,flow/fitzroy/eco.tcl tools/eco_hooks.tcl tools/top_hooks.tcl $(LIB_TCL) flow/lib/eco.tcl $(TECH) $(FITZROY_SDC) $(BUILD)/fitzroy/route/fitzroy.odb $(BUILD)/fitzroy/route/fitzroy.spef $(LANE_LIBS))

$(BUILD)/fitzroy/eco/fitzroy.odb: $(BUILD)/fitzroy/eco/inputs.sha
	$(call layout,flow/fitzroy/eco.tcl,$(@D)/eco.log)

$(BUILD)/fitzroy/final/inputs.sha: $(BUILD)/fitzroy/eco/fitzroy.odb FORCE
	$(call stamp,flow/fitzroy/finish.tcl tools/top_hooks.tcl $(LIB_TCL) $(TECH) $(FITZROY_SDC) $(SIGNOFF_SDC) $(BUILD)/fitzroy/eco/fitzroy.odb $(LANE_LIBS))

$(BUILD)/fitzroy/final/fitzroy.odb: $(BUILD)/fitzroy/final/inputs.sha
	$(call layout,flow/fitzroy/finish.tcl,$(@D)/finish.log)

# The top's GDS merges the cells' layouts and the lane's GDS into the final
# DEF. The lane's abstract counts among the LEFs, so that the DEF can place
# it, and its GDS then fills the four copies. The SRAMs stay empty.
#
# $(call merge_top_gds,FOLDER)
define merge_top_gds
	folder=$$(realpath $(1)) && \
	lefs=$$(echo 'source $(TECH); puts [concat $$tech(tech_lef) $$tech(cell_lefs) $$tech(macro_lefs)]' | tclsh) && \
	layouts=$$(echo 'source $(TECH); puts $$tech(cell_gds)' | tclsh) && \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $$folder/fitzroy.lyt --lef-files $$lefs $$(realpath $(BUILD)/lane/views/lane.lef) --reference-dir $$folder && \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=fitzroy -rd in_def=$$folder/fitzroy.def \
	    -rd in_files="$$layouts $$(realpath $(BUILD)/lane/final/lane.gds)" \
	    -rd seal_file= -rd layer_map= -rd tech_file=$$folder/fitzroy.lyt -rd out_file=$$folder/fitzroy.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $$folder/gds.log 2>&1 || { tail $$folder/gds.log; exit 1; }
endef

$(BUILD)/fitzroy/final/fitzroy.gds: $(BUILD)/fitzroy/final/fitzroy.odb $(BUILD)/lane/final/lane.gds
	$(call merge_top_gds,$(@D))

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

$(BUILD)/lane/place/picture.sha: $(BUILD)/lane/place/lane.odb FORCE
	$(call stamp,flow/lib/picture.tcl $(TECH) $(BUILD)/lane/place/lane.def)

$(BUILD)/fitzroy/place/picture.sha: $(BUILD)/fitzroy/place/fitzroy.odb $(LANE_VIEWS) FORCE
	$(call stamp,flow/lib/picture.tcl $(TECH) $(BUILD)/fitzroy/place/fitzroy.def $(BUILD)/lane/views/lane.lef)

$(BUILD)/lane/place/lane.png: $(BUILD)/lane/place/picture.sha
	QT_QPA_PLATFORM=offscreen DEF=$(@D)/lane.def PNG=$@ BLOCK_LEFS= \
	    openroad -gui -exit -no_init flow/lib/picture.tcl > $(@D)/picture.log 2>&1

$(BUILD)/fitzroy/place/fitzroy.png: $(BUILD)/fitzroy/place/picture.sha
	QT_QPA_PLATFORM=offscreen DENSITY=1 DEF=$(@D)/fitzroy.def PNG=$@ BLOCK_LEFS=$(BUILD)/lane/views/lane.lef \
	    openroad -gui -exit -no_init flow/lib/picture.tcl > $(@D)/picture.log 2>&1

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

$(BUILD)/lane/place/checks.sha: $(BUILD)/lane/place/lane.odb FORCE
	$(call stamp,flow/checks/check.tcl $(LIB_TCL) $(TECH) $(LANE_SDC) $(BUILD)/lane/place/lane.odb)

$(BUILD)/fitzroy/place/checks.sha: $(BUILD)/fitzroy/place/fitzroy.odb $(LANE_VIEWS) FORCE
	$(call stamp,flow/checks/check.tcl $(LIB_TCL) $(TECH) $(FITZROY_SDC) $(BUILD)/fitzroy/place/fitzroy.odb $(LANE_VIEWS))

# The report stays when a check fails. The pass mark is made only when all
# of them pass.
$(BUILD)/lane/place/checks.pass: $(BUILD)/lane/place/checks.sha
	rm -f $@
	LEVEL=lane $(call layout,flow/checks/check.tcl,$(@D)/check.log) || { cat $(@D)/checks.rpt; exit 1; }
	cat $(@D)/checks.rpt > $@

$(BUILD)/fitzroy/place/checks.pass: $(BUILD)/fitzroy/place/checks.sha
	rm -f $@
	LEVEL=fitzroy $(call layout,flow/checks/check.tcl,$(@D)/check.log) || { cat $(@D)/checks.rpt; exit 1; }
	cat $(@D)/checks.rpt > $@

# A build variant stitches its chains after the clock tree, so its lane is
# also checked there.
$(BUILD)/lane/cts/checks.sha: $(BUILD)/lane/cts/lane.odb FORCE
	$(call stamp,flow/checks/check.tcl $(LIB_TCL) $(TECH) $(LANE_SDC) $(BUILD)/lane/cts/lane.odb)

$(BUILD)/lane/cts/checks.pass: $(BUILD)/lane/cts/checks.sha
	rm -f $@
	LEVEL=lane STAGE=cts $(call layout,flow/checks/check.tcl,$(@D)/check.log) || { cat $(@D)/checks.rpt; exit 1; }
	cat $(@D)/checks.rpt > $@

# The top's views for chip integration are made the same way, each lane
# timed by its view of the same corner.
$(BUILD)/fitzroy/views/inputs.sha: $(BUILD)/fitzroy/final/fitzroy.odb $(LANE_VIEWS) FORCE
	$(call stamp,flow/fitzroy/views.tcl $(LIB_TCL) $(TECH) $(FITZROY_SDC) $(SIGNOFF_SDC) $(BUILD)/fitzroy/final/fitzroy.odb $(BUILD)/fitzroy/final/fitzroy.spef $(BUILD)/lane/views/lane_SS.lib)

$(BUILD)/fitzroy/views/fitzroy_SS.lib: $(BUILD)/fitzroy/views/inputs.sha
	grep -v set_driving_cell $(FITZROY_SDC) > $(@D)/fitzroy_views.sdc
	for corner in SS TT FF; do \
	    CORNER=$$corner $(call layout,flow/fitzroy/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: synth-lane synth-fitzroy place-lane route-lane final-lane place-fitzroy route-fitzroy final-fitzroy ci-flow ci-flow-cts equivalence-lane equivalence-lane-final equivalence-fitzroy-final early

synth-lane: $(BUILD)/lane/synth/lane.v
	@grep -h 'FLOW-040' $(BUILD)/lane/synth/synth.log

synth-fitzroy: $(BUILD)/fitzroy/synth/fitzroy.v
	@grep -h 'FLOW-040' $(BUILD)/fitzroy/synth/synth.log

place-lane: $(BUILD)/lane/place/lane.odb $(BUILD)/lane/place/lane.png
	@cat $(BUILD)/lane/place/summary.rpt

route-lane: $(BUILD)/lane/route/lane.odb
	@cat $(BUILD)/lane/route/summary.rpt

final-lane: $(BUILD)/lane/final/lane.gds $(LANE_VIEWS)
	@cat $(BUILD)/lane/final/summary.rpt

place-fitzroy: $(BUILD)/fitzroy/place/fitzroy.odb $(BUILD)/fitzroy/place/fitzroy.png
	@cat $(BUILD)/fitzroy/place/summary.rpt

route-fitzroy: $(BUILD)/fitzroy/route/fitzroy.odb
	@cat $(BUILD)/fitzroy/route/summary.rpt

final-fitzroy: $(BUILD)/fitzroy/final/fitzroy.gds
	@cat $(BUILD)/fitzroy/final/summary.rpt

# The lane through global placement, held to its constraints, macros and
# supplies.
ci-flow: $(BUILD)/lane/place/checks.pass
	@cat $<

ci-flow-cts: $(BUILD)/lane/cts/checks.pass
	@cat $<

equivalence-lane: $(BUILD)/lane/place/lane.odb
	$(call equivalence,lane,$(BUILD)/lane/place/lane.v,$(BUILD)/lane/synth/stages,$(LANE_RTL),$$(realpath $(BUILD))/lane/equivalence)

equivalence-lane-final: $(BUILD)/lane/final/lane.odb
	$(call equivalence,lane,$(BUILD)/lane/final/lane.v,$(BUILD)/lane/synth/stages,$(LANE_RTL),$$(realpath $(BUILD))/lane/equivalence_final)

equivalence-fitzroy-final: $(BUILD)/fitzroy/final/fitzroy.odb
	$(call equivalence_top,$(BUILD)/fitzroy/final/fitzroy.v,$(BUILD)/fitzroy/synth/stages,$(FITZROY_RTL),$$(realpath $(BUILD))/fitzroy/equivalence_final)

early: $(BUILD)/lane/place/lane.odb $(BUILD)/fitzroy/place/fitzroy.odb
	signoff run signoff/lane.toml --early $(BUILD)/lane/place/lane.def
	signoff run signoff/fitzroy.toml --early $(BUILD)/fitzroy/place/fitzroy.def

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# The README's test command. The testbench and its mutants run at both
# levels, the lane goes through global placement and its checks, its last
# netlist is proved equal to the RTL, and the early sign-off run holds each
# level's constraints: the lane on its placed DEF, the top on its netlist.
# The top's run reads the lane's views, which come from the routed lane.
# The bench of release 1.4 runs on its patched copy of the RTL and bench,
# and the 900 MHz grade, the hold-repair recovery and release 1.4 are held
# to their own limits, the recovery's lane through its new chains. Release
# 1.4's top reads the recovery's lane, so its checks follow the
# recovery's. The patched copies and the lane's floorplan, whose pins all
# keep, are made first, and then the three bench runs and the three layout
# runs go side by side.
.PHONY: ci ci-bench-lane ci-bench-fitzroy ci-layout ci-early ci-recovery-fixes

ci:
	$(MAKE) grade-source recovery-source fixes-source $(BUILD)/lane/floorplan/lane.odb
	$(MAKE) -j 6 ci-bench-lane ci-bench-fitzroy ci-bench-fixes ci-layout ci-900-checks ci-recovery-fixes

ci-bench-lane:
	signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants

ci-bench-fitzroy:
	signoff run signoff/fitzroy.toml --only lock,design,bench,coverage,mutants

ci-recovery-fixes:
	$(MAKE) --no-print-directory ci-recovery-checks
	$(MAKE) --no-print-directory ci-fixes-checks

ci-layout:
	$(MAKE) model-check
	$(MAKE) ci-flow
	$(MAKE) equivalence-lane
	$(MAKE) ci-early

ci-early: $(BUILD)/lane/place/lane.odb $(BUILD)/lane/views/lane_SS.lib $(BUILD)/fitzroy/synth/fitzroy.v
	signoff run signoff/lane.toml --early $(BUILD)/lane/place/lane.def
	signoff run signoff/fitzroy.toml --early $(BUILD)/fitzroy/synth/fitzroy.v

# --------------------------------------------------------------------------
# Whole sign-off
# --------------------------------------------------------------------------

# Every level from the checkout to GDS, then the sign-off command at each
# level, one whole run at a time and the lane first, since the top's run
# reads the lane's. The project's own checks follow on the final netlists
# and databases. Then the 900 MHz grade and the hold-repair recovery are
# built and signed off at both levels with their own checks, and release
# 1.4's top with its own. Every step runs even when an earlier one failed,
# and the target fails if any did, naming them.
SIGNOFF_JOBS ?= 8
OWN_CHECKS   := ci-flow $(BUILD)/fitzroy/place/checks.pass xprop own-checks
FINAL_NETLISTS := LANE_NETLIST=$(BUILD)/lane/final/lane.v FITZROY_NETLIST=$(BUILD)/fitzroy/final/fitzroy.v

.PHONY: signoff
signoff:
	$(MAKE) final-lane final-fitzroy
	failed=""; \
	signoff run signoff/lane.toml -j $(SIGNOFF_JOBS) || failed="$$failed lane"; \
	signoff run signoff/fitzroy.toml -j $(SIGNOFF_JOBS) || failed="$$failed fitzroy"; \
	$(MAKE) scan-shift-lane $(FINAL_NETLISTS) || failed="$$failed scan-shift-lane"; \
	$(MAKE) scan-shift-fitzroy $(FINAL_NETLISTS) || failed="$$failed scan-shift-fitzroy"; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	$(MAKE) signoff-900 || failed="$$failed signoff-900"; \
	$(MAKE) signoff-recovery || failed="$$failed signoff-recovery"; \
	$(MAKE) signoff-fixes || failed="$$failed signoff-fixes"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff: PASS"

# --------------------------------------------------------------------------
# Hand-off of every release built here
# --------------------------------------------------------------------------

.PHONY: handoff
handoff:
	@failed=; \
	$(MAKE) --no-print-directory handoff-1.0 || failed="$$failed handoff-1.0"; \
	$(MAKE) --no-print-directory handoff-1.2 || failed="$$failed handoff-1.2"; \
	$(MAKE) --no-print-directory handoff-1.3 || failed="$$failed handoff-1.3"; \
	$(MAKE) --no-print-directory handoff-1.4 || failed="$$failed handoff-1.4"; \
	if [ -n "$$failed" ]; then echo "handoff: FAIL:$$failed"; exit 1; fi; \
	echo "handoff: PASS"

# --------------------------------------------------------------------------
# Pictures for the README and the run records
# --------------------------------------------------------------------------

# runs/images holds reduced copies of the layout pictures, made here.
.PHONY: pictures
$(BUILD)/lane/final/lane.png: $(BUILD)/lane/final/lane.odb
	QT_QPA_PLATFORM=offscreen DEF=$(@D)/lane.def PNG=$@ BLOCK_LEFS= \
	    openroad -gui -exit -no_init flow/lib/picture.tcl > $(@D)/picture.log 2>&1

$(BUILD)/fitzroy/final/fitzroy.png: $(BUILD)/fitzroy/final/fitzroy.odb
	QT_QPA_PLATFORM=offscreen DEF=$(@D)/fitzroy.def PNG=$@ BLOCK_LEFS=$(BUILD)/lane/views/lane.lef \
	    openroad -gui -exit -no_init flow/lib/picture.tcl > $(@D)/picture.log 2>&1

pictures: $(BUILD)/lane/place/lane.png $(BUILD)/fitzroy/place/fitzroy.png $(BUILD)/lane/final/lane.png \
          $(BUILD)/fitzroy/final/fitzroy.png
	mkdir -p runs/images
	convert $(BUILD)/fitzroy/final/fitzroy.png -resize 480x480 runs/images/fitzroy_final.png
	convert $(BUILD)/lane/final/lane.png -resize 600x600 runs/images/lane_final.png
	convert $(BUILD)/fitzroy/place/fitzroy.png -resize 480x480 runs/images/fitzroy_place.png
	convert $(BUILD)/lane/place/lane.png -resize 600x600 runs/images/lane_place.png

# --------------------------------------------------------------------------
# Scan shift and reset X checks
# --------------------------------------------------------------------------

# The scan targets trace the chains of a placed netlist and shift a single
# one and a 0011 run through all of them in shift mode. They read the
# netlists as they stand and never start the layout. The kit's Verilog
# covers its regular-Vt cells only, so the trace also writes the low-Vt
# models from their twins.
OWNSIM          ?= $(BUILD)/ownsim
SIM_TIMEOUT     ?= 600
LANE_NETLIST    ?= $(BUILD)/lane/place/lane.v
FITZROY_NETLIST ?= $(BUILD)/fitzroy/place/fitzroy.v
CELL_FOLDER     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS     := $(wildcard $(CELL_FOLDER)/asap7sc7p5t_*_RVT_*.v)
MACRO_MODELS    := $(wildcard models/*.v)

# $(call run_check,LOG,PASS_LINE,COMMAND)
#
# A run passes on exit 0 with its pass line, and is cut after SIM_TIMEOUT
# seconds.
define run_check
	timeout $(SIM_TIMEOUT) $(3) > $(1) 2>&1; status=$$?; cat $(1); \
	if [ $$status -eq 124 ]; then echo "$@: FAIL: no verdict after $(SIM_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^$(2)$$' $(1); then echo "$@: FAIL, see $(1)"; exit 1; fi
endef

.PHONY: scan-shift-lane scan-shift-fitzroy xprop

scan-shift-lane:
	@test -n "$(CELL_MODELS)" || { echo "$@: FAIL: no cell models in $(CELL_FOLDER)"; exit 1; }
	rm -rf $(OWNSIM)/lane && mkdir -p $(OWNSIM)/lane
	python3 tests/scan_chains.py --top lane --netlist $(LANE_NETLIST) \
	    $(addprefix --model ,$(CELL_MODELS) $(MACRO_MODELS)) --out $(OWNSIM)/lane
	$(call run_check,$(OWNSIM)/lane/shift.log,SCAN SHIFT PASS,$(call simulate_netlist,tb/scan_shift_lane_tb.f,scan_shift_lane_tb,1,$(LANE_NETLIST),$(CELL_MODELS) $(OWNSIM)/lane/cells_lvt.v $(MACRO_MODELS)) +chains=$(OWNSIM)/lane/chains.hex)

scan-shift-fitzroy:
	@test -n "$(CELL_MODELS)" || { echo "$@: FAIL: no cell models in $(CELL_FOLDER)"; exit 1; }
	rm -rf $(OWNSIM)/fitzroy && mkdir -p $(OWNSIM)/fitzroy
	python3 tests/scan_chains.py --top fitzroy --netlist $(FITZROY_NETLIST) --netlist $(LANE_NETLIST) \
	    $(addprefix --model ,$(CELL_MODELS) $(MACRO_MODELS)) --out $(OWNSIM)/fitzroy
	$(call run_check,$(OWNSIM)/fitzroy/shift.log,SCAN SHIFT PASS,$(call simulate_netlist,tb/scan_shift_fitzroy_tb.f,scan_shift_fitzroy_tb,1,$(FITZROY_NETLIST) $(LANE_NETLIST),$(CELL_MODELS) $(OWNSIM)/fitzroy/cells_lvt.v $(MACRO_MODELS)) +chains=$(OWNSIM)/fitzroy/chains.hex)

# The RTL top in four states around both resets
xprop:
	rm -rf $(OWNSIM)/xprop && mkdir -p $(OWNSIM)/xprop
	$(call run_check,$(OWNSIM)/xprop/xprop.log,XPROP PASS,$(call simulate_design,tb/xprop_tb.f,xprop_tb,1,$(FITZROY_RTL)))
