# Wellington-KVC slice: synthesis, layout, checks and sign-off.
# Tool command lines stand in tools/tools.mk, and the layout's targets in tools/pnr.mk.

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules --no-print-directory
.DEFAULT_GOAL := synth

TOP := kvc_slice
BUILD := build
CONFIG := signoff/$(TOP).toml
CONFIG_1150 := signoff/$(TOP)_1150.toml
DESIGN_1150 := $(BUILD)/design_1150.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif
SDC_FILES := $(wildcard constraints/*.sdc)
# One layout serves both speed grades. It is built to the faster grade's constraints, whose
# period and port budgets are the tighter ones; hold does not depend on the period.
FLOW_SDC := constraints/func_1150.sdc
SDC_HELPER := /opt/signoff/sdc.tcl
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLVT_LIMIT_PCT := 25

# Sub-makes are named through SUB_MAKE, so that make -n shows a whole sign-off without running one
SUB_MAKE = $(MAKE)

FORCE:
.PHONY: FORCE synth synth-counts vt-synth vt-placed sim bench model equiv early flow-checks ci power-sources signoff project-checks \
    handoff-set power-breakdown clean-ci

include tools/tools.mk

# Layout, four threads a run as for every tool
PNR_THREADS := $(TOOL_THREADS)
PNR_SDC := $(FLOW_SDC)
export NUM_CORES := $(TOOL_THREADS)
include tools/pnr.mk
include tools/backend.mk
include tools/checks.mk

PLACED_DEF ?= $(PNR_RESULTS)/4_3_place.def
FINAL_DEF ?= $(PNR_RESULTS)/6_final.def
FINAL_GDS ?= $(PNR_RESULTS)/6_final.gds
FINAL_NETLIST ?= $(PNR_RESULTS)/6_final.v
FINAL_CHAINS ?= $(PNR_RESULTS)/chains.json

# The scan stitch writes the chains beside its DEF
$(PNR_RESULTS)/chains.json: $(PNR_RESULTS)/4_2_scan_stitch.def ;

# Synthesis
#
# Each stage below keeps a sha256 of its inputs and command beside its output (scripts/stamp),
# and is redone when that changes, whatever the files' dates.
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_RUN = $(call synth_command,$(TOP),$(SYNTH_DIR),$(FLOW_SDC),flat,$(RTL_FILES))

synth: $(SYNTH_NETLIST)
	@grep -h "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log
	@grep -h "worst slack" $(SYNTH_DIR)/results.txt

$(SYNTH_DIR)/inputs.sha256: FORCE
	@scripts/stamp $@ '$(SYNTH_RUN)' tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(SDC_HELPER)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis of $(TOP), log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages
	@$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }

# Cells by unit, from a synthesis that keeps the hierarchy but optimises across it
COUNT_DIR := $(BUILD)/synth_units
COUNT_RUN = $(call synth_command,$(TOP),$(COUNT_DIR),$(FLOW_SDC),units,$(RTL_FILES))

synth-counts: $(COUNT_DIR)/cells_by_module.txt
	@tclsh scripts/unit_counts.tcl $<

$(COUNT_DIR)/inputs.sha256: FORCE
	@scripts/stamp $@ '$(COUNT_RUN)' tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(SDC_HELPER)

$(COUNT_DIR)/cells_by_module.txt: $(COUNT_DIR)/inputs.sha256
	@echo "synthesis by unit, log in $(COUNT_DIR)/synth.log"
	@$(COUNT_RUN) > $(COUNT_DIR)/synth.log 2>&1 || { tail -n 20 $(COUNT_DIR)/synth.log; exit 1; }

# Threshold-voltage mix
vt-synth: $(SYNTH_NETLIST)
	@tclsh scripts/vt_mix.tcl $< $(SLVT_LIMIT_PCT)

vt-placed: $(PLACED_DEF)
	@tclsh scripts/vt_mix.tcl $< $(SLVT_LIMIT_PCT)

# Testbench and reference model. make sim TEST=bist SEED=3 runs one test in four states.
TEST ?= workload
SEED ?= 1
SIM_MODELS := tb/kvc_fault_pkg.sv $(wildcard tb/models/*.sv)

sim:
	$(call sim_command,+test=$(TEST) +seed=$(SEED),$(SEED))

BENCH_DIR := $(BUILD)/ci-bench

bench:
	@diff <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))') \
	    <(grep -v '^[[:space:]]*$$' tb/kvc_tb.f) > /dev/null \
	    || { echo "design.json lists other testbench files than tb/kvc_tb.f"; exit 1; }
	signoff run $(CONFIG) -j $(TOOL_THREADS) --out $(BENCH_DIR) --only lock,design,bench,coverage,mutants

model:
	python3 -m unittest discover -s model

# Equivalence of the placed netlist with the RTL, with scan held off.
# EQUIV_NETLIST=$(SYNTH_NETLIST) proves the synthesized netlist instead.
EQUIV_DIR ?= $(BUILD)/ci-equiv
EQUIV_NETLIST ?= $(PNR_RESULTS)/4_3_place.v
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_SYNTH ?= $(SYNTH_NETLIST)
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(ASAP7_LIB)/$(macro).lib)
EQUIV_REFERENCE = $(call equiv_reference_command,$(EQUIV_DIR)/in/ref.v)

equiv: $(EQUIV_DIR)/passed

# The placement stage writes its netlist beside its DEF
$(PNR_RESULTS)/4_3_place.v: $(PLACED_DEF) ;

$(EQUIV_DIR)/in/ref.v.sha256: FORCE
	@scripts/stamp $@ '$(EQUIV_REFERENCE)' $(EQUIV_RTL)

$(EQUIV_DIR)/in/ref.v: $(EQUIV_DIR)/in/ref.v.sha256
	@$(EQUIV_REFERENCE) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }

$(EQUIV_DIR)/in/net.v.sha256: $(EQUIV_NETLIST) FORCE
	@scripts/stamp $@ 'drop scan_out' $(EQUIV_NETLIST) scripts/drop_ports.tcl

$(EQUIV_DIR)/in/net.v: $(EQUIV_DIR)/in/net.v.sha256
	@tclsh scripts/drop_ports.tcl $(EQUIV_NETLIST) $@ $(TOP) scan_out

$(EQUIV_DIR)/in/stages: $(EQUIV_SYNTH)
	@mkdir -p $(@D)
	@rm -rf $@
	@cp -r $(dir $(EQUIV_SYNTH))stages $@

export equiv_job
$(EQUIV_DIR)/job.yaml: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "$$equiv_job" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQUIV_DIR)/passed.sha256: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/job.yaml FORCE
	@scripts/stamp $@ '$(call equiv_command,$(EQUIV_DIR))' $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/job.yaml

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/passed.sha256
	@rm -f $@
	@echo "equivalence of $(EQUIV_NETLIST) with the RTL, log in $(EQUIV_DIR)/equiv.log"
	@status=0; ( $(call equiv_command,$(EQUIV_DIR)) ) > $(EQUIV_DIR)/run.log 2>&1 || status=$$?; tail -n 5 $(EQUIV_DIR)/run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: FAIL, exit $$status"; exit 1; fi
	@cp $(EQUIV_DIR)/passed.sha256 $@

EARLY_DIR := $(BUILD)/ci-early

# The 1.15 GHz grade's design description, from the 1.0 GHz grade's design.json
$(DESIGN_1150): design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@

# Constraints and taps of both speed grades on the placed design
early: $(PLACED_DEF) $(DESIGN_1150)
	@mkdir -p $(EARLY_DIR)
	@status=0; for config in $(CONFIG) $(CONFIG_1150); do \
	    name=$$(basename $$config .toml); \
	    echo "early sign-off of $(PLACED_DEF) by $$config, log in $(EARLY_DIR)/$$name.log"; \
	    signoff run $$config -j $(TOOL_THREADS) --out $(EARLY_DIR)/$$name --early $(PLACED_DEF) \
	        > $(EARLY_DIR)/$$name.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL|N/A|OPEN)|^SIGNOFF" $(EARLY_DIR)/$$name.log || true; done; exit $$status

# Placed design: unconstrained endpoints, constraints that match nothing, macros and supplies
FLOW_CHECK_DIR := $(BUILD)/ci-place

flow-checks: $(PLACED_DEF)
	@mkdir -p $(FLOW_CHECK_DIR)
	@status=0; $(call placed_check_command,$(PLACED_DEF),$(FLOW_CHECK_DIR)) > $(FLOW_CHECK_DIR)/checks.log 2>&1 || status=$$?; \
	    grep -E "^placed_check:" $(FLOW_CHECK_DIR)/checks.log || true; exit $$status

# Continuous integration
CI_STEPS := bench:45 model:2 synth:10 vt-synth:2:synth place:25:synth flow-checks:5:place vt-placed:2:place \
    equiv:25:place early:30:place floorplan-check:5:place reset-x-rtl:20 tap-example:10 \
    quantizer-equiv:5 quantizer-equiv-fault:5

ci:
	@MAKE='$(MAKE) PNR_DIR=$(BUILD)/ci-pnr' scripts/ci_run $(BUILD)/ci-run $(CI_STEPS)

# The grid's bump sources, as the power grid stage found them, for the sign-off configuration
power-sources: $(PNR_RESULTS)/power_sources.toml
	cp $< signoff/$(TOP).power.toml

# Earlier releases, rebuilt from their release commits
#
# Release 1.3's layout holds the ports, pins and outline of both [frozen] tables and shows the
# quiet-macro proof failing, and release 1.2's gives the pin table and the quantizer's reference.
# Each is rebuilt in its own folder from its release commit, so this needs the repository's
# history, and must equal the layout of that release's run. Variables of this make stay out of
# the inner one.
RELEASE_1_2_COMMIT := 47d4e9aa616e7ba61bb382aa0c13a3b092446801
RELEASE_1_2_DIR := $(BUILD)/release-1.2
RELEASE_1_2_RESULTS := $(RELEASE_1_2_DIR)/src/build/pnr/results
RELEASE_1_3_COMMIT := a80dd01b55512c35a8f214935e5ced09d12245dc
RELEASE_1_3_DIR := $(BUILD)/release-1.3
RELEASE_1_3_RESULTS := $(RELEASE_1_3_DIR)/src/build/pnr/results

# $(call release_rules,VERSION,COMMIT,DIR,RESULTS)
define release_rules
.PHONY: release-$(1) release-$(1)-check

release-$(1): $(3)/matched

$(3)/src/Makefile:
	@rm -rf $(3)/src
	@mkdir -p $(3)/src
	git archive --format=tar $(2) | tar -x -C $(3)/src

$(3)/matched: $(3)/src/Makefile signoff/release-$(1).sha256
	@rm -f $$@
	@echo "release $(1) from $(2), log in $(3)/build.log"
	@env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL $$(SUB_MAKE) -C $(3)/src finish gds \
	    > $(3)/build.log 2>&1 || { tail -n 20 $(3)/build.log; exit 1; }
	@$$(SUB_MAKE) release-$(1)-check
	@touch $$@

release-$(1)-check:
	@cd $(4) && sha256sum --strict -c $$(abspath signoff/release-$(1).sha256)
endef

$(eval $(call release_rules,1.2,$(RELEASE_1_2_COMMIT),$(RELEASE_1_2_DIR),$(RELEASE_1_2_RESULTS)))
$(eval $(call release_rules,1.3,$(RELEASE_1_3_COMMIT),$(RELEASE_1_3_DIR),$(RELEASE_1_3_RESULTS)))

.PHONY: tap-example

# The pin table that places every pin where release 1.2 has it (and 1.1 before it), regenerated
# from the rebuilt 1.2 layout; make pin-table-check fails when the committed table differs from it
PIN_TABLE := flow/pins_release_1_2.txt
PIN_TABLE_SOURCE := the layout of release 1.2 (commit 47d4e9a), as make release-1.2 rebuilds it

.PHONY: pin-table pin-table-check

pin-table: $(RELEASE_1_2_DIR)/matched
	@$(call pin_table_command,$(RELEASE_1_2_RESULTS)/6_final.def,$(PIN_TABLE),$(PIN_TABLE_SOURCE)) \
	    > $(RELEASE_1_2_DIR)/pin_table.log 2>&1 || { tail -n 5 $(RELEASE_1_2_DIR)/pin_table.log; exit 1; }
	@grep "^pin_table:" $(RELEASE_1_2_DIR)/pin_table.log

pin-table-check:
	@test -f $(RELEASE_1_2_RESULTS)/6_final.def || { echo "pin table: FAIL no 1.2 layout, make release-1.2 builds it"; exit 1; }
	@$(call pin_table_command,$(RELEASE_1_2_RESULTS)/6_final.def,$(RELEASE_1_2_DIR)/pins.txt,$(PIN_TABLE_SOURCE)) \
	    > $(RELEASE_1_2_DIR)/pin_table.log 2>&1 || { tail -n 5 $(RELEASE_1_2_DIR)/pin_table.log; exit 1; }
	@cmp -s $(RELEASE_1_2_DIR)/pins.txt $(PIN_TABLE) || { echo "pin table: FAIL $(PIN_TABLE) differs from the 1.2 layout"; exit 1; }
	@echo "pin table: PASS $(PIN_TABLE) is the 1.2 layout's"

# The quantizer's RTL against release 1.2's, which differ only in how the group maximum is
# formed: the new RTL is synthesized and proved equal to the 1.2 RTL as a reference.
# quantizer-equiv-fault shows the proof failing on a copy whose clamp gives 2 in place of 3.
UNIT_EQUIV_DIR ?= $(BUILD)/quantizer-equiv
UNIT_EQUIV_RTL ?= rtl/kvc_quantizer.sv
UNIT_EQUIV_FILES := rtl/kvc_pkg.sv rtl/kvc_clock_gate.sv
export UNIT_EQUIV_JOB = $(call unit_equiv_job,kvc_quantizer)

.PHONY: quantizer-equiv quantizer-equiv-fault

quantizer-equiv:
	@rm -rf $(UNIT_EQUIV_DIR) && mkdir -p $(UNIT_EQUIV_DIR)/run/in $(UNIT_EQUIV_DIR)/old $(UNIT_EQUIV_DIR)/synth
	@git show $(RELEASE_1_2_COMMIT):rtl/kvc_quantizer.sv > $(UNIT_EQUIV_DIR)/old/kvc_quantizer.sv
	@echo "kvc_quantizer of $(UNIT_EQUIV_RTL) against release 1.2's, logs in $(UNIT_EQUIV_DIR)"
	@$(call synth_command,kvc_quantizer,$(UNIT_EQUIV_DIR)/synth,none,flat,$(UNIT_EQUIV_FILES) $(UNIT_EQUIV_RTL)) \
	    > $(UNIT_EQUIV_DIR)/synth.log 2>&1 || { tail -n 20 $(UNIT_EQUIV_DIR)/synth.log; exit 1; }
	@cp $(UNIT_EQUIV_DIR)/synth/kvc_quantizer.v $(UNIT_EQUIV_DIR)/run/in/net.v
	@cp -r $(UNIT_EQUIV_DIR)/synth/stages $(UNIT_EQUIV_DIR)/run/in/stages
	@$(call unit_reference_command,kvc_quantizer,$(UNIT_EQUIV_DIR)/run/in/ref.v,$(UNIT_EQUIV_FILES) $(UNIT_EQUIV_DIR)/old/kvc_quantizer.sv) \
	    > $(UNIT_EQUIV_DIR)/reference.log 2>&1 || { tail -n 20 $(UNIT_EQUIV_DIR)/reference.log; exit 1; }
	@printf '%s\n' "$$UNIT_EQUIV_JOB" > $(UNIT_EQUIV_DIR)/run/job.yaml
	@status=0; ( $(call unit_equiv_command,$(UNIT_EQUIV_DIR)/run) ) > $(UNIT_EQUIV_DIR)/run.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ]; then tail -n 3 $(UNIT_EQUIV_DIR)/run.log; echo "quantizer equivalence: FAIL, exit $$status"; exit 1; fi; \
	    echo "quantizer equivalence: PASS, the RTL equals release 1.2's"

quantizer-equiv-fault:
	@mkdir -p $(BUILD)/quantizer-equiv-fault
	@sed "s/? top : 8'd3;/? top : 8'd2;/" rtl/kvc_quantizer.sv > $(BUILD)/quantizer-equiv-fault/kvc_quantizer.sv
	@grep -q "top : 8'd2;" $(BUILD)/quantizer-equiv-fault/kvc_quantizer.sv || { echo "quantizer fault: the clamp was not found"; exit 1; }
	@status=0; $(SUB_MAKE) quantizer-equiv UNIT_EQUIV_DIR=$(BUILD)/quantizer-equiv-fault/run \
	    UNIT_EQUIV_RTL=$(BUILD)/quantizer-equiv-fault/kvc_quantizer.sv > $(BUILD)/quantizer-equiv-fault/check.log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] || ! grep -q "^quantizer equivalence: FAIL" $(BUILD)/quantizer-equiv-fault/check.log; then \
	        echo "quantizer equivalence on a changed clamp: not caught"; exit 1; fi; \
	    echo "quantizer equivalence on a changed clamp: caught"

# The TAP examples of the test description
tap-example:
	@$(call tap_example_command,$(RTL_FILES),$(BUILD)/tap-example/tap_example.log)

# Leakage at SS on the workload's activity from the 1.0 GHz sign-off run, against 10% above release
# 1.2's figure (1.787 mW, measured the same way on the layout and activity of its record run).
# leakage-ss-fault shows the check failing on a copy of the layout with every RVT cell in SLVT.
LEAKAGE_DIR ?= $(BUILD)/leakage
LEAKAGE_DEF ?= $(FINAL_DEF)
LEAKAGE_ACTIVITY ?= $(BUILD)/signoff/$(TOP)-1.5/activity/activity.tcl
LEAKAGE_SS_LIMIT_MW := 1.966

.PHONY: leakage-ss leakage-ss-fault

leakage-ss:
	@mkdir -p $(LEAKAGE_DIR)
	@echo "leakage at SS of $(LEAKAGE_DEF), log in $(LEAKAGE_DIR)/leakage_ss.log"
	@status=0; $(call leakage_command,$(LEAKAGE_DEF),$(LEAKAGE_ACTIVITY),$(LEAKAGE_SS_LIMIT_MW),$(LEAKAGE_DIR)) \
	    > $(LEAKAGE_DIR)/leakage_ss.log 2>&1 || status=$$?; \
	    grep -E "^leakage_ss:" $(LEAKAGE_DIR)/leakage_ss.log || tail -n 20 $(LEAKAGE_DIR)/leakage_ss.log; \
	    if [ $$status -eq 0 ] && ! grep -q "^leakage_ss: PASS" $(LEAKAGE_DIR)/leakage_ss.log; then \
	        echo "leakage_ss: FAIL no PASS line"; exit 1; fi; exit $$status

leakage-ss-fault: $(LEAKAGE_DEF)
	@mkdir -p $(LEAKAGE_DIR)/fault
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(LEAKAGE_DEF) > $(LEAKAGE_DIR)/fault/slvt.def
	@status=0; $(SUB_MAKE) leakage-ss LEAKAGE_DEF=$(LEAKAGE_DIR)/fault/slvt.def LEAKAGE_DIR=$(LEAKAGE_DIR)/fault \
	    > $(LEAKAGE_DIR)/fault/check.log 2>&1 || status=$$?; \
	    grep "^leakage_ss: FAIL" $(LEAKAGE_DIR)/fault/check.log || true; \
	    if [ $$status -eq 0 ] || ! grep -q "^leakage_ss: FAIL total .* is over the limit" $(LEAKAGE_DIR)/fault/check.log; then \
	        echo "leakage check on an all-SLVT layout: not caught"; exit 1; fi; \
	    echo "leakage check on an all-SLVT layout: caught"

# The project's own checks on the final layout: what the sign-off command doesn't measure
PROJECT_CHECK_DIR ?= $(BUILD)

project-checks: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_CHAINS)
	@status=0; \
	    tclsh scripts/vt_mix.tcl $(FINAL_DEF) $(SLVT_LIMIT_PCT) || status=1; \
	    python3 scripts/check_chains.py --netlist $(FINAL_NETLIST) --chains $(FINAL_CHAINS) || status=1; \
	    python3 scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --chains $(FINAL_CHAINS) \
	        --work $(PROJECT_CHECK_DIR)/scan-shift || status=1; \
	    python3 scripts/check_spares.py --def $(FINAL_DEF) || status=1; \
	    $(SUB_MAKE) scan-quiet-proof || status=1; \
	    $(SUB_MAKE) reset-x-rtl XCHECK_DIR=$(PROJECT_CHECK_DIR)/xcheck || status=1; \
	    $(SUB_MAKE) reset-x-netlist XCHECK_NETLIST=$(FINAL_NETLIST) XCHECK_DIR=$(PROJECT_CHECK_DIR)/xcheck/final || status=1; \
	    if [ $$status -ne 0 ]; then echo "project checks: FAIL"; exit 1; fi; echo "project checks: PASS"

# The Liberty views against timing sessions of the routed netlist, on every port at SS, TT and FF
# and at both grades' periods (scripts/liberty_vs_signoff.py, two sessions of each, 1 to 2 hours).
# liberty-check-fault shows it refusing the nominal views of release 1.3 (tests/cases/liberty_nominal).
LIBERTY_CHECK_DIR ?= $(BUILD)/liberty-check
LIBERTY_RESULTS ?= $(PNR_RESULTS)
LIBERTY_CASE := tests/cases/liberty_nominal

.PHONY: liberty-check liberty-check-fault

liberty-check: $(foreach corner,slow typical fast,$(LIBERTY_RESULTS)/$(TOP)_$(corner).lib)
	@mkdir -p $(LIBERTY_CHECK_DIR)
	@echo "Liberty against timing sessions of $(LIBERTY_RESULTS), log in $(LIBERTY_CHECK_DIR)/check.log"
	@python3 scripts/liberty_vs_signoff.py --results $(LIBERTY_RESULTS) --work $(LIBERTY_CHECK_DIR) \
	    --rst $(LIBERTY_CHECK_DIR)/table.rst > $(LIBERTY_CHECK_DIR)/check.log 2>&1 \
	    || { tail -n 20 $(LIBERTY_CHECK_DIR)/check.log; exit 1; }
	@tail -n 1 $(LIBERTY_CHECK_DIR)/check.log

liberty-check-fault:
	@mkdir -p $(LIBERTY_CHECK_DIR)/fault
	@cp $(LIBERTY_CASE)/* $(LIBERTY_CHECK_DIR)/fault/
	@status=0; python3 scripts/liberty_vs_signoff.py --reuse --liberty $(LIBERTY_CHECK_DIR)/fault \
	    --work $(LIBERTY_CHECK_DIR)/fault --corners slow --grades 1150 > $(LIBERTY_CHECK_DIR)/fault/check.log 2>&1 \
	    || status=$$?; tail -n 1 $(LIBERTY_CHECK_DIR)/fault/check.log; \
	    if [ $$status -eq 0 ] || ! grep -q "^liberty_vs_signoff: FAIL" $(LIBERTY_CHECK_DIR)/fault/check.log; then \
	        echo "Liberty check on the nominal views: not caught"; exit 1; fi; \
	    echo "Liberty check on the nominal views: caught"

# Power in scan shift at TT, on the pin activity of the shift simulation's last 400 cycles:
# make shift-power SHIFT_POWER_NETLIST=NETLIST SHIFT_POWER_DIR=DIR, with chains.json and the SPEF
# beside the netlist. A netlist whose macros are accessed in shift (release 1.3) is measured all
# the same, with the simulation's FAIL line shown, but one whose chains don't shift is refused.
SHIFT_POWER_NETLIST ?= $(FINAL_NETLIST)
SHIFT_POWER_DIR ?= $(BUILD)/shift-power
SHIFT_POWER_CHAINS ?= $(dir $(SHIFT_POWER_NETLIST))chains.json
SHIFT_POWER_SPEF ?= $(basename $(SHIFT_POWER_NETLIST)).spef
SHIFT_POWER_SDC := constraints/shift.sdc
SHIFT_POWER_CYCLES := 400
SHIFT_POWER_VCD = $(SHIFT_POWER_DIR)/shift.vcd

.PHONY: shift-power

shift-power: $(SHIFT_POWER_NETLIST) $(SHIFT_POWER_CHAINS) $(SHIFT_POWER_SPEF)
	@mkdir -p $(SHIFT_POWER_DIR)
	@echo "shift simulation of $(SHIFT_POWER_NETLIST), log in $(SHIFT_POWER_DIR)/shift_sim.log"
	@python3 scripts/scan_shift_sim.py --netlist $(SHIFT_POWER_NETLIST) --chains $(SHIFT_POWER_CHAINS) \
	    --work $(SHIFT_POWER_DIR)/sim --vcd $(SHIFT_POWER_VCD) --vcd-cycles $(SHIFT_POWER_CYCLES) \
	    > $(SHIFT_POWER_DIR)/shift_sim.log 2>&1 || true; \
	    grep -E "^(PASS|FAIL|activity:)" $(SHIFT_POWER_DIR)/shift_sim.log || tail -n 20 $(SHIFT_POWER_DIR)/shift_sim.log; \
	    grep -q "^activity:" $(SHIFT_POWER_DIR)/shift_sim.log || { echo "shift_power: FAIL no activity"; exit 1; }; \
	    if grep "^FAIL" $(SHIFT_POWER_DIR)/shift_sim.log | grep -qv "^FAIL scan shift: macro .* has ce_in or we_in not low"; then \
	        echo "shift_power: FAIL the shift simulation failed on more than macro accesses"; exit 1; fi
	@echo "shift power of $(SHIFT_POWER_NETLIST), log in $(SHIFT_POWER_DIR)/shift_power.log"
	@status=0; $(call shift_power_command,$(SHIFT_POWER_NETLIST),$(SHIFT_POWER_SPEF),$(SHIFT_POWER_VCD),$(SHIFT_POWER_SDC),$(SHIFT_POWER_DIR)) \
	    > $(SHIFT_POWER_DIR)/shift_power.log 2>&1 || status=$$?; \
	    grep -E "^shift_power:" $(SHIFT_POWER_DIR)/shift_power.log || tail -n 20 $(SHIFT_POWER_DIR)/shift_power.log; \
	    if [ $$status -eq 0 ] && ! grep -q "^shift_power: PASS" $(SHIFT_POWER_DIR)/shift_power.log; then \
	        echo "shift_power: FAIL no PASS line"; exit 1; fi; exit $$status

# The quiet-macro check of the shift simulation, shown failing on a copy of the final netlist in
# which one macro's ce_in comes from a scan cell again, as in release 1.3
SCAN_QUIET_FAULT_DIR ?= $(BUILD)/scan-quiet-fault

.PHONY: scan-quiet-fault

scan-quiet-fault: $(FINAL_NETLIST) $(FINAL_CHAINS)
	@mkdir -p $(SCAN_QUIET_FAULT_DIR)
	@cp $(FINAL_NETLIST) $(SCAN_QUIET_FAULT_DIR)/6_final.v
	@python3 tests/cases/faults/macro_enable_in_shift.py $(SCAN_QUIET_FAULT_DIR)/6_final.v $(FINAL_CHAINS)
	@status=0; python3 scripts/scan_shift_sim.py --netlist $(SCAN_QUIET_FAULT_DIR)/6_final.v --chains $(FINAL_CHAINS) \
	    --work $(SCAN_QUIET_FAULT_DIR)/sim > $(SCAN_QUIET_FAULT_DIR)/check.log 2>&1 || status=$$?; \
	    grep "^FAIL" $(SCAN_QUIET_FAULT_DIR)/check.log || true; \
	    if [ $$status -eq 0 ] || ! grep -q "^FAIL scan shift: macro .* has ce_in or we_in not low" $(SCAN_QUIET_FAULT_DIR)/check.log; then \
	        echo "quiet-macro check on an enabled macro: not caught"; exit 1; fi; \
	    echo "quiet-macro check on an enabled macro: caught"

# The quiet SRAMs in shift, proved on the final layout's netlist: with scan_en at 1 and every
# other input and register unknown, the timer's three-valued simulation gives 0 at each macro's
# ce_in and we_in (scripts/scan_quiet_proof.tcl). The equivalence check compares with scan_en
# at 0 and the modes hold it by case analysis, so this is the proof of the gating.
# scan-quiet-proof-fault runs it on the 1.3 layout, whose macros take accesses in shift.
SCAN_QUIET_PROOF_DIR ?= $(BUILD)/scan-quiet-proof
scan_quiet_proof_command = SCAN_QUIET_DEF=$(1) $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit scripts/scan_quiet_proof.tcl

.PHONY: scan-quiet-proof scan-quiet-proof-fault

scan-quiet-proof: $(FINAL_DEF)
	@mkdir -p $(SCAN_QUIET_PROOF_DIR)
	@status=0; $(call scan_quiet_proof_command,$(FINAL_DEF)) > $(SCAN_QUIET_PROOF_DIR)/proof.log 2>&1 || status=$$?; \
	    grep "^scan_quiet_proof: " $(SCAN_QUIET_PROOF_DIR)/proof.log || tail -n 20 $(SCAN_QUIET_PROOF_DIR)/proof.log; \
	    if [ $$status -ne 0 ] || ! grep -q "^scan_quiet_proof: PASS" $(SCAN_QUIET_PROOF_DIR)/proof.log; then \
	        echo "scan_quiet_proof: FAIL"; exit 1; fi

scan-quiet-proof-fault: $(RELEASE_1_3_DIR)/matched
	@mkdir -p $(SCAN_QUIET_PROOF_DIR)
	@status=0; $(call scan_quiet_proof_command,$(RELEASE_1_3_RESULTS)/6_final.def) > $(SCAN_QUIET_PROOF_DIR)/fault.log 2>&1 || status=$$?; \
	    grep "^scan_quiet_proof: FAIL" $(SCAN_QUIET_PROOF_DIR)/fault.log || true; \
	    if [ $$status -eq 0 ] || ! grep -q "^scan_quiet_proof: FAIL .* not held at 0" $(SCAN_QUIET_PROOF_DIR)/fault.log; then \
	        echo "quiet-macro proof on the 1.3 layout: not caught"; exit 1; fi; \
	    echo "quiet-macro proof on the 1.3 layout: caught"

# Hand-off set: the views under the block's own names, each grade's constraints, the chain
# description, and views.txt with each file's sha256, the checkout's commit and the sign-off
# reports' verdicts. handoff-set-fault shows the set refusing a 1.0 GHz SDC that clocks the core
# at the 1.15 GHz grade's period.
HANDOFF_RESULTS ?= $(PNR_RESULTS)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_VIEWS = $(HANDOFF_RESULTS)/6_final.gds $(foreach corner,slow typical fast,$(HANDOFF_RESULTS)/$(TOP)_$(corner).lib)
SIGNOFF_REPORTS ?= $(BUILD)/signoff/$(TOP)-1.5/report.json $(BUILD)/signoff/$(TOP)_1150-1.5/report.json

handoff: handoff-set

handoff-set: $(HANDOFF_VIEWS) $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_SDC_FILES)
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/chain_description.py --netlist $(HANDOFF_RESULTS)/6_final.v --def $(HANDOFF_RESULTS)/6_final.def \
	    --chains $(FINAL_CHAINS) --out $(HANDOFF_DIR)/$(TOP)_chains.csv
	python3 scripts/handoff_views.py --results $(HANDOFF_RESULTS) --chains $(HANDOFF_DIR)/$(TOP)_chains.csv \
	    --out $(HANDOFF_DIR) $(addprefix --signoff-report ,$(SIGNOFF_REPORTS))

HANDOFF_FAULT_DIR ?= $(BUILD)/handoff-fault

.PHONY: handoff-set-fault

handoff-set-fault: $(HANDOFF_DIR)/$(TOP)_chains.csv
	@rm -rf $(HANDOFF_FAULT_DIR) && mkdir -p $(HANDOFF_FAULT_DIR)/results
	@for file in $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_RESULTS)/6_final.v \
	    $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_RESULTS)/$(TOP).lef $(HANDOFF_RESULTS)/$(TOP)_*.lib $(HANDOFF_SDC_FILES); do \
	    ln -s $$(realpath $$file) $(HANDOFF_FAULT_DIR)/results/; done
	@rm $(HANDOFF_FAULT_DIR)/results/6_final_func_1000.sdc
	@cp $(HANDOFF_RESULTS)/6_final_func_1150.sdc $(HANDOFF_FAULT_DIR)/results/6_final_func_1000.sdc
	@status=0; python3 scripts/handoff_views.py --results $(HANDOFF_FAULT_DIR)/results --chains $(HANDOFF_DIR)/$(TOP)_chains.csv \
	    --out $(HANDOFF_FAULT_DIR)/set > $(HANDOFF_FAULT_DIR)/check.log 2>&1 || status=$$?; \
	    grep "^FAIL" $(HANDOFF_FAULT_DIR)/check.log || true; \
	    if [ $$status -eq 0 ] || ! grep -q "^FAIL .*6_final_func_1000.sdc clocks clk at .* not the 1.0 GHz grade" $(HANDOFF_FAULT_DIR)/check.log; then \
	        echo "hand-off set with the 1.15 GHz constraints as 1.0 GHz: not caught"; exit 1; fi; \
	    echo "hand-off set with the 1.15 GHz constraints as 1.0 GHz: caught"

$(HANDOFF_DIR)/$(TOP)_chains.csv: ; @test -f $@ || { echo "no $@: make handoff-set writes it"; exit 1; }

# Power of the signed-off layout by part, unit and clock gate, from the sign-off run's folder
POWER_RUN ?= $(BUILD)/signoff/$(TOP)-1.5

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN) --rst $(POWER_RUN)/power_breakdown.rst

# Sign-off outside CI. make signoff builds the layout from the RTL to GDS, with its views and each
# grade's constraints, and rebuilds release 1.3's layout from its release commit for the [frozen]
# tables and the quiet-macro proof's fault. It runs the sign-off command on the configurations of
# both speed grades side by side, each in its own folder, while the project's own checks run on
# the final layout. Then come the leakage check on the 1.0 GHz run's activity, the Liberty check,
# the planted faults of the project's checks, shift power and the hand-off set.
# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# $(call signoff_run,CONFIG,LOG): one configuration in the background; its process id in the shell's $$!
# Two runs side by side take three cores each, so that both fit in memory beside the project checks.
SIGNOFF_JOBS ?= 3
signoff_run = echo "sign-off of $(1) with -j $(SIGNOFF_JOBS), log in $(2)"; \
    ( signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(2) 2>&1 ) &

signoff: release-1.3 finish gds views handoff-sdc $(FINAL_CHAINS) $(DESIGN_1150)
	@status=0; mkdir -p $(BUILD); \
	    $(call signoff_run,$(CONFIG),$(BUILD)/signoff.log) run_1000=$$!; \
	    $(call signoff_run,$(CONFIG_1150),$(BUILD)/signoff_1150.log) run_1150=$$!; \
	    $(SUB_MAKE) project-checks || status=1; \
	    wait $$run_1000 || status=1; \
	    wait $$run_1150 || status=1; \
	    for log in $(BUILD)/signoff.log $(BUILD)/signoff_1150.log; do \
	        echo "== $$log"; grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" $$log || tail -n 20 $$log; done; \
	    exit $$status
	$(SUB_MAKE) leakage-ss
	$(SUB_MAKE) leakage-ss-fault
	$(SUB_MAKE) liberty-check
	$(SUB_MAKE) liberty-check-fault
	$(SUB_MAKE) scan-quiet-fault
	$(SUB_MAKE) scan-quiet-proof-fault
	$(SUB_MAKE) shift-power
	$(SUB_MAKE) shift-power SHIFT_POWER_NETLIST=$(RELEASE_1_3_RESULTS)/6_final.v SHIFT_POWER_DIR=$(BUILD)/shift-power-1.3
	$(SUB_MAKE) handoff-set
	$(SUB_MAKE) handoff-set-fault
	$(SUB_MAKE) handoff-sdc-fault

clean-ci:
	rm -rf $(BUILD)/ci-run $(BUILD)/ci-bench $(BUILD)/ci-equiv $(BUILD)/ci-early $(BUILD)/ci-place $(BUILD)/ci-pnr

# Setup timing of the routed layout by path class and by unit at SS, one folder per mode, on the
# sign-off parasitics. timing-classes-fault shows the tables refusing an endpoint of no class.
TIMING_CLASSES_DIR ?= $(BUILD)/timing-classes/1.2
TIMING_CLASSES_DEF ?= $(FINAL_DEF)
TIMING_CLASSES_SPEF ?= $(BUILD)/signoff/$(TOP)-1.2/parasitics/SS.spef
TIMING_CLASSES_GRADE ?= _1150
TIMING_CLASSES_MODES ?= func capture bist
TIMING_CLASSES_CASE := tests/cases/timing_classes/no_class

.PHONY: timing-classes timing-classes-fault

timing-classes:
	@for file in $(TIMING_CLASSES_DEF) $(TIMING_CLASSES_SPEF); do \
	    test -f $$file || { echo "timing_classes: FAIL no $$file"; exit 1; }; done
	@for mode in $(TIMING_CLASSES_MODES); do \
	    out=$(TIMING_CLASSES_DIR)/$$mode; mkdir -p $$out; \
	    echo "timing classes of $$mode, log in $$out/timing_classes.log"; \
	    TIMING_DEF=$(TIMING_CLASSES_DEF) TIMING_SPEF=$(TIMING_CLASSES_SPEF) TIMING_SDC=constraints/$${mode}$(TIMING_CLASSES_GRADE).sdc \
	        TIMING_CORNER=SS TIMING_MODE=$$mode TIMING_OUT=$$out \
	        $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit scripts/timing_classes.tcl \
	        > $$out/timing_classes.log 2>&1 || { tail -n 20 $$out/timing_classes.log; exit 1; }; \
	    grep -q "^timing_classes: $(TOP) $$mode SS" $$out/timing_classes.log \
	        || { tail -n 20 $$out/timing_classes.log; echo "timing_classes: FAIL no summary line"; exit 1; }; \
	    python3 scripts/timing_classes.py $$out; \
	done

timing-classes-fault:
	@mkdir -p $(TIMING_CLASSES_DIR)/fault
	@status=0; python3 scripts/timing_classes.py $(TIMING_CLASSES_CASE) --rst $(TIMING_CLASSES_DIR)/fault/timing_classes.rst \
	    --json $(TIMING_CLASSES_DIR)/fault/timing_classes.json > $(TIMING_CLASSES_DIR)/fault/check.log 2>&1 || status=$$?; \
	    cat $(TIMING_CLASSES_DIR)/fault/check.log; \
	    if [ $$status -eq 0 ] || ! grep -q "^timing_classes: FAIL endpoint .* falls in no class" $(TIMING_CLASSES_DIR)/fault/check.log; then \
	        echo "timing classes on an endpoint of no class: not caught"; exit 1; fi; \
	    echo "timing classes on an endpoint of no class: caught"
