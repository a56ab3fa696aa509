# Simulation: top-level testbench in Verilator and Poppy, lane-count builds, four-state X check, trial decoder

# The product's design description gives the runs and the RTL macros: design.json for the six-lane block,
# designs/psa7.json for the seven-lane derivative (PRODUCT=psa7, its own build folder).
PRODUCT ?= psa
SIM_DESIGN ?= $(if $(filter psa7,$(PRODUCT)),designs/psa7.json,design.json)
SIM_BUILD ?= $(if $(filter psa7,$(PRODUCT)),build/tb-l7,build/tb)
SIM_RTL ?= rtl
SIM_JOBS ?= 4

SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS = $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
             $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(wildcard tb/models/*.sv)
SIM_SOURCES = $(wildcard $(SIM_RTL)/*.sv)
BENCH_SOURCES = $(wildcard tb/psa_tb*.sv)

# Run names as the sign-off bench names them: commas separate the plusargs. SIM_DEFINES holds NAME=VALUE
# macros of the RTL, such as PSA_LANES=7.
SIM_RUNS ?= $(shell python3 -c 'import json; print(*(",".join(a.lstrip("+") for a in p.split()) \
              for p in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))')
SIM_DEFINES ?= $(shell python3 -c 'import json; \
                 print(*("%s=%s" % d for d in (json.load(open("$(SIM_DESIGN)")).get("defines") or {}).items()))')
SIM_PERIOD ?= 8.333

# FUNCTIONAL selects the kit SRAM model without timing checks.
VERILATOR_BENCH = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
                  --top-module psa_tb -j $(SIM_JOBS)
POPPY_SIM = poppy sim +define+FUNCTIONAL $(addprefix +define+,$(SIM_DEFINES)) --timescale 1ns/1ps --seed 1

# The build is redone when the macros change, since they are no file.
$(SIM_BUILD)/defines.txt: sim-defines
	@mkdir -p $(@D)
	@echo "$(SIM_DEFINES)" | cmp -s - $@ || echo "$(SIM_DEFINES)" > $@

$(SIM_BUILD)/obj/Vpsa_tb: $(SIM_SOURCES) $(BENCH_SOURCES) $(wildcard tb/models/*.sv) $(SIM_BUILD)/defines.txt
	mkdir -p $(SIM_BUILD)/obj
	$(VERILATOR_BENCH) $(addprefix -D,$(SIM_DEFINES)) -Mdir $(SIM_BUILD)/obj $(SIM_MODELS) $(SIM_SOURCES) \
	  $(BENCH_SOURCES) > $(SIM_BUILD)/build.log 2>&1 || { tail -40 $(SIM_BUILD)/build.log; exit 1; }

# A run passes on a last line of BENCH PASS, ignoring the simulator's closing report, with no failure before it.
# $(1): command that takes the plusargs, $(2): log folder
define run_bench
	@mkdir -p $(2); \
	status=0; \
	for run in $(SIM_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(2)/$$(echo "$$run" | tr '=,' '-_').log; \
	  start=$$(date +%s%N); \
	  $(1) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q -e "BENCH FAIL" -e "%Error" -e "ERROR" -e "Assertion failed" $$log; then \
	    printf "PASS  %-40s %6s s\n" "$$run" "$$seconds"; \
	  else \
	    printf "FAIL  %-40s %6s s  %s\n" "$$run" "$$seconds" "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'ERROR' $$log)"; \
	    status=1; \
	  fi; \
	  grep "^FIGURE" $$log || true; \
	done; \
	exit $$status
endef

.PHONY: sim sim-build sim-run sim-psa7 sim-4state sim-lanes sim-trial sim-trial-base xcheck sim-defines
sim-build: $(SIM_BUILD)/obj/Vpsa_tb

sim-run: $(SIM_BUILD)/obj/Vpsa_tb
	$(call run_bench,$(SIM_BUILD)/obj/Vpsa_tb,$(SIM_BUILD))

sim: sim-run

# the derivative's twelve runs, in build/tb-l7, whatever PRODUCT the caller builds
sim-psa7:
	$(MAKE) --no-print-directory -f tools/sim.mk sim-run PRODUCT=psa7 SIM_DESIGN=designs/psa7.json \
	  SIM_BUILD=build/tb-l7

# the same runs in four states
sim-4state:
	$(call run_bench,$(POPPY_SIM) --top psa_tb $(SIM_MODELS) $(SIM_SOURCES) $(BENCH_SOURCES),$(SIM_BUILD)/4state)

sim-lanes:
	scripts/run_lanes.sh

# Trial decoder with single-event groups
# The trial RTL is the released RTL with the packet decoder of the metal-only ECO stage in its place. The released
# decoder ignores bit 16 of a grid-size packet and groups the case's events differently, so sim-trial-base passes
# only when the bench fails there, on a wrong result or on the watchdog.
TRIAL_PACKET = eco/single_event/psa_packet.sv
TRIAL_SOURCES = $(filter-out $(SIM_RTL)/psa_packet.sv,$(SIM_SOURCES)) $(TRIAL_PACKET)
TRIAL_SIM_BUILD ?= $(SIM_BUILD)/trial
TRIAL_RUN = test=trial_single_event

$(TRIAL_SIM_BUILD)/obj/Vpsa_tb: $(TRIAL_SOURCES) $(BENCH_SOURCES) $(wildcard tb/models/*.sv)
	mkdir -p $(TRIAL_SIM_BUILD)/obj
	$(VERILATOR_BENCH) -Mdir $(TRIAL_SIM_BUILD)/obj $(SIM_MODELS) $(TRIAL_SOURCES) $(BENCH_SOURCES) \
	  > $(TRIAL_SIM_BUILD)/build.log 2>&1 || { tail -40 $(TRIAL_SIM_BUILD)/build.log; exit 1; }

sim-trial: SIM_RUNS = $(TRIAL_RUN)
sim-trial: $(TRIAL_SIM_BUILD)/obj/Vpsa_tb
	$(call run_bench,$(TRIAL_SIM_BUILD)/obj/Vpsa_tb,$(TRIAL_SIM_BUILD))

sim-trial-base: $(SIM_BUILD)/obj/Vpsa_tb
	@mkdir -p $(SIM_BUILD)/trial_base; \
	log=$(SIM_BUILD)/trial_base/$$(echo "$(TRIAL_RUN)" | tr '=,' '-_').log; \
	args=$$(echo "+$(TRIAL_RUN)" | sed 's/,/ +/g'); \
	start=$$(date +%s%N); \
	$(SIM_BUILD)/obj/Vpsa_tb $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	if grep -v '^- ' $$log | tail -n 1 | grep -q "^BENCH FAIL" && \
	   grep -q -e "^BENCH FAIL cycle [0-9]*: result " -e "^BENCH FAIL cycle [0-9]*: watchdog" $$log; then \
	  printf "PASS  %-40s %6s s  the released RTL fails the trial case, as expected: %s\n" "$(TRIAL_RUN)" "$$seconds" \
	    "$$(grep -m 1 'BENCH FAIL' $$log)"; \
	else \
	  printf "FAIL  %-40s %6s s  the released RTL does not fail the trial case as expected, see %s\n" "$(TRIAL_RUN)" \
	    "$$seconds" "$$log"; \
	  exit 1; \
	fi

# Four-state run from an all-X start
XCHECK_RTL ?= rtl
XCHECK_BUILD ?= $(SIM_BUILD)/xcheck
xcheck:
	mkdir -p $(XCHECK_BUILD)
	$(POPPY_SIM) --top psa_xcheck_tb $(SIM_MODELS) $(wildcard $(XCHECK_RTL)/*.sv) tb/psa_xcheck_tb.sv \
	  > $(XCHECK_BUILD)/xcheck.log 2>&1; status=$$?; \
	tail -n 3 $(XCHECK_BUILD)/xcheck.log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(XCHECK_BUILD)/xcheck.log)" = "XCHECK PASS" ]
