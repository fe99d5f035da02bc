# ==========================================================================
# tools.mk : command lines of gatesyn, laypnr, poppy and eqcheck
# ==========================================================================

# --------------------------------------------------------------------------
# Versions, hashed into every stage's inputs
# --------------------------------------------------------------------------

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version

# --------------------------------------------------------------------------
# Synthesis by gatesyn
# --------------------------------------------------------------------------

# $(call synthesize,LEVEL,SDC,FOLDER,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(BUILD)/tech/tech.tcl $(2) $(3) $(4) > $(3)/synth.log 2>&1

# --------------------------------------------------------------------------
# Layout by laypnr
# --------------------------------------------------------------------------

# $(call layout,SCRIPT,LOG)
layout = laypnr -exit $(1) > $(2) 2>&1

# --------------------------------------------------------------------------
# Simulation by poppy
# --------------------------------------------------------------------------

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# $(call simulate_design,FILE_LIST,TOP,SEED,SOURCES)
#
# The design's sources follow the list, and files without a timescale get
# 1ns/1ps, as the benches have.
simulate_design = poppy sim --timescale 1ns/1ps -f $(1) $(4) --top $(2) --seed $(3)

# $(call simulate_netlist,FILE_LIST,TOP,SEED,NETLISTS,CELL_MODELS)
#
# Netlists run at zero delay with their cells' specify blocks off. The
# cell and macro models are read with -v, so that none of their modules is
# taken for a top.
simulate_netlist = poppy sim -nospecify --timescale 1ns/1ps -f $(1) $(4) $(addprefix -v ,$(5)) --top $(2) --seed $(3)

# --------------------------------------------------------------------------
# Equivalence by eqcheck
# --------------------------------------------------------------------------

# $(call equivalence,LEVEL,NETLIST,STAGES,SOURCES,FOLDER)
#
# The reference is the RTL as gatesyn reads it, and the candidate the last
# netlist of the flow. The scan outputs come off both, and scan_en is held
# at 0, so the chains that layout added are out of the comparison. Both
# designs are compared after two cycles of the synchronous core reset,
# since registers without a reset may power up in any state. Where the
# reference holds an x (its findings name one), any value may stand for it.
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
define equivalence
	folder=$(5); rm -rf $$folder && mkdir -p $$folder/in && \
	libs=$$(echo 'source $(BUILD)/tech/tech.tcl; puts [concat $$tech(cells,SS) $$tech(macro_libs)]' | tclsh) && \
	gatesyn ref --top $(1) $$(for lib in $$libs; do echo --lib $$lib; done) --remove-port scan_out \
	    --findings $$folder/in/ref.findings -o $$folder/in/ref.v $(4) > $$folder/ref.log 2>&1 && \
	sed -e '/^module $(1)/,/);/s/\bscan_out\b,\?//' -e 's/^\( *\)output\(.*\) scan_out;/\1wire\2 scan_out;/' \
	    $(2) > $$folder/in/net.v && \
	cp -r $(3) $$folder/in/stages && \
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $$folder/in/ref.findings && echo dont_care || echo free) && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(echo $$libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core']"; \
	  echo "reset: {rst_core_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: 8"; \
	  echo "report_json: 'report.json'"; \
	} > $$folder/job.yaml && \
	cd $$folder && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status; }
endef

# $(call equivalence_top,NETLIST,STAGES,SOURCES,FOLDER)
#
# The top's netlist against its RTL, with the lanes as boxes compared at
# their pins. Both clocks are listed, so the control rule is off, and both
# resets are held for four cycles. scan_en and test_mode are held at 0.
define equivalence_top
	folder=$(4); rm -rf $$folder && mkdir -p $$folder/in && \
	libs=$$(echo 'source $(BUILD)/tech/tech.tcl; puts [concat $$tech(cells,SS) $$tech(macro_libs)]' | tclsh) && \
	gatesyn ref --top fitzroy --blackbox lane $$(for lib in $$libs; do echo --lib $$lib; done) --remove-port scan_out \
	    --findings $$folder/in/ref.findings -o $$folder/in/ref.v $(3) > $$folder/ref.log 2>&1 && \
	sed -e '/^module fitzroy/,/);/s/\bscan_out\b,\?//' -e 's/^\( *\)output\(.*\) scan_out;/\1wire\2 scan_out;/' \
	    $(1) | perl -0pe 's/,(\s*\);)/$$1/' > $$folder/in/net.v && \
	cp -r $(2) $$folder/in/stages && \
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $$folder/in/ref.findings && echo dont_care || echo free) && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'fitzroy'"; \
	  echo "verilog_design2_top: 'fitzroy'"; \
	  echo "liberty_files: [$$(echo $$libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_cfg']"; \
	  echo "reset: {rst_core_n: 0, rst_cfg_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: 8"; \
	  echo "report_json: 'report.json'"; \
	} > $$folder/job.yaml && \
	cd $$folder && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status; }
endef
