# ==========================================================================
# handoff.mk : hand-off views of both levels and their read-back
# ==========================================================================

HANDOFF_LEVELS    := lane fitzroy
HANDOFF_NETLISTS  := scan noscan power
HANDOFF_RUNS      := func_SS func_FF shift_SS shift_FF
HANDOFF_TOLERANCE ?= 1.0

.PHONY: handoff-1.0 handoff-grade handoff-views

# --------------------------------------------------------------------------
# Constraints of both modes and the netlist with supplies
# --------------------------------------------------------------------------

# $(call write_handoff,LEVEL)
#
# One session for each mode. The function mode's also writes the netlist
# with supplies.
write_handoff = for mode in func shift; do \
	    LEVEL=$(1) MODE=$$mode $(call layout,flow/handoff/write.tcl,$(BUILD)/$(1)/handoff/write_$$mode.log) || exit 1; \
	done

WRITE_INPUTS := flow/handoff/write.tcl flow/lib/views.tcl $(LIB_TCL) $(TECH) $(SIGNOFF_SDC)

$(BUILD)/lane/handoff/inputs.sha: $(BUILD)/lane/final/lane.odb FORCE
	$(call stamp,$(WRITE_INPUTS) $(LANE_SDC) constraints/lane_shift.sdc $(BUILD)/lane/final/lane.odb $(BUILD)/lane/final/lane.spef)

$(BUILD)/lane/handoff/lane_func.sdc: $(BUILD)/lane/handoff/inputs.sha
	$(call write_handoff,lane)

$(BUILD)/fitzroy/handoff/inputs.sha: $(BUILD)/fitzroy/final/fitzroy.odb $(LANE_LIBS) FORCE
	$(call stamp,$(WRITE_INPUTS) $(FITZROY_SDC) constraints/fitzroy_shift.sdc $(BUILD)/fitzroy/final/fitzroy.odb $(BUILD)/fitzroy/final/fitzroy.spef $(LANE_LIBS))

$(BUILD)/fitzroy/handoff/fitzroy_func.sdc: $(BUILD)/fitzroy/handoff/inputs.sha
	$(call write_handoff,fitzroy)

# --------------------------------------------------------------------------
# Collection
# --------------------------------------------------------------------------

# The netlist without scan is the synthesized one, since the flops are
# swapped at the floorplan and stitched at placement. One SPEF serves every
# corner, because sign-off extracts ASAP7 with a single set of rules.
#
# $(call collect_views,BUILD_FOLDER)
define collect_views
	rm -rf $(1)/handoff
	for level in $(HANDOFF_LEVELS); do \
	    mkdir -p $(1)/handoff/$$level && \
	    cp $(1)/$$level/final/$$level.gds $(1)/$$level/final/$$level.def $(1)/$$level/final/$$level.v \
	       $(1)/$$level/final/$$level.spef $(1)/$$level/views/$$level.lef \
	       $(1)/$$level/views/$${level}_SS.lib $(1)/$$level/views/$${level}_TT.lib \
	       $(1)/$$level/views/$${level}_FF.lib $(1)/$$level/handoff/$${level}_power.v \
	       $(1)/$$level/handoff/$${level}_func.sdc $(1)/$$level/handoff/$${level}_shift.sdc \
	       $(1)/handoff/$$level/ && \
	    cp $(1)/$$level/synth/$$level.v $(1)/handoff/$$level/$${level}_noscan.v || exit 1; \
	done
endef

handoff-views: $(BUILD)/lane/final/lane.gds $(BUILD)/fitzroy/final/fitzroy.gds $(LANE_VIEWS) \
               $(BUILD)/fitzroy/views/fitzroy_SS.lib $(BUILD)/lane/handoff/lane_func.sdc \
               $(BUILD)/fitzroy/handoff/fitzroy_func.sdc
	$(call collect_views,$(BUILD))

# --------------------------------------------------------------------------
# Read-back
# --------------------------------------------------------------------------

# Every view is read by the tool that the chip's flow would use, in a
# session of its own: the GDS by KLayout, the abstracts, DEFs, timing models
# and netlists by the router, and each level's timing, from its netlist,
# SPEF and written constraints alone, at SS and FF in both modes. All run
# before the verdict, and a session that fails or leaves no report fails
# the target.
#
# $(call read_back,BUILD_FOLDER)
define read_back
	@rm -rf $(1)/readback && mkdir -p $(1)/readback
	@checks=; failed=; \
	for level in $(HANDOFF_LEVELS); do \
	    checks="$$checks gds_$$level layout_$$level"; \
	    klayout -zz -rd level=$$level -rd views=$(1)/handoff -rd report=$(1)/readback/gds_$$level.rpt \
	        -r flow/handoff/gds.py > $(1)/readback/gds_$$level.log 2>&1 || failed="$$failed gds_$$level"; \
	    BUILD_DIR=$(1) LEVEL=$$level $(call layout,flow/handoff/layout.tcl,$(1)/readback/layout_$$level.log) || \
	        failed="$$failed layout_$$level"; \
	    for netlist in $(HANDOFF_NETLISTS); do \
	        check=netlist_$${level}_$$netlist; checks="$$checks $$check"; \
	        BUILD_DIR=$(1) LEVEL=$$level NETLIST=$$netlist $(call layout,flow/handoff/netlist.tcl,$(1)/readback/$$check.log) || \
	            failed="$$failed $$check"; \
	    done; \
	    for run in $(HANDOFF_RUNS); do \
	        check=timing_$${level}_$$run; checks="$$checks $$check"; \
	        BUILD_DIR=$(1) LEVEL=$$level MODE=$${run%_*} CORNER=$${run#*_} TOLERANCE=$(HANDOFF_TOLERANCE) \
	            $(call layout,flow/handoff/timing.tcl,$(1)/readback/$$check.log) || failed="$$failed $$check"; \
	    done; \
	done; \
	{ echo "Read-back of the hand-off views in $(1)/handoff"; \
	  echo "Slack must match within $(HANDOFF_TOLERANCE) ps, and counts exactly."; echo; \
	  for check in $$checks; do \
	      if [ -f $(1)/readback/$$check.rpt ]; then cat $(1)/readback/$$check.rpt; \
	      else printf '%s\n    %-34s FAIL, no report, see %s\n\n' $$check result $(1)/readback/$$check.log; fi; \
	  done; } > $(1)/handoff/readback.rpt; \
	cat $(1)/handoff/readback.rpt; \
	ls -l $(1)/handoff/lane $(1)/handoff/fitzroy; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed, see $(1)/handoff/readback.rpt"; exit 1; fi; \
	echo "$@: PASS"
endef

# A grade's make builds its views under the second name.
handoff-1.0 handoff-grade: handoff-views
	$(call read_back,$(BUILD))
