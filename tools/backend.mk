# Clock tree, routing, ECO, finish, GDS and hand-off views of kvc_slice, after tools/pnr.mk.
# The stage scripts in flow/ keep to OpenROAD's commands; laypnr's own options stand here.

ROUTE_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it. -max_sink_slew
# keeps the registers' clock edges within the kit's limit, and -latency_as_skew builds the lead
# that cts.tcl asks of the input registers.
CTS_ARGS ?= -max_skew 60 -max_sink_slew 60 -latency_as_skew

BACKEND_COMMON := $(PNR_COMMON) flow/backend_setup.tcl flow/eco_spares.tcl

# laypnr on flow/STAGE.tcl with THREADS threads: $(call backend_run,STAGE,THREADS)
define backend_run
	@mkdir -p $(PNR_RESULTS) $(PNR_REPORTS) $(PNR_LOGS)
	$(PNR_ENV) NUM_CORES=$(2) CTS_ARGS='$(CTS_ARGS)' \
		$(LAYPNR) -threads $(2) -no_splash -exit -log $(PNR_LOGS)/$(1).log flow/$(1).tcl
endef

$(eval $(call stamp_rule,cts,$(PNR_RESULTS)/4_3_place.def $(BACKEND_COMMON) flow/cts.tcl,$(PNR_THREADS) $(CTS_ARGS)))
$(PNR_RESULTS)/5_1_cts.def: $(call pnr_stamp,cts)
	$(call backend_run,cts,$(PNR_THREADS))

$(eval $(call stamp_rule,route,$(PNR_RESULTS)/5_1_cts.def $(BACKEND_COMMON) flow/route.tcl,$(ROUTE_THREADS)))
$(PNR_RESULTS)/5_3_route.def: $(call pnr_stamp,route)
	$(call backend_run,route,$(ROUTE_THREADS))

$(eval $(call stamp_rule,eco,$(PNR_RESULTS)/5_3_route.def $(BACKEND_COMMON) flow/eco.tcl flow/eco_common.tcl,$(ROUTE_THREADS)))
$(PNR_RESULTS)/5_4_eco.def: $(call pnr_stamp,eco)
	$(call backend_run,eco,$(ROUTE_THREADS))

FINAL_FILES := $(addprefix $(PNR_RESULTS)/,6_final.def 6_final.v 6_final.spef 6_final_views.sdc kvc_slice.lef \
	$(foreach mode,func shift capture bist,6_final_$(mode).sdc))

$(eval $(call stamp_rule,finish,$(PNR_RESULTS)/5_4_eco.def $(BACKEND_COMMON) flow/finish.tcl,$(PNR_THREADS)))
$(FINAL_FILES) &: $(call pnr_stamp,finish)
	$(call backend_run,finish,$(PNR_THREADS))

# The GDS, from the cells' own layouts. The SRAMs have none in the platform, so they stay
# black boxes of their LEF's size.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(eval $(call stamp_rule,gds,$(PNR_RESULTS)/6_final.def flow/merge_gds.py $(GDS_LEFS) $(GDS_CELLS)))
$(PNR_RESULTS)/6_final.gds: $(call pnr_stamp,gds)
	$(PYTHON_EXE) flow/merge_gds.py --def $(PNR_RESULTS)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '^fakeram' \
		--out $@.part > $(PNR_LOGS)/gds.log 2>&1 || { cat $(PNR_LOGS)/gds.log; exit 1; }
	@cat $(PNR_LOGS)/gds.log
	mv $@.part $@

# Timing views, one corner a session
VIEW_CORNERS := slow typical fast

VIEW_INPUTS := $(addprefix $(PNR_RESULTS)/,6_final.def 6_final_views.sdc 6_final.spef) flow/settings.tcl flow/views.tcl \
	flow/derate_liberty.py tools/views_timer.tcl
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp_rule,views_$(corner),$(VIEW_INPUTS),$(PNR_THREADS))))
$(PNR_RESULTS)/kvc_slice_%.lib: $(call pnr_stamp,views_%)
	@mkdir -p $(PNR_REPORTS) $(PNR_LOGS)
	RESULTS_DIR=$(PNR_RESULTS) REPORTS_DIR=$(PNR_REPORTS) VIEW_CORNER=$* VIEW_TIMER_TCL=tools/views_timer.tcl \
		NUM_CORES=$(PNR_THREADS) \
		$(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log $(PNR_LOGS)/views_$*.log flow/views.tcl

# Each mode's constraints at each speed grade on the final layout, for the hand-off set, one
# session a mode and grade
HANDOFF_SDC_GRADES := 1000 1150
HANDOFF_SDC_MODES := func shift capture bist
mode_grade_sdc = constraints/$(1)$(if $(filter 1150,$(2)),_1150).sdc
HANDOFF_SDC_FILES := $(foreach grade,$(HANDOFF_SDC_GRADES),$(foreach mode,$(HANDOFF_SDC_MODES),$(PNR_RESULTS)/6_final_$(mode)_$(grade).sdc))

define handoff_sdc_rule
$$(eval $$(call stamp_rule,sdc_$(1)_$(2),$(PNR_RESULTS)/6_final.def $(PNR_RESULTS)/6_final.spef $(PNR_COMMON) flow/handoff_sdc.tcl,$(PNR_THREADS)))
$(PNR_RESULTS)/6_final_$(1)_$(2).sdc: $(call pnr_stamp,sdc_$(1)_$(2))
	@mkdir -p $(PNR_REPORTS)/sdc_$(1)_$(2) $(PNR_LOGS)
	RESULTS_DIR=$(PNR_RESULTS) REPORTS_DIR=$(PNR_REPORTS)/sdc_$(1)_$(2) SDC_FILE=$(call mode_grade_sdc,$(1),$(2)) \
		SDC_MODE=$(1) SDC_GRADE=$(2) NUM_CORES=$(PNR_THREADS) $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit \
		-log $(PNR_LOGS)/sdc_$(1)_$(2).log flow/handoff_sdc.tcl
endef
$(foreach grade,$(HANDOFF_SDC_GRADES),$(foreach mode,$(HANDOFF_SDC_MODES),$(eval $(call handoff_sdc_rule,$(mode),$(grade)))))

# The reference check refusing the BIST constraints of the finish stage's session, whose
# reference register BIST mode gates off on this layout
.PHONY: handoff-sdc-fault
handoff-sdc-fault: $(PNR_RESULTS)/6_final_bist.sdc
	@mkdir -p $(PNR_REPORTS)/sdc_fault
	@status=0; RESULTS_DIR=$(PNR_RESULTS) REPORTS_DIR=$(PNR_REPORTS)/sdc_fault SDC_FILE=$(PNR_RESULTS)/6_final_bist.sdc \
		SDC_MODE=bist SDC_GRADE=fault NUM_CORES=$(PNR_THREADS) $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit \
		-log $(PNR_LOGS)/sdc_fault.log flow/handoff_sdc.tcl > /dev/null 2>&1 || status=$$?; \
		rm -f $(PNR_RESULTS)/6_final_bist_fault.sdc.part $(PNR_RESULTS)/6_final_bist_fault.sdc; \
		grep "handoff_sdc: reference register" $(PNR_LOGS)/sdc_fault.log || true; \
		if [ $$status -eq 0 ] || ! grep -q "handoff_sdc: reference register .* has no clock in bist mode" $(PNR_LOGS)/sdc_fault.log; then \
			echo "hand-off SDC with a gated reference register: not caught"; exit 1; fi; \
		echo "hand-off SDC with a gated reference register: caught"

.PHONY: cts route eco finish gds views handoff-sdc handoff
cts: $(PNR_RESULTS)/5_1_cts.def
route: $(PNR_RESULTS)/5_3_route.def
eco: $(PNR_RESULTS)/5_4_eco.def
finish: $(PNR_RESULTS)/6_final.def
gds: $(PNR_RESULTS)/6_final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(PNR_RESULTS)/kvc_slice_$(corner).lib)
handoff-sdc: $(HANDOFF_SDC_FILES)
handoff: gds views handoff-sdc
