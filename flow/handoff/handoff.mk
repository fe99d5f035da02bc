# ==========================================================================
# handoff.mk : hand-off views of both levels and their read-back
# ==========================================================================

HANDOFF           := $(BUILD)/handoff
READBACK          := $(BUILD)/readback
HANDOFF_LEVELS    := lane fitzroy
HANDOFF_NETLISTS  := scan noscan power
HANDOFF_RUNS      := func_SS func_FF shift_SS shift_FF
HANDOFF_TOLERANCE ?= 1.0

.PHONY: handoff handoff-views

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
	$(call stamp,$(WRITE_INPUTS) constraints/lane_func.sdc constraints/lane_shift.sdc $(BUILD)/lane/final/lane.odb $(BUILD)/lane/final/lane.spef)

$(BUILD)/lane/handoff/lane_func.sdc: $(BUILD)/lane/handoff/inputs.sha
	$(call write_handoff,lane)

$(BUILD)/fitzroy/handoff/inputs.sha: $(BUILD)/fitzroy/final/fitzroy.odb $(LANE_LIBS) FORCE
	$(call stamp,$(WRITE_INPUTS) constraints/fitzroy_func.sdc constraints/fitzroy_shift.sdc $(BUILD)/fitzroy/final/fitzroy.odb $(BUILD)/fitzroy/final/fitzroy.spef $(LANE_LIBS))

$(BUILD)/fitzroy/handoff/fitzroy_func.sdc: $(BUILD)/fitzroy/handoff/inputs.sha
	$(call write_handoff,fitzroy)

# --------------------------------------------------------------------------
# Collection
# --------------------------------------------------------------------------

# The netlist without scan is the synthesized one, since the flops are
# swapped at the floorplan and stitched at placement. One SPEF serves every
# corner, because sign-off extracts ASAP7 with a single set of rules.
handoff-views: $(BUILD)/lane/final/lane.gds $(BUILD)/fitzroy/final/fitzroy.gds $(LANE_VIEWS) \
               $(BUILD)/fitzroy/views/fitzroy_SS.lib $(BUILD)/lane/handoff/lane_func.sdc \
               $(BUILD)/fitzroy/handoff/fitzroy_func.sdc
	rm -rf $(HANDOFF)
	for level in $(HANDOFF_LEVELS); do \
	    mkdir -p $(HANDOFF)/$$level && \
	    cp $(BUILD)/$$level/final/$$level.gds $(BUILD)/$$level/final/$$level.def $(BUILD)/$$level/final/$$level.v \
	       $(BUILD)/$$level/final/$$level.spef $(BUILD)/$$level/views/$$level.lef \
	       $(BUILD)/$$level/views/$${level}_SS.lib $(BUILD)/$$level/views/$${level}_TT.lib \
	       $(BUILD)/$$level/views/$${level}_FF.lib $(BUILD)/$$level/handoff/$${level}_power.v \
	       $(BUILD)/$$level/handoff/$${level}_func.sdc $(BUILD)/$$level/handoff/$${level}_shift.sdc \
	       $(HANDOFF)/$$level/ && \
	    cp $(BUILD)/$$level/synth/$$level.v $(HANDOFF)/$$level/$${level}_noscan.v || exit 1; \
	done

# --------------------------------------------------------------------------
# Read-back
# --------------------------------------------------------------------------

# Every view is read by the tool that the chip's flow would use, in a
# session of its own: the GDS by KLayout, the abstracts, DEFs, timing models
# and netlists by the router, and each level's timing, from its netlist,
# SPEF and written constraints alone, at SS and FF in both modes. All run
# before the verdict, and a session that fails or leaves no report fails
# the target.
handoff: handoff-views
	@rm -rf $(READBACK) && mkdir -p $(READBACK)
	@checks=; failed=; \
	for level in $(HANDOFF_LEVELS); do \
	    checks="$$checks gds_$$level layout_$$level"; \
	    klayout -zz -rd level=$$level -rd views=$(HANDOFF) -rd report=$(READBACK)/gds_$$level.rpt \
	        -r flow/handoff/gds.py > $(READBACK)/gds_$$level.log 2>&1 || failed="$$failed gds_$$level"; \
	    LEVEL=$$level $(call layout,flow/handoff/layout.tcl,$(READBACK)/layout_$$level.log) || \
	        failed="$$failed layout_$$level"; \
	    for netlist in $(HANDOFF_NETLISTS); do \
	        check=netlist_$${level}_$$netlist; checks="$$checks $$check"; \
	        LEVEL=$$level NETLIST=$$netlist $(call layout,flow/handoff/netlist.tcl,$(READBACK)/$$check.log) || \
	            failed="$$failed $$check"; \
	    done; \
	    for run in $(HANDOFF_RUNS); do \
	        check=timing_$${level}_$$run; checks="$$checks $$check"; \
	        LEVEL=$$level MODE=$${run%_*} CORNER=$${run#*_} TOLERANCE=$(HANDOFF_TOLERANCE) \
	            $(call layout,flow/handoff/timing.tcl,$(READBACK)/$$check.log) || failed="$$failed $$check"; \
	    done; \
	done; \
	{ echo "Read-back of the hand-off views in $(HANDOFF)"; \
	  echo "Slack must match within $(HANDOFF_TOLERANCE) ps, and counts exactly."; echo; \
	  for check in $$checks; do \
	      if [ -f $(READBACK)/$$check.rpt ]; then cat $(READBACK)/$$check.rpt; \
	      else printf '%s\n    %-34s FAIL, no report, see %s\n\n' $$check result $(READBACK)/$$check.log; fi; \
	  done; } > $(HANDOFF)/readback.rpt; \
	cat $(HANDOFF)/readback.rpt; \
	ls -l $(HANDOFF)/lane $(HANDOFF)/fitzroy; \
	if [ -n "$$failed" ]; then echo "handoff: FAIL:$$failed, see $(HANDOFF)/readback.rpt"; exit 1; fi; \
	echo "handoff: PASS"
