# ==========================================================================
# proofs.mk : eqcheck proofs of the surviving mutants
# ==========================================================================

PROOFS         = $(BUILD)/proofs
PROOF_PATCHES  = tests/cases/survivors
PROOF_BUDGET  ?= 1200
PROOF_THREADS ?= 3

SURVIVORS := lane_14 lane_15 lane_16 lane_97 top_5 top_15 top_96

# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------

# Each survivor is proved on its units in turn, and the next one is tried
# after no answer. A submodule's inputs are free, so its pass holds at the
# level too, while its difference may be unreachable there. A difference
# in a submodule therefore also passes on to the next unit.
units.lane_14     := lane lane_symbolizer2
units.lane_15     := lane lane_infifo
units.lane_16     := lane
units.lane_97     := lane
units.top_5       := lane
units.top_15      := lane
units.top_96      := top_assembler fitzroy
units.lane_killed := lane

sources.lane  = $(LANE_RTL)
sdc.lane     := constraints/lane_func.sdc
job.lane     := "clock: ['clk_core']" "reset: {rst_core_n: 0}" "reset_cycles: 2" \
                "constants: {scan_en: 0, test_mode: 0}"

sources.lane_symbolizer2  = $(LANE_RTL)
sdc.lane_symbolizer2     := constraints/lane_func.sdc
job.lane_symbolizer2     := "clock: ['clk']" "reset: {reset: 1}" "reset_cycles: 2" "constants: {test_enable: 0}"
free.lane_symbolizer2    := yes

sources.lane_infifo  = $(LANE_RTL)
sdc.lane_infifo     := constraints/lane_func.sdc
job.lane_infifo     := "clock: ['clk']" "reset: {clear: 1}" "reset_cycles: 2"
free.lane_infifo    := yes

sources.top_assembler  = $(FITZROY_RTL)
sdc.top_assembler     := constraints/fitzroy_func.sdc
job.top_assembler     := "clock: ['clk']" "reset: {rst_n: 0}" "reset_cycles: 2"
free.top_assembler    := yes

# The lanes stay boxes, compared at their pins, as in synthesis of the top.
# Both clocks are listed, so the control rule is off.
sources.fitzroy  = $(FITZROY_RTL)
sdc.fitzroy     := constraints/fitzroy_func.sdc
boxes.fitzroy   := --blackbox lane
job.fitzroy     := "clock: ['clk_core', 'clk_cfg']" "reset: {rst_core_n: 0, rst_cfg_n: 0}" "reset_cycles: 4" \
                   "constants: {scan_en: 0, test_mode: 0}" "control_rule: off"

# --------------------------------------------------------------------------
# One unit
# --------------------------------------------------------------------------

# $(call proof_job,UNIT,FOLDER,MODE)
#
# eqcheck refuses a path through a link and inputs in its own folder, so
# FOLDER is a real path and holds its inputs in in/.
define proof_job
golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.findings && echo dont_care || echo free); \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$$(echo $$libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
  echo "mode: $(3)"; \
  echo "golden_x: $$golden_x"; \
  echo "coarse_cells: true"; \
  printf '%s\n' $(job.$(1)); \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: $(PROOF_BUDGET)"; \
  echo "threads: $(PROOF_THREADS)"; \
  echo "report_json: 'report.json'"; \
  echo "trace_vcd: 'difference.vcd'"; \
} > $(2)/job.yaml
endef

# $(call proof_reference,UNIT,FOLDER,SOURCES)
proof_reference = gatesyn ref --top $(1) $(boxes.$(1)) $$(for lib in $$libs; do echo --lib $$lib; done) \
    --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1

# $(call prove,NAME,UNIT)
#
# The reference is the frozen RTL as gatesyn reads it, and the candidate the
# patched copy synthesized by the flow's script, with its stages as hints.
# Both designs are compared after the same reset (mode reset), so that
# neither may power up in a state chosen to match. Only exit 0 passes. A run
# that eqcheck has not ended ten minutes after its budget is stopped and
# counts as no answer. After a pass the same netlist is proved to implement
# the patched RTL (mode replace, as for the flow's netlists), so that the
# pass holds for the mutant and not only for its synthesis.
define prove
if [ $$go = yes ]; then \
    folder=$$(realpath $(@D))/$(2); rm -rf $$folder && mkdir -p $$folder/synth $$folder/proof/in $$folder/check/in; \
    status=5; time=0; \
    libs=$$(echo 'source $(BUILD)/tech/tech.tcl; puts [concat $$tech(cells,SS) $$tech(macro_libs)]' | tclsh); \
    if ! $(call proof_reference,$(2),$$folder/proof,$(sources.$(2))); then \
        words="no reference, see $$folder/proof/ref.log"; \
    elif ! $(call synthesize,$(2),$(sdc.$(2)),$$folder/synth,$(addprefix $(@D)/,$(sources.$(2)))); then \
        words="synthesis failed, see $$folder/synth/synth.log"; \
    else \
        cp $$folder/synth/$(2).v $$folder/proof/in/net.v && cp -r $$folder/synth/stages $$folder/proof/in/stages; \
        $(call proof_job,$(2),$$folder/proof,reset); \
        start=$$SECONDS; \
        (cd $$folder/proof && timeout $$(($(PROOF_BUDGET) + 600)) eqcheck --config job.yaml > eqcheck.log 2>&1); status=$$?; \
        time=$$((SECONDS - start)); \
        why=$$(grep -o '"why": *"[^;"]*' $$folder/proof/report.json 2>/dev/null | sed 's/.*"why": *"//'); \
        case $$status in \
            0) words="equivalent";; \
            1) words="not equivalent$(if $(free.$(2)), with free inputs), $$why";; \
            2) words="undecided, $$why";; \
            124) words="undecided, stopped after $$time s";; \
            *) words="refused, see $$folder/proof/eqcheck.log";; \
        esac; \
    fi; \
    code=$$status; \
    if [ $$status = 0 ]; then \
        cp $$folder/proof/in/net.v $$folder/check/in/ && cp -r $$folder/proof/in/stages $$folder/check/in/; \
        if $(call proof_reference,$(2),$$folder/check,$(addprefix $(@D)/,$(sources.$(2)))); then \
            $(call proof_job,$(2),$$folder/check,replace); \
            (cd $$folder/check && timeout $$(($(PROOF_BUDGET) + 600)) eqcheck --config job.yaml > eqcheck.log 2>&1); check=$$?; \
        else \
            check=5; \
        fi; \
        if [ $$check = 0 ]; then \
            words="$$words, netlist equal to the patched RTL"; \
        else \
            words="$$words, but the netlist is not proved equal to the patched RTL (exit $$check)"; status=6; \
        fi; \
    fi; \
    summary="$$summary $(2): $$words (exit $$code, $$time s);"; \
    case $$status in \
        0) go=no; result=PASS;; \
        2|124) ;; \
        1) $(if $(free.$(2)),,go=no);; \
        *) go=no;; \
    esac; \
fi;
endef

# --------------------------------------------------------------------------
# Survivors
# --------------------------------------------------------------------------

# A verdict file is always written, so that every survivor runs, and the
# targets below judge them.
$(PROOFS)/%/verdict: $(PROOF_PATCHES)/%.patch $(BUILD)/tech/tech.tcl FORCE
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r rtl $(@D)/rtl
	@echo "proof of $*: $(units.$*)"
	@go=yes; result=FAIL; summary=; \
	if ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(@D) < $< > $(@D)/patch.log 2>&1; then \
	    go=no; summary=" the patch does not apply, see $(@D)/patch.log"; \
	fi; \
	$(foreach unit,$(units.$*),$(call prove,$*,$(unit))) \
	echo "$* $$result$$summary" | tee $@

.PHONY: survivor-proofs survivor-control $(addprefix survivor-,$(SURVIVORS))

survivor-proofs: $(foreach name,$(SURVIVORS),$(PROOFS)/$(name)/verdict)
	@cat $^ > $(PROOFS)/verdicts.txt
	@cat $(PROOFS)/verdicts.txt
	@if grep -qv '^[^ ]* PASS' $(PROOFS)/verdicts.txt; then \
	    echo "$@: FAIL: $$(grep -v '^[^ ]* PASS' $(PROOFS)/verdicts.txt | cut -d' ' -f1 | xargs)"; exit 1; \
	fi

$(addprefix survivor-,$(SURVIVORS)): survivor-%: $(PROOFS)/%/verdict
	@grep -q '^$* PASS' $<

# A mutant that the testbench kills must come out as a difference, which
# shows that the proof can fail.
survivor-control: $(PROOFS)/lane_killed/verdict
	@grep -q 'lane: not equivalent' $< || { echo "$@: FAIL: no difference found"; exit 1; }
