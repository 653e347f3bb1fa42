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
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif
SDC_FILES := $(wildcard constraints/*.sdc)
SDC_HELPER := /opt/signoff/sdc.tcl
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLVT_LIMIT_PCT := 25

FORCE:
.PHONY: FORCE synth synth-counts vt-synth vt-placed sim bench model equiv early flow-checks ci power-sources signoff project-checks \
    handoff-set signoff-1.0 clean-ci

include tools/tools.mk

# Layout, four threads a run as for every tool
PNR_THREADS := $(TOOL_THREADS)
export NUM_CORES := $(TOOL_THREADS)
include tools/pnr.mk
include tools/backend.mk
include tools/checks.mk

PLACED_DEF ?= $(PNR_RESULTS)/4_3_place.def
FINAL_DEF ?= $(PNR_RESULTS)/6_final.def
FINAL_GDS ?= $(PNR_RESULTS)/6_final.gds

# Synthesis
#
# Each stage below keeps a sha256 of its inputs and command beside its output (scripts/stamp),
# and is redone when that changes, whatever the files' dates.
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_RUN = $(call synth_command,$(TOP),$(SYNTH_DIR),constraints/func.sdc,flat,$(RTL_FILES))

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
COUNT_RUN = $(call synth_command,$(TOP),$(COUNT_DIR),constraints/func.sdc,units,$(RTL_FILES))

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

# Constraints and taps on the placed design
EARLY_DIR := $(BUILD)/ci-early

early: $(PLACED_DEF)
	@mkdir -p $(EARLY_DIR)
	@echo "early sign-off of $(PLACED_DEF), log in $(EARLY_DIR)/early.log"
	@status=0; signoff run $(CONFIG) -j $(TOOL_THREADS) --out $(EARLY_DIR)/signoff --early $(PLACED_DEF) \
	    > $(EARLY_DIR)/early.log 2>&1 || status=$$?; \
	    grep -E "^(PASS|FAIL|N/A|OPEN)|^SIGNOFF" $(EARLY_DIR)/early.log || true; exit $$status

# Placed design: unconstrained endpoints, constraints that match nothing, macros and supplies
FLOW_CHECK_DIR := $(BUILD)/ci-place

flow-checks: $(PLACED_DEF)
	@mkdir -p $(FLOW_CHECK_DIR)
	@status=0; $(call placed_check_command,$(PLACED_DEF),$(FLOW_CHECK_DIR)) > $(FLOW_CHECK_DIR)/checks.log 2>&1 || status=$$?; \
	    grep -E "^placed_check:" $(FLOW_CHECK_DIR)/checks.log || true; exit $$status

# Continuous integration
CI_STEPS := bench:45 model:2 synth:10 vt-synth:2:synth place:25:synth flow-checks:5:place vt-placed:2:place \
    equiv:25:place early:20:place floorplan-check:5:place eco-bench:30 eco-reset-x-rtl:20 tap-example:10

ci:
	@MAKE='$(MAKE) PNR_DIR=$(BUILD)/ci-pnr' scripts/ci_run $(BUILD)/ci-run $(CI_STEPS)

# The grid's bump sources, as the power grid stage found them, for the sign-off configuration
power-sources: $(PNR_RESULTS)/power_sources.toml
	cp $< signoff/$(TOP).power.toml

# Release 1.1: the ECO on the routed 1.0 layout
#
# make eco-sources copies the 1.0 RTL, bench and design.json to $(ECO_DIR)/src and applies the
# patches in eco/; the 1.0 files stay as they are. The patched RTL is synthesized on its own, and
# the ECO stage edits the rebuilt 1.0 layout in metal only (tools/eco.mk).
ECO_DIR ?= $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_SOURCES_IN := $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) tb/kvc_tb.f design.json $(ECO_PATCHES) \
    scripts/eco_sources.py

.PHONY: eco-sources eco-synth eco-bench eco-reset-x-rtl eco-base-check tap-example eco-equiv

eco-sources: $(ECO_DIR)/design.json

$(ECO_DIR)/sources.sha256: FORCE
	@scripts/stamp $@ 'eco sources $(ECO_PATCHES)' $(ECO_SOURCES_IN)

$(ECO_DIR)/design.json: $(ECO_DIR)/sources.sha256
	@python3 scripts/eco_sources.py --out $(ECO_DIR) $(ECO_PATCHES)

$(ECO_RTL_FILES): $(ECO_DIR)/design.json ;

include tools/eco.mk

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_SYNTH_RUN = $(call synth_command,$(TOP),$(ECO_SYNTH_DIR),constraints/func.sdc,flat,$(ECO_RTL_FILES))

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DIR)/design.json FORCE
	@scripts/stamp $@ '$(ECO_SYNTH_RUN)' tools/synth.tcl $(ECO_RTL_FILES) $(SDC_FILES) $(SDC_HELPER)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "synthesis of the patched $(TOP), log in $(ECO_SYNTH_DIR)/synth.log"
	@rm -rf $(ECO_SYNTH_DIR)/stages
	@$(ECO_SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

# The rebuilt 1.0 layout, on which the ECO works, is the one that release 1.0 signed off
eco-base-check: $(FINAL_DEF) $(FINAL_GDS)
	@sha256sum --strict -c eco/release-1.0.sha256

# Equivalence of the ECO's final netlist with the patched RTL, as make equiv proves 1.0
eco-equiv: $(ECO_RESULTS)/6_final.v $(ECO_SYNTH_NETLIST)
	@$(MAKE) equiv EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_NETLIST=$(ECO_RESULTS)/6_final.v EQUIV_SYNTH=$(ECO_SYNTH_NETLIST) \
	    EQUIV_RTL='$(ECO_RTL_FILES)'

# Four-state reset check of the patched RTL
eco-reset-x-rtl: $(ECO_DIR)/design.json
	@$(MAKE) reset-x-rtl XCHECK_RTL='$(ECO_RTL_FILES)' XCHECK_DIR=$(ECO_DIR)/checks/xcheck

# The TAP examples of the test description on the patched RTL
tap-example: $(ECO_DIR)/design.json
	@$(call tap_example_command,$(ECO_RTL_FILES),$(ECO_DIR)/checks/tap_example.log)

# The patched bench on the patched RTL, as sign-off runs it
ECO_BENCH_DIR ?= $(BUILD)/ci-eco-bench

eco-bench: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) -D eco=$(ECO_DIR) -j $(TOOL_THREADS) --out $(ECO_BENCH_DIR) --only lock,design,bench

# The project's own checks on the final layout: what the sign-off command doesn't measure
FINAL_NETLIST ?= $(PNR_RESULTS)/6_final.v
FINAL_CHAINS ?= $(PNR_RESULTS)/chains.json
PROJECT_CHECK_DIR ?= $(BUILD)

project-checks: $(FINAL_DEF) $(FINAL_NETLIST)
	@status=0; \
	    tclsh scripts/vt_mix.tcl $(FINAL_DEF) $(SLVT_LIMIT_PCT) || status=1; \
	    python3 scripts/check_chains.py --netlist $(FINAL_NETLIST) --chains $(FINAL_CHAINS) || status=1; \
	    python3 scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --chains $(FINAL_CHAINS) \
	        --work $(PROJECT_CHECK_DIR)/scan-shift || status=1; \
	    $(MAKE) reset-x-rtl XCHECK_RTL='$(XCHECK_RTL)' XCHECK_DIR=$(PROJECT_CHECK_DIR)/xcheck || status=1; \
	    $(MAKE) reset-x-netlist XCHECK_NETLIST=$(FINAL_NETLIST) XCHECK_DIR=$(PROJECT_CHECK_DIR)/xcheck/final || status=1; \
	    if [ $$status -ne 0 ]; then echo "project checks: FAIL"; exit 1; fi; echo "project checks: PASS"

# Hand-off set: the views under the block's own names, the chain description, and views.txt with
# each file's sha256, the checkout's commit and the sign-off report's verdict
HANDOFF_RESULTS ?= $(ECO_RESULTS)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_VIEWS = $(HANDOFF_RESULTS)/6_final.gds $(foreach corner,slow typical fast,$(HANDOFF_RESULTS)/$(TOP)_$(corner).lib)
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(TOP)-eco/report.json

handoff: handoff-set

handoff-set: $(HANDOFF_VIEWS) $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_RESULTS)/6_final.v
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/chain_description.py --netlist $(HANDOFF_RESULTS)/6_final.v --def $(HANDOFF_RESULTS)/6_final.def \
	    --chains $(FINAL_CHAINS) --out $(HANDOFF_DIR)/$(TOP)_chains.csv
	python3 scripts/handoff_views.py --results $(HANDOFF_RESULTS) --chains $(HANDOFF_DIR)/$(TOP)_chains.csv \
	    --out $(HANDOFF_DIR) --signoff-report $(SIGNOFF_REPORT)

# Sign-off outside CI. make signoff judges release 1.1: it rebuilds the 1.0 layout, applies the
# ECO, and runs the sign-off command on the ECO's configuration while the project's own checks run
# on the ECO's layout, then writes the hand-off set from it. make signoff-1.0 does the same for the
# 1.0 layout, with its hand-off set in $(BUILD)/handoff-1.0. SIGNOFF_FLAGS=--record writes the
# run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# $(call signoff_with_checks,CONFIG,LOG,CHECK ARGUMENTS): both in parallel; either failing fails
signoff_with_checks = status=0; mkdir -p $(BUILD); \
    echo "sign-off of $(1) with -j $(TOOL_THREADS), log in $(2)"; \
    ( signoff run $(1) -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) > $(2) 2>&1 ) & run=$$!; \
    $(MAKE) project-checks $(3) || status=1; \
    wait $$run || status=1; \
    grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" $(2) || tail -n 20 $(2); exit $$status

signoff: eco-base-check eco-layout eco-equiv eco-gds eco-views $(ECO_SYNTH_NETLIST) $(ECO_DIR)/design.json $(FINAL_DEF) \
    $(FINAL_GDS) views
	@$(call signoff_with_checks,$(ECO_CONFIG),$(BUILD)/signoff-eco.log,FINAL_DEF=$(ECO_RESULTS)/6_final.def \
	    FINAL_NETLIST=$(ECO_RESULTS)/6_final.v XCHECK_RTL='$(ECO_RTL_FILES)' PROJECT_CHECK_DIR=$(ECO_DIR)/checks)
	$(MAKE) handoff-set

signoff-1.0: $(FINAL_DEF) $(FINAL_GDS) $(SYNTH_NETLIST) views
	@$(call signoff_with_checks,$(CONFIG),$(BUILD)/signoff-1.0.log,)
	$(MAKE) handoff-set HANDOFF_RESULTS=$(PNR_RESULTS) HANDOFF_DIR=$(BUILD)/handoff-1.0 \
	    SIGNOFF_REPORT=$(BUILD)/signoff/$(TOP)/report.json

clean-ci:
	rm -rf $(BUILD)/ci-run $(BUILD)/ci-bench $(BUILD)/ci-equiv $(BUILD)/ci-early $(BUILD)/ci-place $(BUILD)/ci-pnr \
	    $(BUILD)/ci-eco-bench
