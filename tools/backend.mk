# Clock tree, routing, final layout and hand-off views with the router (laypnr)

# Alone, this file runs after pnr.mk: make -f tools/pnr.mk -f tools/backend.mk finish
DESIGN ?= psa
PRODUCT ?= psa
GRADE ?= 120
SIGNOFF_NAME ?= $(if $(filter psa,$(PRODUCT)),$(DESIGN)-$(GRADE),$(PRODUCT))
BUILD ?= build/$(SIGNOFF_NAME)
FUNC_SDC ?= constraints/psa_func_120.sdc
SHIFT_SDC ?= constraints/psa_shift.sdc
SDC ?= $(FUNC_SDC) $(SHIFT_SDC) constraints/psa_common.sdc
PLACE_DB ?= $(BUILD)/3_place/$(DESIGN).odb
CTS_DB ?= $(BUILD)/4_cts/$(DESIGN).odb
ROUTE_DB ?= $(BUILD)/5_route/$(DESIGN).odb
FINISH_DB ?= $(BUILD)/6_final/$(DESIGN).odb
ECO_DB ?= $(BUILD)/7_eco/$(DESIGN).odb
VIEWS_DIR ?= $(BUILD)/views
SIGNOFF_CONFIG ?= signoff/$(PRODUCT).toml
QUICK_SIGNOFF_DIR ?= build/backend/so_timing_$(SIGNOFF_NAME)
SIGNOFF ?= signoff run $(SIGNOFF_CONFIG) -D grade=$(GRADE)
OPENROAD ?= openroad

# Every later stage runs on 8 threads, and a rerun with the same inputs
# gives the same layout.
export LAYOUT_THREADS := 8

# $(call layout_report,SCRIPT,DATABASE,SPEF,REPORT) runs one of the project's
# checks on a stage and keeps its whole output. A failing check does not
# stop the flow: make checks is where it fails.
layout_report = DATABASE=$(2) SPEF=$(3) CORNER=slow SDC=$(FUNC_SDC) $(LAYPNR) $(LAYPNR_FLAGS) $(1) > $(4) 2>&1 \
  || echo "$(notdir $(1)) failed on $(2), see $(4)"

ifndef STAMPS
$(ECO_DB): flow/eco.tcl flow/setup.tcl flow/lib.tcl flow/scan.tcl $(SDC)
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

# Hand-off views
# They read the final stage and the sign-off's parasitics. The inputs are files
# of FINAL_DIR, so a saved layout (FINAL_DIR=...) is used as it is, while the
# default folder is the final stage and is rebuilt first when out of date.
FINAL_DIR ?= $(BUILD)/7_eco
SIGNOFF_DIR ?= build/signoff/$(SIGNOFF_NAME)
# The views come before the sign-off run, which compares the committed copies with them ([[rebuilt]]), so their
# parasitics come from a run of the sign-off's extraction alone, on the same layout: the same SPEF as the whole
# run's.
RC_DIR ?= build/signoff/$(SIGNOFF_NAME)-rc
PARASITICS_DIR ?= $(RC_DIR)/parasitics
SIGNOFF_REPORT ?= $(SIGNOFF_DIR)/report.json
VIEWS_CHECK_DIR ?= $(BUILD)/checks/views
VIEW_THREADS ?= 4
VIEW_PNR = $(LAYPNR) $(LAYPNR_FLAGS) -threads $(VIEW_THREADS)
VIEW_PYTHON ?= $(or $(PYTHON_EXE),python3)

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEW_CELL_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VIEW_LEF_FILES := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                  $(KIT_LIBS)/sg13g2_sram/lef/$(SRAM_MASTER).lef
SIGNOFF_SPEF_slow := $(PARASITICS_DIR)/slow_1p08V_125C.spef
SIGNOFF_SPEF_typ := $(PARASITICS_DIR)/typ_1p20V_25C.spef
SIGNOFF_SPEF_fast := $(PARASITICS_DIR)/fast_1p32V_m40C.spef
VIEW_INPUTS := $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds \
               $(SIGNOFF_SPEF_slow) $(SIGNOFF_SPEF_typ) $(SIGNOFF_SPEF_fast)
VIEW_SCRIPTS := flow/views.tcl scripts/inline_sdc.py scripts/handoff_sdc.py scripts/reference_pin.py scripts/insertion_delay.tcl scripts/lane_slack.tcl \
                scripts/load_layout.tcl scripts/scan_chains.py scripts/scan_description.py scripts/manifest.py

$(SIGNOFF_SPEF_slow) $(SIGNOFF_SPEF_typ) $(SIGNOFF_SPEF_fast) &: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(dir $(RC_DIR))
	$(SIGNOFF) -D layout=$(FINAL_DIR) --only parasitics --out $(RC_DIR) > $(RC_DIR).log 2>&1; \
	  status=$$?; tail -n 3 $(RC_DIR).log; \
	  tail -n 1 $(RC_DIR).log | grep -q '^SIGNOFF PARTIAL' && [ $$status -eq 0 ] \
	    || { echo "VIEWS FAIL the extraction run failed, see $(RC_DIR).log"; exit 1; }
	@for spef in $(SIGNOFF_SPEF_slow) $(SIGNOFF_SPEF_typ) $(SIGNOFF_SPEF_fast); do \
	  test -s $$spef || { echo "VIEWS FAIL no parasitics $$spef"; exit 1; }; touch $$spef; done

# $(call view_report,SCRIPT,LABEL,SETTINGS,EXTRA) runs one of the project's
# timing checks on the final layout with the sign-off's slow SPEF. The report
# keeps the check's table without the router's notes, then the output of the
# commands EXTRA, then its verdict. A check that gives no verdict stops the
# views.
view_report = DATABASE=$(FINAL_DIR)/$(DESIGN).odb SPEF=$(VIEWS_DIR)/$(DESIGN)_slow.spef CORNER=slow \
  SDC=$(FUNC_SDC) $(3) $(VIEW_PNR) scripts/$(1).tcl > $(VIEWS_DIR)/logs/$(1).log 2>&1; \
  tail -n 1 $(VIEWS_DIR)/logs/$(1).log | grep -E '^$(2) (PASS|FAIL)' \
    || { echo "VIEWS FAIL $(1).tcl gave no verdict, see $(VIEWS_DIR)/logs/$(1).log"; exit 1; }; \
  { sed -n '/^database /,$$p' $(VIEWS_DIR)/logs/$(1).log | sed '$$d' | grep -v '^\[INFO '; $(4) tail -n 1 $(VIEWS_DIR)/logs/$(1).log; } \
    > $(VIEWS_DIR)/$(1).rpt

# The views that a top reads, committed for each grade and product under handoff/ (make handoff) and compared
# with the built ones by the sign-off. The router's first line in the LEF and Liberty files gives way to a
# header of the project's, which names the grade or the derivative and the make command. The derivative's SDCs
# open with such a header too; the grades' SDCs stay as they were released.
HANDOFF_LIBS := $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_shift_slow.lib $(DESIGN)_shift_fast.lib
HANDOFF_SDCS := $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN)_model.sdc $(DESIGN)_shift_model.sdc
HANDOFF_VIEWS := $(DESIGN).lef $(HANDOFF_LIBS)
HANDOFF_DIR := handoff/$(SIGNOFF_NAME)

VIEW_TITLE_psa := $(GRADE) MHz grade
VIEW_MAKE_psa := GRADE=$(GRADE)
VIEW_TITLE_psa7 := seven-lane derivative psa7, $(GRADE) MHz
VIEW_MAKE_psa7 := PRODUCT=psa7
VIEW_TITLE_psa-sp := single-port derivative psa-sp, $(GRADE) MHz
VIEW_MAKE_psa-sp := PRODUCT=psa-sp
VIEW_TITLE := $(VIEW_TITLE_$(PRODUCT))
VIEW_MAKE := $(VIEW_MAKE_$(PRODUCT))
LEF_HEADER := \# Abstract of the $(DESIGN) block, $(VIEW_TITLE): generated by make views $(VIEW_MAKE) (flow/views.tcl)
LIB_HEADER := /* Timing model of the $(DESIGN) block, $(VIEW_TITLE): generated by make views $(VIEW_MAKE) (flow/views.tcl) */
SDC_HEADER_psa7 := Constraints of the $(DESIGN) block, $(VIEW_TITLE_psa7): generated by make views $(VIEW_MAKE_psa7) (scripts/handoff_sdc.py)
SDC_HEADER_psa-sp := Constraints of the $(DESIGN) block, $(VIEW_TITLE_psa-sp): generated by make views $(VIEW_MAKE_psa-sp) (scripts/handoff_sdc.py)
SDC_HEADER := $(SDC_HEADER_$(PRODUCT))
HEADER_VIEWS := $(HANDOFF_VIEWS) $(if $(SDC_HEADER),$(HANDOFF_SDCS))
HANDOFF_SDC = python3 scripts/handoff_sdc.py $(if $(SDC_HEADER),--header '$(SDC_HEADER)')

CLOCK_ARRIVALS = $(VIEWS_DIR)/logs/clock_arrivals.txt
LIST_ARRIVALS = printf '\nclock arrival at each flop in ns (late rising edge)\n'; cat $(CLOCK_ARRIVALS);

$(VIEWS_DIR)/views.done: $(VIEW_INPUTS) $(VIEW_SCRIPTS) $(SDC)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	python3 scripts/inline_sdc.py $(FUNC_SDC) > $(VIEWS_DIR)/logs/$(DESIGN)_func_helper.sdc
	cp $(FINAL_DIR)/$(DESIGN).gds $(VIEWS_DIR)/
	cp $(SIGNOFF_SPEF_slow) $(VIEWS_DIR)/$(DESIGN)_slow.spef
	cp $(SIGNOFF_SPEF_typ) $(VIEWS_DIR)/$(DESIGN)_typ.spef
	cp $(SIGNOFF_SPEF_fast) $(VIEWS_DIR)/$(DESIGN)_fast.spef
	for corner in slow typ fast; do \
	  FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW=arrivals CORNER=$$corner LAYOUT_THREADS=$(VIEW_THREADS) \
	    $(LAYPNR) $(LAYPNR_FLAGS) flow/views.tcl > $(VIEWS_DIR)/logs/arrivals_$$corner.log 2>&1 \
	    || { tail -n 5 $(VIEWS_DIR)/logs/arrivals_$$corner.log; exit 1; }; \
	done
	python3 scripts/reference_pin.py --corner slow $(VIEWS_DIR)/logs/arrivals_slow.txt \
	  --corner typ $(VIEWS_DIR)/logs/arrivals_typ.txt --corner fast $(VIEWS_DIR)/logs/arrivals_fast.txt \
	  --pin-file $(VIEWS_DIR)/logs/reference_pin.txt --table $(VIEWS_DIR)/clock_reference.txt
	$(HANDOFF_SDC) $(FUNC_SDC) --reference-pin @$(VIEWS_DIR)/logs/reference_pin.txt \
	  > $(VIEWS_DIR)/$(DESIGN)_func.sdc
	$(HANDOFF_SDC) $(SHIFT_SDC) --reference-pin @$(VIEWS_DIR)/logs/reference_pin.txt \
	  > $(VIEWS_DIR)/$(DESIGN)_shift.sdc
	$(HANDOFF_SDC) $(FUNC_SDC) --reference-pin @$(VIEWS_DIR)/logs/reference_pin.txt \
	  --no-driving-cell > $(VIEWS_DIR)/$(DESIGN)_model.sdc
	$(HANDOFF_SDC) $(SHIFT_SDC) --reference-pin @$(VIEWS_DIR)/logs/reference_pin.txt \
	  --no-driving-cell --free-port scan_en > $(VIEWS_DIR)/$(DESIGN)_shift_model.sdc
	for view in abstract slow fast shift_slow shift_fast; do \
	  FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW=$$view LAYOUT_THREADS=$(VIEW_THREADS) \
	    $(LAYPNR) $(LAYPNR_FLAGS) flow/views.tcl > $(VIEWS_DIR)/logs/$$view.log 2>&1 \
	    || { tail -n 5 $(VIEWS_DIR)/logs/$$view.log; exit 1; }; \
	done
	@$(call view_report,insertion_delay,INSERTION,ARRIVALS=$(CLOCK_ARRIVALS),$(LIST_ARRIVALS))
	@$(call view_report,lane_slack,LANE SLACK,,)
	@DATABASE=$(FINAL_DIR)/$(DESIGN).odb SPEF=$(VIEWS_DIR)/$(DESIGN)_fast.spef CORNER=fast SDC=$(FUNC_SDC) \
	  $(VIEW_PNR) scripts/insertion_delay.tcl > $(VIEWS_DIR)/logs/insertion_delay_fast.log 2>&1; \
	  tail -n 1 $(VIEWS_DIR)/logs/insertion_delay_fast.log | grep -E '^INSERTION (PASS|FAIL)' \
	    || { echo "VIEWS FAIL insertion_delay.tcl gave no verdict at the fast corner"; exit 1; }; \
	  sed -n '/^database /,$$p' $(VIEWS_DIR)/logs/insertion_delay_fast.log | grep -v '^\[INFO ' \
	    > $(VIEWS_DIR)/insertion_delay_fast.rpt
	python3 scripts/scan_description.py $(VIEWS_DIR)/$(DESIGN).v --sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc \
	  --liberty $(VIEW_CELL_LIB) --out $(VIEWS_DIR)/scan.txt
	sed -i '1s|^# generated-by: .*$$|$(LEF_HEADER)|' $(VIEWS_DIR)/$(DESIGN).lef
	for lib in $(HANDOFF_LIBS); do \
	  sed -i '1s|^/\* generated-by: .* \*/$$|$(LIB_HEADER)|' $(VIEWS_DIR)/$$lib; done
	@$(MAKE) --no-print-directory check-view-headers
	python3 scripts/manifest.py $(VIEWS_DIR) --skip views.done
	touch $@

# Checks of the views against the layout and the sign-off, each with its own verdict. All run, and any failure
# fails the target. The views come first, since the model checks read them too.
# The shift-mode models get the same two checks, with the SDC that they were written from.
SHIFT_MODEL_CHECK = $(MAKE) --no-print-directory -f tools/model_check.mk VIEWS_DIR=$(VIEWS_DIR) \
  MODEL_SLOW=$(VIEWS_DIR)/$(DESIGN)_shift_slow.lib MODEL_FAST=$(VIEWS_DIR)/$(DESIGN)_shift_fast.lib \
  MODEL_SDC=$(VIEWS_DIR)/$(DESIGN)_shift_model.sdc MODEL_CHECK_DIR=$(BUILD)/modelcheck/shift

check-shift-model: $(VIEWS_DIR)/views.done
	@$(SHIFT_MODEL_CHECK) check-liberty check-model check-model-top

.PHONY: check-shift-model

views-check: $(VIEWS_DIR)/views.done check-liberty check-model check-model-top check-shift-model $(SIGNOFF_REPORT)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	$(VIEW_PYTHON) scripts/check_lef.py $(VIEWS_DIR)/$(DESIGN).lef $(FINAL_DIR)/$(DESIGN).def \
	  --lef-files $(VIEW_LEF_FILES) > $(VIEWS_CHECK_DIR)/check_lef.log 2>&1 || status=1; \
	cat $(VIEWS_CHECK_DIR)/check_lef.log; \
	python3 scripts/check_netlist.py $(VIEWS_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).def \
	  > $(VIEWS_CHECK_DIR)/check_netlist.log 2>&1 || status=1; \
	cat $(VIEWS_CHECK_DIR)/check_netlist.log; \
	python3 scripts/pin_access_top.py $(VIEWS_DIR)/$(DESIGN).v --block $(DESIGN) \
	  --out $(VIEWS_CHECK_DIR)/trial_top.v > $(VIEWS_CHECK_DIR)/pin_access.log 2>&1 \
	  && LEF=$(VIEWS_DIR)/$(DESIGN).lef TOP_NETLIST=$(VIEWS_CHECK_DIR)/trial_top.v \
	    DRC_REPORT=$(VIEWS_CHECK_DIR)/pin_access_drc.rpt $(VIEW_PNR) scripts/pin_access.tcl \
	    >> $(VIEWS_CHECK_DIR)/pin_access.log 2>&1; \
	tail -n 1 $(VIEWS_CHECK_DIR)/pin_access.log; \
	tail -n 1 $(VIEWS_CHECK_DIR)/pin_access.log | grep -q '^PIN ACCESS PASS' || status=1; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(VIEWS_CHECK_DIR)/sdc_$${mode}_$$corner.log; \
	    NETLIST=$(VIEWS_DIR)/$(DESIGN).v SPEF=$(VIEWS_DIR)/$(DESIGN)_$$corner.spef \
	      SDC=$(VIEWS_DIR)/$(DESIGN)_$$mode.sdc MODE=$$mode CORNER=$$corner SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	      $(VIEW_PNR) scripts/check_view_sdc.tcl > $$log 2>&1 || status=1; \
	    sed -n '/^fault: /p; /^SDC CHECK /p' $$log; \
	    tail -n 1 $$log | grep -q '^SDC CHECK PASS' || status=1; \
	  done; \
	done; \
	exit $$status

$(SIGNOFF_REPORT):
	@echo "VIEWS CHECK FAIL no sign-off report $@, run the sign-off first"; exit 1

.PHONY: views-check

# Each view that a top reads starts with the project's header of this grade or product.
check-view-headers:
	@test -n '$(VIEW_MAKE)' || { echo "VIEWS FAIL no view header for product $(PRODUCT)"; exit 1; }
	@for view in $(HEADER_VIEWS); do \
	  head -n 1 $(VIEWS_DIR)/$$view | grep -qF 'make views $(VIEW_MAKE) (' \
	    || { echo "VIEWS FAIL $$view has no project header of the $(VIEW_TITLE)"; exit 1; }; done; \
	echo "VIEW HEADERS PASS $(words $(HEADER_VIEWS)) views of the $(VIEW_TITLE)"

.PHONY: check-view-headers

# Copy of the views that a top reads into the committed folder, after a release run has built them
handoff: $(VIEWS_DIR)/views.done
	mkdir -p $(HANDOFF_DIR)
	cd $(VIEWS_DIR) && cp $(HANDOFF_VIEWS) $(HANDOFF_SDCS) manifest.txt $(CURDIR)/$(HANDOFF_DIR)/
	@ls -l $(HANDOFF_DIR)

.PHONY: handoff

# Scripted ECO on the final database, for the last violations
# It is the last stage, whose layout the sign-off judges; where nothing needs repair it writes the final
# stage's layout unchanged.
$(ECO_DB): $(FINISH_DB)
	$(call layout_stage,7_eco,eco)
	@cat $(BUILD)/7_eco/reports/eco.rpt

$(BUILD)/7_eco/$(DESIGN).gds: $(ECO_DB)
	@test -f $@

# Quick sign-off of timing, electrical limits and the clock tree
quick-signoff: $(ECO_DB)
	$(SIGNOFF) --only slack,electrical,clocks --out $(QUICK_SIGNOFF_DIR) -j 8

.PHONY: cts route finish views eco quick-signoff
cts: $(CTS_DB)
route: $(ROUTE_DB)
finish: $(FINISH_DB) $(BUILD)/6_final/$(DESIGN).png
views: $(VIEWS_DIR)/views.done
eco: $(ECO_DB) $(BUILD)/7_eco/$(DESIGN).png

# Metal-only ECO on the spare cells of a final layout, into a build folder of its own
METAL_ECO_BUILD ?= $(BUILD)-eco
METAL_ECO_BASE ?= $(BUILD)/7_eco/$(DESIGN).odb
METAL_ECO_FILE ?= eco/single_event/change.eco

metal-eco: $(METAL_ECO_BASE)
	mkdir -p $(METAL_ECO_BUILD)/8_metal_eco
	LAYOUT_BUILD=$(METAL_ECO_BUILD) BASE_DATABASE=$(METAL_ECO_BASE) ECO_FILE=$(METAL_ECO_FILE) \
	  $(LAYPNR) $(LAYPNR_FLAGS) -log $(METAL_ECO_BUILD)/8_metal_eco/8_metal_eco.log flow/metal_eco.tcl
	@cat $(METAL_ECO_BUILD)/8_metal_eco/reports/metal_eco.rpt

.PHONY: metal-eco
