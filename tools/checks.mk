# Project checks beside the sign-off command, run by laypnr, poppy and KLayout's Python

CHECKS_DIR ?= $(BUILD)/checks
FINAL_DIR ?= $(BUILD)/7_eco
CHECK_DATABASE ?= $(FINAL_DIR)/psa.odb
CHECK_GDS ?= $(FINAL_DIR)/psa.gds
CHECK_NETLIST ?= $(FINAL_DIR)/psa.v
CHECK_SPEF ?= $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
CHECK_PNR ?= laypnr -exit -no_splash
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)

KIT_CELLS_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS := $(KIT_CELLS_VERILOG)/sg13g2_udp.v $(KIT_CELLS_VERILOG)/sg13g2_stdcell.v \
               $(KIT_SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(KIT_SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(KIT_SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(KIT_SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
# The netlist starts from X, and the kit's models run without their timing.
SCAN_SIM ?= poppy sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --seed 1 --threads 4

.PHONY: checks insertion-delay lane-slack check-tm2 scan-sim scan-enable

checks: insertion-delay lane-slack check-tm2 scan-sim scan-enable

# Each check keeps its whole log and shows its table and verdict; a missing input fails it.
insertion-delay:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(CHECK_DATABASE) || { echo "INSERTION FAIL no database $(CHECK_DATABASE)"; exit 1; }
	@test -f $(CHECK_SPEF) || { echo "INSERTION FAIL no SPEF $(CHECK_SPEF)"; exit 1; }
	@DATABASE=$(CHECK_DATABASE) SPEF=$(CHECK_SPEF) CORNER=slow SDC=$(FUNC_SDC) ARRIVALS=$(CHECKS_DIR)/clock_arrivals.txt \
	  $(CHECK_PNR) scripts/insertion_delay.tcl > $(CHECKS_DIR)/insertion_delay.log 2>&1; \
	  status=$$?; sed -n '/^database /,$$p' $(CHECKS_DIR)/insertion_delay.log; \
	  tail -n 1 $(CHECKS_DIR)/insertion_delay.log | grep -q '^INSERTION PASS' && [ $$status -eq 0 ]

lane-slack:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(CHECK_DATABASE) || { echo "LANE SLACK FAIL no database $(CHECK_DATABASE)"; exit 1; }
	@test -f $(CHECK_SPEF) || { echo "LANE SLACK FAIL no SPEF $(CHECK_SPEF)"; exit 1; }
	@DATABASE=$(CHECK_DATABASE) SPEF=$(CHECK_SPEF) CORNER=slow SDC=$(FUNC_SDC) \
	  $(CHECK_PNR) scripts/lane_slack.tcl > $(CHECKS_DIR)/lane_slack.log 2>&1; \
	  status=$$?; sed -n '/^database /,$$p' $(CHECKS_DIR)/lane_slack.log; \
	  tail -n 1 $(CHECKS_DIR)/lane_slack.log | grep -q '^LANE SLACK PASS' && [ $$status -eq 0 ]

check-tm2:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(CHECK_GDS) || { echo "TM2 FAIL no GDS $(CHECK_GDS)"; exit 1; }
	@$(CHECK_PYTHON) scripts/check_tm2.py $(CHECK_GDS) --top psa > $(CHECKS_DIR)/check_tm2.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/check_tm2.log; exit $$status

# Chain lengths come from tracing the netlist, and the simulation must then
# see every chain shift at exactly that length.
scan-sim:
	@mkdir -p $(CHECKS_DIR)/scan
	@test -f $(CHECK_NETLIST) || { echo "SCAN FAIL no netlist $(CHECK_NETLIST)"; exit 1; }
	@python3 scripts/scan_chains.py $(CHECK_NETLIST) --plusargs $(CHECKS_DIR)/scan/lengths.f
	@$(SCAN_SIM) $(SCAN_MODELS) $(CHECK_NETLIST) tb/psa_scan_tb.sv --top psa_scan_tb \
	  -f $(CHECKS_DIR)/scan/lengths.f > $(CHECKS_DIR)/scan/scan_sim.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/scan/scan_sim.log; \
	  grep -q '^SCAN PASS' $(CHECKS_DIR)/scan/scan_sim.log && [ $$status -eq 0 ]

# scan_en timed as a signal in shift mode: setup at slow, hold at fast, each in a session of its own
CHECK_SPEF_FAST ?= $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
scan-enable:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in slow fast; do \
	  spef=$$([ $$corner = slow ] && echo $(CHECK_SPEF) || echo $(CHECK_SPEF_FAST)); \
	  DATABASE=$(CHECK_DATABASE) SPEF=$$spef CORNER=$$corner \
	    $(CHECK_PNR) -threads 4 scripts/scan_enable.tcl > $(CHECKS_DIR)/scan_enable_$$corner.log 2>&1 || status=1; \
	  grep -v '^\[INFO\|^read \|^generated-by' $(CHECKS_DIR)/scan_enable_$$corner.log \
	    | sed -n '/^test clock/,/^Startpoint/p' | sed '$$d'; \
	  tail -n 1 $(CHECKS_DIR)/scan_enable_$$corner.log; \
	  tail -n 1 $(CHECKS_DIR)/scan_enable_$$corner.log | grep -q '^SCAN ENABLE PASS' || status=1; \
	done; \
	exit $$status

# Worst paths by group for the run records. Each mode and corner gets its own
# router session, setup at slow and hold at fast, held to the sign-off's figure.
PATHS_DIR ?= $(CHECKS_DIR)/paths
PATHS_DATABASE ?= $(FINAL_DIR)/psa.odb
PATHS_PARASITICS ?= $(SIGNOFF_DIR)/parasitics
PATHS_REPORT ?= $(SIGNOFF_DIR)/report.json
PATHS_THREADS ?= 4

.PHONY: path-report

path-report:
	@mkdir -p $(PATHS_DIR)
	@failed=0; \
	for mode in func shift; do \
	  verdict=PASS; \
	  for corner in slow fast; do \
	    part=$(PATHS_DIR)/$${mode}_$$corner; \
	    rm -f $$part.txt; \
	    MODE=$$mode CORNER=$$corner DATABASE=$(PATHS_DATABASE) PARASITICS=$(PATHS_PARASITICS) \
	      SIGNOFF_REPORT=$(PATHS_REPORT) OUT=$(PATHS_DIR) \
	      $(CHECK_PNR) -threads $(PATHS_THREADS) scripts/path_report.tcl > $$part.log 2>&1; \
	    status=$$?; \
	    test -f $$part.txt || { echo "PATHS $$mode $$corner FAIL no report, see $$part.log" > $$part.txt; tail -n 5 $$part.log >> $$part.txt; }; \
	    tail -n 1 $$part.txt | grep -q "^PATHS $$mode $$corner PASS" && [ $$status -eq 0 ] || verdict=FAIL; \
	  done; \
	  cat $(PATHS_DIR)/$${mode}_slow.txt $(PATHS_DIR)/$${mode}_fast.txt > $(PATHS_DIR)/paths_$$mode.txt; \
	  echo "PATH REPORT $$mode $$verdict" >> $(PATHS_DIR)/paths_$$mode.txt; \
	  cat $(PATHS_DIR)/paths_$$mode.txt; \
	  echo; \
	  [ $$verdict = PASS ] || failed=1; \
	done; \
	exit $$failed

# Worst paths through the nets of a metal-only ECO, setup at slow and hold at fast, each corner in a session of its
# own, on the parasitics of the variant's sign-off
ECO_PATHS_LAYOUT ?= build/psa-120-single_event/8_metal_eco
ECO_PATHS_PARASITICS ?= build/signoff/psa-120-single_event/parasitics
eco-paths:
	@status=0; \
	for corner in slow fast; do \
	  log=$(ECO_PATHS_LAYOUT)/reports/eco_paths_$$corner.log; \
	  DATABASE=$(ECO_PATHS_LAYOUT)/psa.odb PARASITICS=$(ECO_PATHS_PARASITICS) CORNER=$$corner SDC=$(FUNC_SDC) \
	    SPARES_USED=$(ECO_PATHS_LAYOUT)/reports/spares_used.txt $(CHECK_PNR) scripts/eco_paths.tcl > $$log 2>&1 \
	    || status=1; \
	  sed -n '/^Endpoint  /,/^$$/p' $$log; tail -n 1 $$log; \
	  tail -n 1 $$log | grep -q '^ECO PATHS .* PASS' || status=1; \
	done; \
	exit $$status

.PHONY: eco-paths

# Global route of the routing stage redone on a copy of the clock tree database, with the router's congestion
# report, the use of every GCell by layer and the overflow by layer and region. The overflow must equal the
# first congestion table of the stage's own log. CONGESTION_IMAGE draws the die with the overflowing GCells.
CONGESTION_DIR ?= $(CHECKS_DIR)/congestion
CONGESTION_STAGE_LOG ?= $(BUILD)/5_route/5_route.log
CONGESTION_DEF ?= $(BUILD)/5_route/psa.def
CONGESTION_IMAGE ?= $(CONGESTION_DIR)/congestion.png
CONGESTION_THREADS ?= 4

.PHONY: congestion-report

congestion-report:
	@mkdir -p $(CONGESTION_DIR)
	@test -f $(BUILD)/4_cts/psa.odb || { echo "CONGESTION FAIL no database $(BUILD)/4_cts/psa.odb"; exit 1; }
	@test -f $(CONGESTION_DEF) || { echo "CONGESTION FAIL no routed DEF $(CONGESTION_DEF)"; exit 1; }
	cp $(BUILD)/4_cts/psa.odb $(CONGESTION_DIR)/cts.odb
	@DATABASE=$(CONGESTION_DIR)/cts.odb OUT=$(CONGESTION_DIR) STAGE_LOG=$(CONGESTION_STAGE_LOG) \
	  LAYOUT_THREADS=$(CONGESTION_THREADS) $(CHECK_PNR) -threads $(CONGESTION_THREADS) \
	  -log $(CONGESTION_DIR)/global_route.log scripts/congestion_report.tcl > /dev/null 2>&1; \
	  status=$$?; \
	  sed -n '/Final congestion report/,/Total wirelength/p' $(CONGESTION_DIR)/global_route.log \
	    > $(CONGESTION_DIR)/congestion.rpt; \
	  cat $(CONGESTION_DIR)/congestion.rpt; \
	  grep '^fault: ' $(CONGESTION_DIR)/global_route.log; \
	  tail -n 1 $(CONGESTION_DIR)/global_route.log; \
	  tail -n 1 $(CONGESTION_DIR)/global_route.log | grep -q '^CONGESTION PASS' && [ $$status -eq 0 ]
	@cat $(CONGESTION_DIR)/overflow_by_layer.txt
	$(CHECK_PYTHON) scripts/congestion_map.py $(CONGESTION_DIR) --def $(CONGESTION_DEF) \
	  --image $(CONGESTION_IMAGE) --table $(CONGESTION_DIR)/overflow_by_region.txt
