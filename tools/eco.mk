# Release 1.4: the functional ECO on the routed 1.3 layout, then fill, GDS and views of its own,
# after tools/backend.mk. The ECO's files keep the flow's final names in their own folder.

ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_RESULTS := $(ECO_PNR_DIR)/results
ECO_REPORTS := $(ECO_PNR_DIR)/reports
ECO_LOGS := $(ECO_PNR_DIR)/logs
ECO_STAMPS := $(ECO_RESULTS)/stamps
ECO_START_DEF := $(RELEASE_1_3_RESULTS)/6_final.def
ECO_START_NETLIST := $(RELEASE_1_3_RESULTS)/6_final.v
ECO_ENDPOINTS := eco/endpoints.txt
ECO_ENV := RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) SDC_FILE=$(PNR_SDC)
ECO_LEFS := $(GDS_LEFS)

# The patch: the changed cones of the patched RTL's netlist, as Tcl for the ECO stage
ECO_PATCH := $(ECO_RESULTS)/eco_patch.tcl
ECO_PATCH_RUN = python3 flow/eco_patch.py --synth $(ECO_SYNTH_NETLIST) --final $(ECO_START_NETLIST) --def $(ECO_START_DEF) \
	$(addprefix --lef ,$(ECO_LEFS)) --endpoints $(ECO_ENDPOINTS) --no-anchor '*.first_stage*' --out $(ECO_PATCH)

$(ECO_STAMPS)/eco_patch.sha256: $(RELEASE_1_3_DIR)/matched $(ECO_SYNTH_NETLIST) FORCE
	@scripts/stamp $@ '$(ECO_PATCH_RUN)' $(ECO_SYNTH_NETLIST) $(ECO_START_NETLIST) $(ECO_START_DEF) $(ECO_ENDPOINTS) flow/eco_patch.py

$(ECO_PATCH): $(ECO_STAMPS)/eco_patch.sha256
	@mkdir -p $(ECO_LOGS)
	$(ECO_PATCH_RUN) > $(ECO_LOGS)/eco_patch.log 2>&1 || { tail -n 5 $(ECO_LOGS)/eco_patch.log; exit 1; }
	@head -n 1 $(ECO_LOGS)/eco_patch.log

# The ECO stage writes 5_4_eco.def, which the flow's finish stage fills and checks as for 1.3
ECO_STAGE_INPUTS := $(ECO_START_DEF) $(ECO_PATCH) $(BACKEND_COMMON) flow/eco_common.tcl flow/eco_function.tcl flow/eco_spares.tcl

$(ECO_STAMPS)/eco_function.sha256: $(ECO_PATCH) FORCE
	@scripts/stamp $@ 'eco_function $(ROUTE_THREADS)' $(ECO_STAGE_INPUTS)

$(ECO_RESULTS)/5_4_eco.def: $(ECO_STAMPS)/eco_function.sha256
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_ENV) ECO_START_DEF=$(ECO_START_DEF) ECO_PATCH=$(ECO_PATCH) ECO_SPARES=flow/eco_spares.tcl NUM_CORES=$(ROUTE_THREADS) \
		$(LAYPNR) -threads $(ROUTE_THREADS) -no_splash -exit -log $(ECO_LOGS)/eco_function.log flow/eco_function.tcl

ECO_FINAL_FILES := $(addprefix $(ECO_RESULTS)/,6_final.def 6_final.v 6_final.spef 6_final_views.sdc kvc_slice.lef \
	$(foreach mode,func shift capture bist,6_final_$(mode).sdc))

$(ECO_STAMPS)/finish.sha256: $(ECO_RESULTS)/5_4_eco.def FORCE
	@scripts/stamp $@ 'finish $(PNR_THREADS)' $(ECO_RESULTS)/5_4_eco.def $(BACKEND_COMMON) flow/finish.tcl

$(ECO_FINAL_FILES) &: $(ECO_STAMPS)/finish.sha256
	$(ECO_ENV) NUM_CORES=$(PNR_THREADS) $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit \
		-log $(ECO_LOGS)/finish.log flow/finish.tcl

# Scan chains and bump sources are 1.3's: the ECO adds no register to a chain
$(ECO_RESULTS)/chains.json: $(RELEASE_1_3_DIR)/matched
	@mkdir -p $(ECO_RESULTS)
	cp $(RELEASE_1_3_RESULTS)/chains.json $@

$(ECO_STAMPS)/gds.sha256: $(ECO_RESULTS)/6_final.def FORCE
	@scripts/stamp $@ 'gds' $(ECO_RESULTS)/6_final.def flow/merge_gds.py $(GDS_LEFS) $(GDS_CELLS)

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/gds.sha256
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO_RESULTS)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '^fakeram' \
		--out $@.part > $(ECO_LOGS)/gds.log 2>&1 || { cat $(ECO_LOGS)/gds.log; exit 1; }
	@cat $(ECO_LOGS)/gds.log
	mv $@.part $@

ECO_VIEW_INPUTS := $(addprefix $(ECO_RESULTS)/,6_final.def 6_final_views.sdc 6_final.spef) flow/settings.tcl flow/views.tcl \
	flow/derate_liberty.py tools/views_timer.tcl

$(ECO_STAMPS)/views_%.sha256: $(ECO_RESULTS)/6_final.def FORCE
	@scripts/stamp $@ 'views_$* $(PNR_THREADS)' $(ECO_VIEW_INPUTS)

$(ECO_RESULTS)/kvc_slice_%.lib: $(ECO_STAMPS)/views_%.sha256
	$(ECO_ENV) VIEW_CORNER=$* VIEW_TIMER_TCL=tools/views_timer.tcl NUM_CORES=$(PNR_THREADS) \
		$(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log $(ECO_LOGS)/views_$*.log flow/views.tcl

.PHONY: eco-patch eco-layout eco-finish eco-gds eco-views
eco-patch: $(ECO_PATCH)
eco-layout: $(ECO_RESULTS)/5_4_eco.def
eco-finish: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/chains.json
eco-gds: $(ECO_RESULTS)/6_final.gds
eco-views: $(foreach corner,$(VIEW_CORNERS),$(ECO_RESULTS)/kvc_slice_$(corner).lib)
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(ECO_STAMPS)/views_$(corner).sha256)
