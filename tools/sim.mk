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

# Memory read counts against the model
# The locked bench runs the workload and stops cases of both lane counts in four states, with the access
# monitors of tb/psa_reads_monitor.sv bound into the design, and scripts/check_reads.py holds every round's
# reads and every write to the model's counts (READS_BEHAVIOUR=live for release 1.5, before for release 1.4,
# whose RTL read every word). A gating fault that costs power alone changes no port, so only this check sees it.
READS_BUILD ?= build/reads
READS_RTL ?= rtl
READS_BEHAVIOUR ?= live
READS_TESTS ?= workload stops
READS_LANES ?= 6 7
READS_THREADS ?= 3
READS_SOURCES = $(wildcard $(READS_RTL)/*.sv)
READS_BENCH = tb/psa_tb.sv tb/psa_reads_monitor.sv
READS_SIM = poppy sim +define+FUNCTIONAL --timescale 1ns/1ps --seed 1 --threads $(READS_THREADS) \
            --build-threads $(READS_THREADS) --top psa_tb
READS_DESIGN = $(if $(filter 7,$(1)),designs/psa7.json,design.json)

# plusargs of the design's runs of READS_TESTS, commas between them
reads_runs = $(shell python3 -c 'import json; \
  runs = [p.split() for p in json.load(open("$(call READS_DESIGN,$(1))"))["bench"]["plusargs"]]; \
  print(*(",".join(a.lstrip("+") for a in r) for r in runs if r[0].split("=")[1] in "$(READS_TESTS)".split()))')

# One line per run for the bench and one for the counts; the counts' differences follow a failed check.
# $(1): lanes
define run_reads
	@mkdir -p $(READS_BUILD)/l$(1); \
	status=0; \
	for run in $(call reads_runs,$(1)); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  case=$$(echo " $$args " | sed -n 's/.* +case=\([^ ]*\) .*/\1/p'); \
	  [ -n "$$case" ] || case=$$(echo " $$args " | sed -n 's/.* +test=\([^ ]*\) .*/\1/p'); \
	  out=$(READS_BUILD)/l$(1)/$$case; \
	  rm -f $$out.reads; \
	  $(READS_SIM) $(if $(filter-out 6,$(1)),+define+PSA_LANES=$(1)) $(SIM_MODELS) $(READS_SOURCES) $(READS_BENCH) \
	    $$args +period_ns=$(SIM_PERIOD) +reads_log=$$out.reads > $$out.log 2>&1; \
	  if [ "$$(grep -v '^- ' $$out.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q -e "BENCH FAIL" -e "ERROR" -e "FATAL" $$out.log; then \
	    printf "PASS  bench %-48s\n" "$$run"; \
	  else \
	    printf "FAIL  bench %-48s %s\n" "$$run" "$$(grep -m 1 -e 'BENCH FAIL' -e 'ERROR' -e 'FATAL' $$out.log)"; \
	    status=1; \
	  fi; \
	  python3 model/psa_model.py accesses tests/cases/$$case --lanes $(1) --behaviour $(READS_BEHAVIOUR) \
	    --json $$out.$(READS_BEHAVIOUR).json > $$out.model.txt 2>&1 || { cat $$out.model.txt; status=1; }; \
	  python3 scripts/check_reads.py --model $$out.$(READS_BEHAVIOUR).json --log $$out.reads --case $$case \
	    > $$out.$(READS_BEHAVIOUR).check.txt 2>&1 || status=1; \
	  cat $$out.$(READS_BEHAVIOUR).check.txt; \
	done; \
	exit $$status
endef

.PHONY: reads $(addprefix reads-l,$(READS_LANES))
$(addprefix reads-l,$(READS_LANES)): reads-l%:
	$(call run_reads,$*)

reads:
	@status=0; \
	for lanes in $(READS_LANES); do \
	  $(MAKE) --no-print-directory -f tools/sim.mk reads-l$$lanes || status=1; \
	done; \
	exit $$status

# Unit bench of one lane, in four states
LANE_RTL ?= rtl
LANE_BUILD ?= $(SIM_BUILD)/lane
LANE_THREADS ?= 3
LANE_SIM = poppy sim +define+FUNCTIONAL --timescale 1ns/1ps --seed 1 --threads $(LANE_THREADS) \
           --build-threads $(LANE_THREADS) --top psa_lane_tb

.PHONY: sim-lane
sim-lane:
	@mkdir -p $(LANE_BUILD)
	@$(LANE_SIM) $(LANE_RTL)/psa_lane.sv $(LANE_RTL)/psa_clock_gate.sv $(wildcard tb/models/*.sv) tb/psa_lane_tb.sv \
	  > $(LANE_BUILD)/lane.log 2>&1; status=$$?; \
	grep -m 3 -e "ERROR" -e "FATAL" $(LANE_BUILD)/lane.log; \
	tail -n 4 $(LANE_BUILD)/lane.log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(LANE_BUILD)/lane.log)" = "LANE PASS" ]

# Bad inputs that the read counts and the lane bench must reject
# The model's before counts must fail against the logs of the release RTL, and every deliberate test bug in
# tests/cases/read_faults must fail the read counts at six lanes or the lane bench. Each bug is planted in a
# copy of the RTL under READS_BUILD/faults. The port bench's verdict is shown beside them, since a bug that
# costs power alone passes it.
READ_FAULTS ?= $(basename $(notdir $(wildcard tests/cases/read_faults/*.patch)))

.PHONY: reads-faults
reads-faults:
	@mkdir -p $(READS_BUILD); \
	status=0; \
	$(MAKE) --no-print-directory -f tools/sim.mk reads > $(READS_BUILD)/reads.txt 2>&1 || \
	  { cat $(READS_BUILD)/reads.txt; echo "FAIL  the release RTL does not pass its own read counts"; status=1; }; \
	for lanes in $(READS_LANES); do \
	  for log in $(READS_BUILD)/l$$lanes/*.reads; do \
	    out=$${log%.reads}; case=$$(basename $$out); \
	    python3 model/psa_model.py accesses tests/cases/$$case --lanes $$lanes --behaviour before \
	      --json $$out.before.json > /dev/null || status=1; \
	    if python3 scripts/check_reads.py --model $$out.before.json --log $$log --case $$case \
	         > $$out.before.check.txt 2>&1; then \
	      printf "FAIL  %-22s the before counts pass\n" "$$case"; status=1; \
	    else \
	      printf "KILL  %-22s %s differences, the first: %s\n" "$$case, before" \
	        "$$(tail -n 1 $$out.before.check.txt | sed -n 's/.*: \([0-9]*\) differences$$/\1/p')" \
	        "$$(grep -m 1 '^DIFF' $$out.before.check.txt | cut -c 6-)"; \
	    fi; \
	  done; \
	done; \
	for fault in $(READ_FAULTS); do \
	  dir=$(READS_BUILD)/faults/$$fault; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(READS_RTL) $$dir/rtl; \
	  if ! patch -s -p1 -d $$dir < tests/cases/read_faults/$$fault.patch > $$dir/patch.log 2>&1; then \
	    printf "FAIL  %-22s the patch does not apply\n" "$$fault"; status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory -f tools/sim.mk reads READS_BUILD=$$dir READS_RTL=$$dir/rtl READS_LANES=6 \
	    > $$dir/reads.txt 2>&1; \
	  $(MAKE) --no-print-directory -f tools/sim.mk sim-lane LANE_BUILD=$$dir LANE_RTL=$$dir/rtl > $$dir/lane.txt 2>&1; \
	  bench=$$(grep -q "^FAIL  bench" $$dir/reads.txt && echo FAIL || echo PASS); \
	  if grep -q "^READS FAIL.*: no access log" $$dir/reads.txt; then reads="did not run"; \
	  elif grep -q "^READS FAIL" $$dir/reads.txt; then reads=FAIL; \
	  elif grep -q "^READS PASS" $$dir/reads.txt; then reads=PASS; \
	  else reads="did not run"; fi; \
	  if grep -q "LANE FAIL" $$dir/lane.log; then lane=FAIL; \
	  elif [ "$$(tail -n 1 $$dir/lane.log)" = "LANE PASS" ]; then lane=PASS; \
	  else lane="did not run"; fi; \
	  if [ "$$reads" = FAIL ] || [ "$$lane" = FAIL ]; then verdict=KILL; else verdict=FAIL; status=1; fi; \
	  [ "$$reads" != "did not run" ] && [ "$$lane" != "did not run" ] || { verdict=FAIL; status=1; }; \
	  printf "%-5s %-22s port bench %s, read counts %s, lane bench %s\n" $$verdict "$$fault" "$$bench" "$$reads" \
	    "$$lane"; \
	  grep -m 1 "^DIFF" $$dir/reads.txt | sed 's/^/      /'; \
	  grep -m 1 -e "ERROR" $$dir/lane.log | sed 's/^/      /'; \
	done; \
	exit $$status
