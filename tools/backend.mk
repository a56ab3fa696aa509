# Clock tree, routing, final layout and hand-off views with the router (laypnr)

# Alone, this file runs after pnr.mk: make -f tools/pnr.mk -f tools/backend.mk finish
DESIGN ?= psa
BUILD ?= build/$(DESIGN)
FUNC_SDC ?= constraints/psa_func.sdc
SHIFT_SDC ?= constraints/psa_shift.sdc
SDC ?= $(FUNC_SDC) $(SHIFT_SDC) constraints/psa_common.sdc
PLACE_DB ?= $(BUILD)/3_place/$(DESIGN).odb
CTS_DB ?= $(BUILD)/4_cts/$(DESIGN).odb
ROUTE_DB ?= $(BUILD)/5_route/$(DESIGN).odb
FINISH_DB ?= $(BUILD)/6_final/$(DESIGN).odb
ECO_DB ?= $(BUILD)/7_eco/$(DESIGN).odb
VIEWS_DIR ?= $(BUILD)/views
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
QUICK_SIGNOFF_DIR ?= build/backend/so_timing
OPENROAD ?= openroad

# Every later stage runs on 8 threads, and a rerun with the same inputs
# gives the same layout.
export LAYOUT_THREADS := 8

# $(call layout_report,SCRIPT,DATABASE,SPEF,REPORT) runs one of the project's
# checks on a stage and keeps its whole output. A failing check does not
# stop the flow: make checks is where it fails.
layout_report = DATABASE=$(2) SPEF=$(3) CORNER=slow $(LAYPNR) $(LAYPNR_FLAGS) $(1) > $(4) 2>&1 \
  || echo "$(notdir $(1)) failed on $(2), see $(4)"

ifndef STAMPS
$(CTS_DB): flow/cts.tcl flow/setup.tcl flow/lib.tcl flow/scan.tcl $(SDC)
$(ROUTE_DB): flow/route.tcl flow/setup.tcl flow/lib.tcl flow/scan.tcl $(SDC)
$(FINISH_DB): flow/finish.tcl flow/setup.tcl flow/lib.tcl flow/scan.tcl $(SDC)
endif

$(CTS_DB): $(PLACE_DB)
	$(call layout_stage,4_cts,cts)
	$(call layout_report,scripts/insertion_delay.tcl,$@,,$(BUILD)/4_cts/reports/insertion_delay.rpt)
	$(call layout_report,scripts/lane_slack.tcl,$@,,$(BUILD)/4_cts/reports/lane_slack.rpt)
	@tail -n 1 $(BUILD)/4_cts/reports/insertion_delay.rpt $(BUILD)/4_cts/reports/lane_slack.rpt

# The congestion tables of the global routes are cut from the log.
$(ROUTE_DB): $(CTS_DB)
	$(call layout_stage,5_route,route)
	sed -n '/Final congestion report/,/Total wirelength/p' $(BUILD)/5_route/5_route.log \
	  > $(BUILD)/5_route/reports/congestion.rpt
	@cat $(BUILD)/5_route/reports/route.rpt

# The final stage writes the GDS and the parasitics of the three corners.
$(FINISH_DB): $(ROUTE_DB)
	$(call layout_stage,6_final,finish)
	$(call layout_report,scripts/insertion_delay.tcl,$@,$(BUILD)/6_final/$(DESIGN)_slow.spef,$(BUILD)/6_final/reports/insertion_delay.rpt)
	$(call layout_report,scripts/lane_slack.tcl,$@,$(BUILD)/6_final/$(DESIGN)_slow.spef,$(BUILD)/6_final/reports/lane_slack.rpt)
	@head -n 4 $(BUILD)/6_final/reports/timing_func.rpt $(BUILD)/6_final/reports/timing_shift.rpt
	@tail -n 1 $(BUILD)/6_final/reports/insertion_delay.rpt $(BUILD)/6_final/reports/lane_slack.rpt

$(BUILD)/6_final/$(DESIGN).gds $(BUILD)/6_final/$(DESIGN)_slow.spef $(BUILD)/6_final/$(DESIGN)_typ.spef $(BUILD)/6_final/$(DESIGN)_fast.spef: $(FINISH_DB)
	@test -f $@

# Hand-off views: LEF abstract, netlist without fill cells, Liberty of each
# corner from a session of its own, SPEF and SDC
$(VIEWS_DIR)/views.done: $(FINISH_DB) flow/views.tcl $(SDC)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	python3 scripts/inline_sdc.py $(FUNC_SDC) > $(VIEWS_DIR)/$(DESIGN)_func.sdc
	python3 scripts/inline_sdc.py $(SHIFT_SDC) > $(VIEWS_DIR)/$(DESIGN)_shift.sdc
	grep -v '^ *set_driving_cell' $(VIEWS_DIR)/$(DESIGN)_func.sdc > $(VIEWS_DIR)/$(DESIGN)_model.sdc
	cp $(BUILD)/6_final/$(DESIGN)_slow.spef $(BUILD)/6_final/$(DESIGN)_typ.spef $(BUILD)/6_final/$(DESIGN)_fast.spef $(BUILD)/6_final/$(DESIGN).gds $(VIEWS_DIR)/
	LAYOUT_BUILD=$(BUILD) VIEW=abstract $(LAYPNR) $(LAYPNR_FLAGS) -log $(VIEWS_DIR)/abstract.log flow/views.tcl
	LAYOUT_BUILD=$(BUILD) VIEW=slow $(LAYPNR) $(LAYPNR_FLAGS) -log $(VIEWS_DIR)/slow.log flow/views.tcl
	LAYOUT_BUILD=$(BUILD) VIEW=fast $(LAYPNR) $(LAYPNR_FLAGS) -log $(VIEWS_DIR)/fast.log flow/views.tcl
	touch $@

# Scripted ECO on the final database, for the last violations
$(ECO_DB): $(FINISH_DB) flow/eco.tcl
	$(call layout_stage,7_eco,eco)

# Quick sign-off of timing, electrical limits and the clock tree
quick-signoff: $(FINISH_DB)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(QUICK_SIGNOFF_DIR) -j 8

.PHONY: cts route finish views eco quick-signoff
cts: $(CTS_DB)
route: $(ROUTE_DB)
finish: $(FINISH_DB) $(BUILD)/6_final/$(DESIGN).png
views: $(VIEWS_DIR)/views.done
eco: $(ECO_DB)
