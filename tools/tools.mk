# Command lines of the synthesis, layout, simulation and equivalence tools.
# The Makefile names only these variables and functions.

TOOLS := gatesyn laypnr poppy eqcheck
TOOL_THREADS := 4

.PHONY: tool-names tool-versions
tool-names:
	@echo $(TOOLS)

tool-versions:
	@gatesyn --version
	@laypnr -version
	@poppy --version
	@eqcheck --version

# Synthesis: $(call synth_command,TOP,OUT_DIR,SDC,flat|units,FILES)
synth_command = gatesyn --run-record $(2)/synth.run.json tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# Testbench on the RTL in four states, with the kit's model of the clock-gate cell:
# $(call sim_command,PLUSARGS,SEED)
sim_command = poppy sim -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $(RTL_FILES) $(SIM_MODELS) -f tb/kvc_tb.f --top kvc_tb --seed $(2) --threads $(TOOL_THREADS) $(1)

# Equivalence of a netlist with the RTL. The reference is the RTL as word-level cells,
# with the scan outputs taken off, because the RTL ties them low until the chains are stitched.
equiv_reference_command = gatesyn ref --top $(TOP) --threads $(TOOL_THREADS) \
    $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --findings $(1).found -o $(1) $(EQUIV_RTL)

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. Only exit 0 is a pass.
equiv_command = cd "$$(realpath $(1))" && eqcheck --config job.yaml

empty :=
space := $(empty) $(empty)
comma := ,
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'tck']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $(TOOL_THREADS)
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'equiv.log'
endef
