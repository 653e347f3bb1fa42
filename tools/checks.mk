# Four-state reset check in poppy: reset-x-rtl on the RTL, reset-x-netlist on XCHECK_NETLIST.
# Both pass only on exit 0 together with the bench's PASS line.

XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_NETLIST ?= $(BUILD)/synth/$(TOP).v
XCHECK_BENCH := tests/reset_x/kvc_reset_x_tb.sv
XCHECK_MODELS := tb/kvc_fault_pkg.sv $(wildcard tb/models/*.sv)
XCHECK_SECONDS := 1200

CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_SEQ := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_FILES := $(addprefix $(CELL_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

.PHONY: reset-x reset-x-rtl reset-x-netlist

reset-x: reset-x-rtl reset-x-netlist

# $(call xcheck_run,NAME,SOURCES): run the bench, keep the log, insist on the PASS line
xcheck_run = mkdir -p $(XCHECK_DIR) && echo "reset X check of $(1), log in $(XCHECK_DIR)/$(1).log"; \
    status=0; timeout $(XCHECK_SECONDS) poppy sim $(2) $(XCHECK_BENCH) --top kvc_reset_x_tb \
    --threads $(TOOL_THREADS) --timescale 1ns/1ps > $(XCHECK_DIR)/$(1).log 2>&1 || status=$$?; \
    grep -E "reset X check:| is unknown " $(XCHECK_DIR)/$(1).log || tail -n 3 $(XCHECK_DIR)/$(1).log; \
    if [ $$status -eq 124 ]; then echo "reset X check of $(1): FAIL, timed out after $(XCHECK_SECONDS) s"; exit 1; fi; \
    if [ $$status -ne 0 ]; then echo "reset X check of $(1): FAIL, exit $$status"; exit 1; fi; \
    grep -q "^reset X check: PASS" $(XCHECK_DIR)/$(1).log || { echo "reset X check of $(1): FAIL, no PASS line"; exit 1; }

reset-x-rtl: $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_BENCH) $(CELL_SEQ)
	@$(call xcheck_run,rtl,$(XCHECK_RTL) $(XCHECK_MODELS) -v $(CELL_SEQ))

# The kit models its cells in RVT only. The LVT and SLVT cells of a netlist behave alike, so they
# run on copies renamed to their suffixes, without the UDPs that the RVT files already hold.
XCHECK_VT_CELLS := $(XCHECK_DIR)/cells/lvt.v $(XCHECK_DIR)/cells/slvt.v

$(XCHECK_DIR)/cells/lvt.v: $(CELL_FILES)
	@mkdir -p $(@D)
	@cat $^ | sed -e '/^[[:space:]]*primitive /,/^[[:space:]]*endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

$(XCHECK_DIR)/cells/slvt.v: $(CELL_FILES)
	@mkdir -p $(@D)
	@cat $^ | sed -e '/^[[:space:]]*primitive /,/^[[:space:]]*endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $@

reset-x-netlist: $(XCHECK_NETLIST) $(XCHECK_MODELS) $(XCHECK_BENCH) $(CELL_FILES) $(XCHECK_VT_CELLS)
	@$(call xcheck_run,netlist,$(XCHECK_NETLIST) $(XCHECK_MODELS) $(addprefix -v ,$(CELL_FILES) $(XCHECK_VT_CELLS)) -nospecify)

# One run of the testbench on a netlist, with the kit's cell models and no delays:
# make netlist-run NETLIST_RUN_NETLIST=NETLIST NETLIST_RUN_DESIGN=DESIGN.json NETLIST_RUN_ARGS='+test=NAME'
# The bench's files come from the design file's bench list, and the run passes only on its PASS line.
NETLIST_RUN_DIR ?= $(BUILD)/netlist-run
NETLIST_RUN_NETLIST ?= $(PNR_RESULTS)/6_final.v
NETLIST_RUN_DESIGN ?= design.json
NETLIST_RUN_ARGS ?= +test=workload
NETLIST_RUN_SEED ?= 1
NETLIST_RUN_SECONDS := 1800

.PHONY: netlist-run
netlist-run: $(NETLIST_RUN_NETLIST) $(XCHECK_MODELS) $(CELL_FILES) $(XCHECK_VT_CELLS)
	@mkdir -p $(NETLIST_RUN_DIR)
	@bench=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	    $(NETLIST_RUN_DESIGN)); \
	    echo "$(NETLIST_RUN_ARGS) on $(NETLIST_RUN_NETLIST), log in $(NETLIST_RUN_DIR)/run.log"; \
	    status=0; timeout $(NETLIST_RUN_SECONDS) poppy sim $(NETLIST_RUN_NETLIST) $(XCHECK_MODELS) \
	    $(addprefix -v ,$(CELL_FILES) $(XCHECK_VT_CELLS)) -nospecify $$bench --top kvc_tb --seed $(NETLIST_RUN_SEED) \
	    --threads $(TOOL_THREADS) --timescale 1ns/1ps $(NETLIST_RUN_ARGS) > $(NETLIST_RUN_DIR)/run.log 2>&1 || status=$$?; \
	    grep -E "BENCH (PASS|FAIL)|ERROR|error" $(NETLIST_RUN_DIR)/run.log | head -n 20 || tail -n 5 $(NETLIST_RUN_DIR)/run.log; \
	    if [ $$status -ne 0 ]; then echo "netlist run: FAIL, exit $$status"; exit 1; fi; \
	    tail -n 3 $(NETLIST_RUN_DIR)/run.log | grep -q "BENCH PASS" || { echo "netlist run: FAIL, no PASS line"; exit 1; }; \
	    echo "netlist run: PASS"

# The TAP examples of the test description, replayed on RTL: $(call tap_example_command,RTL FILES,LOG)
TAP_EXAMPLE_BENCH := tests/tap_example/kvc_tap_example_tb.sv
tap_example_command = mkdir -p $(dir $(2)); status=0; \
    timeout 600 poppy sim -v $(CELL_SEQ) $(1) $(XCHECK_MODELS) $(TAP_EXAMPLE_BENCH) --top kvc_tap_example_tb \
    --seed 1 --threads $(TOOL_THREADS) --timescale 1ns/1ps > $(2) 2>&1 || status=$$?; \
    grep -E "^tap example:" $(2) || tail -n 5 $(2); \
    if [ $$status -ne 0 ]; then echo "tap example: FAIL, exit $$status, log in $(2)"; exit 1; fi; \
    grep -q "^tap example: PASS" $(2) || { echo "tap example: FAIL, no PASS line in $(2)"; exit 1; }

# Leakage of a routed DEF on a sign-off run's activity, against a limit:
# $(call leakage_command,DEF,ACTIVITY,LIMIT_MW,REPORT_DIR). The routed DEF stands in for the
# sign-off run's odb, which is of another database schema than laypnr reads.
leakage_command = LEAKAGE_DEF=$(1) LEAKAGE_ACTIVITY=$(2) LEAKAGE_LIMIT_MW=$(3) LEAKAGE_REPORT=$(4)/leakage_ss.rpt \
    $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit scripts/leakage_ss.tcl

# Pin table of a layout for flow/pins.tcl: $(call pin_table_command,DEF,OUT,SOURCE WORDS)
pin_table_command = PIN_TABLE_DEF=$(1) PIN_TABLE_OUT=$(2) PIN_TABLE_SOURCE='$(3)' \
    $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit scripts/pin_table.tcl

# A unit's RTL against an earlier release's RTL of it: the new RTL synthesized (with its stages as
# hints), the old one as gatesyn's word-level reference. Only exit 0 of eqcheck is a pass.
# $(call unit_reference_command,TOP,OUT,FILES) and $(call unit_equiv_command,DIR), with the job
# from $(call unit_equiv_job,TOP) written to DIR/job.yaml
unit_reference_command = gatesyn ref --top $(1) --threads $(TOOL_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
    --findings $(2).found -o $(2) $(3)

unit_equiv_command = cd "$$(realpath $(1))" && timeout 1800 eqcheck --config job.yaml

define unit_equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: $(TOOL_THREADS)
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'equiv.log'
endef

# Power in scan shift at TT of a routed netlist on a VCD of the shift simulation:
# $(call shift_power_command,NETLIST,SPEF,VCD,SDC,REPORT_DIR)
shift_power_command = SHIFT_POWER_NETLIST=$(1) SHIFT_POWER_SPEF=$(2) SHIFT_POWER_VCD=$(3) SHIFT_POWER_SDC=$(4) \
    SHIFT_POWER_REPORT=$(5)/shift_power.rpt $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit scripts/shift_power.tcl
