# Release 1.1 ECO on the routed 1.0 layout, after tools/backend.mk. Its layout, netlist, SPEF and
# constraints keep the flow's final names in their own folder, so the GDS and timing views are
# made from them as for 1.0.

ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_RESULTS := $(ECO_PNR_DIR)/results
ECO_REPORTS := $(ECO_PNR_DIR)/reports
ECO_LOGS := $(ECO_PNR_DIR)/logs
ECO_STAMPS := $(ECO_RESULTS)/stamps
ECO_START_DEF := $(PNR_RESULTS)/6_final.def

ECO_FINAL_FILES := $(addprefix $(ECO_RESULTS)/,6_final.def 6_final.v 6_final.spef 6_final_views.sdc kvc_slice.lef \
	$(foreach mode,func shift capture bist,6_final_$(mode).sdc))

$(ECO_STAMPS)/eco_start.sha256: $(ECO_START_DEF) $(BACKEND_COMMON) flow/eco_start.tcl FORCE
	@scripts/stamp $@ 'eco_start $(ROUTE_THREADS)' $(ECO_START_DEF) $(BACKEND_COMMON) flow/eco_start.tcl

$(ECO_FINAL_FILES) &: $(ECO_STAMPS)/eco_start.sha256
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) SDC_FILE=$(PNR_SDC) ECO_START_DEF=$(ECO_START_DEF) \
		NUM_CORES=$(ROUTE_THREADS) $(LAYPNR) -threads $(ROUTE_THREADS) -no_splash -exit \
		-log $(ECO_LOGS)/eco_start.log flow/eco_start.tcl

$(ECO_STAMPS)/gds.sha256: $(ECO_RESULTS)/6_final.def flow/merge_gds.py $(GDS_LEFS) $(GDS_CELLS) FORCE
	@scripts/stamp $@ 'gds' $(ECO_RESULTS)/6_final.def flow/merge_gds.py $(GDS_LEFS) $(GDS_CELLS)

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/gds.sha256
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO_RESULTS)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '^fakeram' \
		--out $@.part > $(ECO_LOGS)/gds.log 2>&1 || { cat $(ECO_LOGS)/gds.log; exit 1; }
	@cat $(ECO_LOGS)/gds.log
	mv $@.part $@

ECO_VIEW_INPUTS := $(addprefix $(ECO_RESULTS)/,6_final.def 6_final_views.sdc 6_final.spef) flow/settings.tcl flow/views.tcl

$(ECO_STAMPS)/views_%.sha256: $(ECO_VIEW_INPUTS) FORCE
	@scripts/stamp $@ 'views_$* $(PNR_THREADS)' $(ECO_VIEW_INPUTS)

$(ECO_RESULTS)/kvc_slice_%.lib: $(ECO_STAMPS)/views_%.sha256
	RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) VIEW_CORNER=$* NUM_CORES=$(PNR_THREADS) \
		$(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log $(ECO_LOGS)/views_$*.log flow/views.tcl

.PHONY: eco-layout eco-gds eco-views
eco-layout: $(ECO_RESULTS)/6_final.def
eco-gds: $(ECO_RESULTS)/6_final.gds
eco-views: $(foreach corner,$(VIEW_CORNERS),$(ECO_RESULTS)/kvc_slice_$(corner).lib)
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(ECO_STAMPS)/views_$(corner).sha256)
