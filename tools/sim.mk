# Simulation: top-level testbench in Verilator and Poppy, lane-count builds, four-state X check, trial decoder

# The product's design description gives the runs and the RTL macros: design.json for the six-lane block,
# designs/psa7.json for the seven-lane derivative (PRODUCT=psa7) and designs/psa-sp.json for the single-port
# derivative (PRODUCT=psa-sp), each derivative with its own build folder.
PRODUCT ?= psa
SIM_DESIGN ?= $(if $(filter psa7 psa-sp,$(PRODUCT)),designs/$(PRODUCT).json,design.json)
SIM_BUILD ?= $(if $(filter psa7,$(PRODUCT)),build/tb-l7,$(if $(filter psa-sp,$(PRODUCT)),build/tb-sp,build/tb))
SIM_RTL ?= rtl
SIM_JOBS ?= 4

SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS = $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
             $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
             $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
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

.PHONY: sim sim-build sim-run sim-psa7 sim-sp sim-4state sim-lanes sim-trial sim-trial-base xcheck sim-defines
sim-build: $(SIM_BUILD)/obj/Vpsa_tb

sim-run: $(SIM_BUILD)/obj/Vpsa_tb
	$(call run_bench,$(SIM_BUILD)/obj/Vpsa_tb,$(SIM_BUILD))

sim: sim-run

# the derivative's twelve runs, in build/tb-l7, whatever PRODUCT the caller builds
sim-psa7:
	$(MAKE) --no-print-directory -f tools/sim.mk sim-run PRODUCT=psa7 SIM_DESIGN=designs/psa7.json \
	  SIM_BUILD=build/tb-l7

# the single-port derivative's twelve runs, in build/tb-sp
sim-sp:
	$(MAKE) --no-print-directory -f tools/sim.mk sim-run PRODUCT=psa-sp SIM_DESIGN=designs/psa-sp.json \
	  SIM_BUILD=build/tb-sp

# the same runs in four states
sim-4state:
	$(call run_bench,$(POPPY_SIM) --top psa_tb $(SIM_MODELS) $(SIM_SOURCES) $(BENCH_SOURCES),$(SIM_BUILD)/4state)

sim-lanes:
	scripts/run_lanes.sh

# Trial decoder with single-event groups
# The trial RTL is the released RTL with the packet decoder of the metal-only ECO stage in its place. The released
# decoder ignores bit 16 of a grid-size packet and groups the case's events differently, so sim-trial-base passes
# only when the bench fails there, on a wrong result or on the watchdog. The seven-lane derivative runs the case's
# seven-lane copy.
TRIAL_PACKET = eco/single_event/psa_packet.sv
TRIAL_SOURCES = $(filter-out $(SIM_RTL)/psa_packet.sv,$(SIM_SOURCES)) $(TRIAL_PACKET)
TRIAL_SIM_BUILD ?= $(SIM_BUILD)/trial
TRIAL_RUN = test=trial_single_event$(if $(filter psa7,$(PRODUCT)),$(comma)lanes=7$(comma)case=trial_single_event_l7)
comma := ,

$(TRIAL_SIM_BUILD)/obj/Vpsa_tb: $(TRIAL_SOURCES) $(BENCH_SOURCES) $(wildcard tb/models/*.sv) $(SIM_BUILD)/defines.txt
	mkdir -p $(TRIAL_SIM_BUILD)/obj
	$(VERILATOR_BENCH) $(addprefix -D,$(SIM_DEFINES)) -Mdir $(TRIAL_SIM_BUILD)/obj $(SIM_MODELS) $(TRIAL_SOURCES) \
	  $(BENCH_SOURCES) \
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

.PHONY: reads reads-two-port $(addprefix reads-l,$(READS_LANES))
$(addprefix reads-l,$(READS_LANES)): reads-l%:
	$(call run_reads,$*)

# make reads PRODUCT=psa-sp counts by half (reads-sp)
reads: $(if $(filter psa-sp,$(PRODUCT)),reads-sp,reads-two-port)

reads-two-port:
	@status=0; \
	for lanes in $(READS_LANES); do \
	  $(MAKE) --no-print-directory -f tools/sim.mk reads-l$$lanes || status=1; \
	done; \
	exit $$status

# Read counts of the single-port derivative
# The locked bench runs the workload, stops and random cases of designs/psa-sp.json in four states, with a
# monitor bound into each of the fourteen single-port macros, and every macro is held to the model's counts by
# half: reads per round, bank writes per chunk (240 words) and trace-buffer writes per event (60 words). Writes
# are not counted per round, since the basis stream's timing against the search is free.
SP_DESIGN = designs/psa-sp.json
SP_DEFINES = $(shell python3 -c 'import json; \
  print(*("%s=%s" % d for d in (json.load(open("$(SP_DESIGN)")).get("defines") or {}).items()))')
# runs of the design whose test is one of $(1), or every run
sp_runs = $(shell python3 -c 'import json; \
  runs = [p.split() for p in json.load(open("$(SP_DESIGN)"))["bench"]["plusargs"]]; \
  print(*(",".join(a.lstrip("+") for a in r) for r in runs if not "$(1)" or r[0].split("=")[1] in "$(1)".split()))')

READS_SP_BUILD ?= $(READS_BUILD)-sp
READS_SP_RTL ?= $(READS_RTL)
READS_SP_TESTS ?= workload stops random

.PHONY: reads-sp
reads-sp:
	@mkdir -p $(READS_SP_BUILD); \
	status=0; \
	for run in $(call sp_runs,$(READS_SP_TESTS)); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  case=$$(echo " $$args " | sed -n 's/.* +case=\([^ ]*\) .*/\1/p'); \
	  [ -n "$$case" ] || case=$$(echo " $$args " | sed -n 's/.* +test=\([^ ]*\) .*/\1/p'); \
	  out=$(READS_SP_BUILD)/$$(echo "$$run" | tr '=,' '-_'); \
	  rm -f $$out.reads; \
	  start=$$(date +%s%N); \
	  $(READS_SIM) $(addprefix +define+,$(SP_DEFINES)) $(SIM_MODELS) $(wildcard $(READS_SP_RTL)/*.sv) \
	    $(READS_BENCH) $$args +period_ns=$(SIM_PERIOD) +reads_log=$$out.reads > $$out.log 2>&1; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	  if [ "$$(grep -v '^- ' $$out.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q -e "BENCH FAIL" -e "ERROR" -e "FATAL" $$out.log; then \
	    printf "PASS  bench %-40s %6s s\n" "$$run" "$$seconds"; \
	  else \
	    printf "FAIL  bench %-40s %6s s  %s\n" "$$run" "$$seconds" \
	      "$$(grep -m 1 -e 'BENCH FAIL' -e 'ERROR' -e 'FATAL' $$out.log)"; \
	    status=1; \
	  fi; \
	  python3 model/psa_model.py accesses tests/cases/$$case --lanes 6 --behaviour $(READS_BEHAVIOUR) --halves \
	    --json $$out.$(READS_BEHAVIOUR).json > $$out.model.txt 2>&1 || { cat $$out.model.txt; status=1; }; \
	  python3 scripts/check_reads.py --halves --model $$out.$(READS_BEHAVIOUR).json --log $$out.reads \
	    --case $$run > $$out.$(READS_BEHAVIOUR).check.txt 2>&1 || status=1; \
	  cat $$out.$(READS_BEHAVIOUR).check.txt; \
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
	$(MAKE) --no-print-directory -f tools/sim.mk reads-two-port > $(READS_BUILD)/reads.txt 2>&1 || \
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
	  $(MAKE) --no-print-directory -f tools/sim.mk reads-two-port READS_BUILD=$$dir READS_RTL=$$dir/rtl READS_LANES=6 \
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
	$(MAKE) --no-print-directory -f tools/sim.mk reads-faults-sp || status=1; \
	exit $$status

# The single-port part: the before counts must fail against the logs of the release RTL, and every deliberate
# test bug in tests/cases/read_faults_sp must fail the read counts by half, the bench or its collision
# assertion. Each column is shown, since the assertion alone catches a bug whose counts and results are right.
READ_FAULTS_SP ?= $(basename $(notdir $(wildcard tests/cases/read_faults_sp/*.patch)))
COLLISION_MESSAGE = half [01] read and written in one cycle

.PHONY: reads-faults-sp
reads-faults-sp:
	@mkdir -p $(READS_SP_BUILD); \
	status=0; \
	$(MAKE) --no-print-directory -f tools/sim.mk reads-sp > $(READS_SP_BUILD)/reads.txt 2>&1 || \
	  { cat $(READS_SP_BUILD)/reads.txt; echo "FAIL  the release RTL does not pass its own read counts at psa-sp"; \
	    status=1; }; \
	for log in $(READS_SP_BUILD)/*.reads; do \
	  out=$${log%.reads}; run=$$(basename $$out); \
	  case=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["case"])' $$out.$(READS_BEHAVIOUR).json); \
	  python3 model/psa_model.py accesses tests/cases/$$case --lanes 6 --behaviour before --halves \
	    --json $$out.before.json > /dev/null || status=1; \
	  if python3 scripts/check_reads.py --halves --model $$out.before.json --log $$log --case $$run \
	       > $$out.before.check.txt 2>&1; then \
	    printf "FAIL  %-40s the before counts pass\n" "sp $$run"; status=1; \
	  else \
	    printf "KILL  %-40s %s differences, the first: %s\n" "sp $$run, before" \
	      "$$(tail -n 1 $$out.before.check.txt | sed -n 's/.*: \([0-9]*\) differences$$/\1/p')" \
	      "$$(grep -m 1 '^DIFF' $$out.before.check.txt | cut -c 6-)"; \
	  fi; \
	done; \
	for fault in $(READ_FAULTS_SP); do \
	  dir=$(READS_SP_BUILD)/faults/$$fault; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(READS_SP_RTL) $$dir/rtl; \
	  if ! patch -s -p1 -d $$dir < tests/cases/read_faults_sp/$$fault.patch > $$dir/patch.log 2>&1; then \
	    printf "FAIL  sp %-25s the patch does not apply\n" "$$fault"; status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory -f tools/sim.mk reads-sp READS_SP_BUILD=$$dir READS_SP_RTL=$$dir/rtl \
	    > $$dir/reads.txt 2>&1; \
	  runs=$$(grep -c "^[A-Z]*  bench " $$dir/reads.txt); \
	  bench=PASS; assertion=silent; \
	  for log in $$dir/*.log; do \
	    [ "$$log" = $$dir/patch.log ] && continue; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "FATAL" $$log || \
	       grep "ERROR" $$log | grep -q -v "$(COLLISION_MESSAGE)"; then bench=FAIL; fi; \
	    grep -q "$(COLLISION_MESSAGE)" $$log && assertion=fired; \
	  done; \
	  if [ "$$(grep -c '^READS [A-Z]* ' $$dir/reads.txt)" != "$$runs" ] || [ "$$runs" = 0 ] || \
	     grep -q -e "^READS FAIL.*: no access log" -e "^READS FAIL.*did not finish" $$dir/reads.txt; then \
	    reads="did not run"; \
	  elif grep -q "^READS FAIL" $$dir/reads.txt; then reads=FAIL; \
	  else reads=PASS; fi; \
	  if [ "$$reads" = FAIL ] || [ "$$bench" = FAIL ] || [ "$$assertion" = fired ]; then verdict=KILL; \
	  else verdict=FAIL; status=1; fi; \
	  [ "$$reads" != "did not run" ] || { verdict=FAIL; status=1; }; \
	  printf "%-5s sp %-25s port bench %s, collision assertion %s, read counts by half %s\n" $$verdict "$$fault" \
	    "$$bench" "$$assertion" "$$reads"; \
	  grep -m 1 "^DIFF" $$dir/reads.txt | sed 's/^/      /'; \
	  grep -h -m 1 "$(COLLISION_MESSAGE)" $$dir/*.log | head -n 1 | sed 's/^/      /'; \
	done; \
	exit $$status

# Collision assertion of the single-port derivative
# The wrapper's assertion that no macro is read and written in one cycle must stay silent in the design's
# twelve runs, in Verilator, in four states and from random start states, and must fire on every deliberate
# test bug in tests/cases/collision in both simulators. The four-state and random-start runs bind
# tb/psa_collision_monitor.sv, and each must show every memory armed. The random starts must also make the
# assertion fire once its arming is taken out (tests/cases/collision/random_start), or they prove nothing.
COLLISION_BUILD ?= build/tb-sp/collision
COLLISION_RTL ?= rtl
COLLISION_THREADS ?= 4
COLLISION_MEMORIES ?= 7
COLLISION_STARTS ?= 1 2 3 4 5 6 7 8
COLLISION_PATCHES ?= $(wildcard tests/cases/collision/*.patch)
COLLISION_CONTROL ?= tests/cases/collision/random_start/unarmed.patch
COLLISION_FAULT_RUN ?= test=workload
COLLISION_SIM = poppy sim +define+FUNCTIONAL $(addprefix +define+,$(SP_DEFINES)) --timescale 1ns/1ps --seed 1 \
                --threads $(COLLISION_THREADS) --build-threads $(COLLISION_THREADS) --top psa_tb $(SIM_MODELS)
COLLISION_START = --two-state=random:$(1) --two-state-module psa
COLLISION_UNKNOWN_PATCHES ?= $(wildcard tests/cases/collision/unknown/*.patch)
COLLISION_UNKNOWN_MESSAGE = unknown enable after reset

.PHONY: collision collision-runs collision-control collision-faults collision-unknown
collision:
	@status=0; \
	$(MAKE) --no-print-directory -f tools/sim.mk sim-sp || status=1; \
	$(MAKE) --no-print-directory -f tools/sim.mk collision-runs || status=1; \
	$(MAKE) --no-print-directory -f tools/sim.mk collision-control || status=1; \
	$(MAKE) --no-print-directory -f tools/sim.mk collision-faults || status=1; \
	$(MAKE) --no-print-directory -f tools/sim.mk collision-unknown || status=1; \
	exit $$status

# An enable that is still unknown once the assertion is armed is a fault of its own, which only the four-state
# run can show: every deliberate test bug in tests/cases/collision/unknown must raise it there.
collision-unknown:
	@status=0; \
	[ -n "$(strip $(COLLISION_UNKNOWN_PATCHES))" ] || { echo "FAIL  no deliberate test bug in tests/cases/collision/unknown"; exit 1; }; \
	for patch in $(COLLISION_UNKNOWN_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(COLLISION_BUILD)/unknown/$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(COLLISION_RTL) $$dir/rtl; \
	  if ! patch -s -p1 -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	    printf "FAIL  %-24s the patch does not apply\n" "$$name"; status=1; continue; \
	  fi; \
	  $(COLLISION_SIM) $$dir/rtl/*.sv tb/psa_tb.sv $$(echo "+$(COLLISION_FAULT_RUN)" | sed 's/,/ +/g') \
	    +period_ns=$(SIM_PERIOD) > $$dir/four_state.log 2>&1; \
	  if grep -q "$(COLLISION_UNKNOWN_MESSAGE)" $$dir/four_state.log; then \
	    printf "KILL  %-24s the unknown-enable check fires in four states on %s\n" "$$name" "$(COLLISION_FAULT_RUN)"; \
	  else \
	    printf "FAIL  %-24s no unknown-enable message in four states\n" "$$name"; status=1; \
	  fi; \
	  grep -h -m 1 "$(COLLISION_UNKNOWN_MESSAGE)" $$dir/four_state.log | sed 's/^/      /'; \
	done; \
	exit $$status

# A run passes on BENCH PASS as its last bench line, no error, and an ARMED line for every memory that no
# DISARMED line follows.
collision-runs:
	@status=0; \
	for start in x $(COLLISION_STARTS); do \
	  if [ $$start = x ]; then label=four-state; options=; \
	  else label="start $$start"; options="$(call COLLISION_START,$$start)"; fi; \
	  mkdir -p $(COLLISION_BUILD)/start-$$start; \
	  for run in $(call sp_runs); do \
	    args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	    log=$(COLLISION_BUILD)/start-$$start/$$(echo "$$run" | tr '=,' '-_').log; \
	    begin=$$(date +%s%N); \
	    $(COLLISION_SIM) $$options $(wildcard $(COLLISION_RTL)/*.sv) tb/psa_tb.sv tb/psa_collision_monitor.sv \
	      $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$begin) / 1e9 }"); \
	    armed=$$(grep "^COLLISION CHECK ARMED" $$log | awk '{ print $$4 }' | sort -u | wc -l); \
	    last=$$(grep "^COLLISION CHECK ARMED" $$log | awk '{ print $$NF }' | sort -n | tail -n 1); \
	    if [ "$$(grep -v -e '^- ' -e '^COLLISION CHECK ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	       ! grep -q -e "BENCH FAIL" -e "ERROR" -e "FATAL" -e "Assertion failed" $$log && \
	       [ "$$armed" = $(COLLISION_MEMORIES) ] && ! grep -q "^COLLISION CHECK DISARMED" $$log; then \
	      printf "PASS  %-10s %-36s %6s s  armed %s of %s, the last at edge %s\n" "$$label" "$$run" "$$seconds" \
	        "$$armed" $(COLLISION_MEMORIES) "$$last"; \
	    else \
	      printf "FAIL  %-10s %-36s %6s s  armed %s of %s: %s\n" "$$label" "$$run" "$$seconds" "$$armed" \
	        $(COLLISION_MEMORIES) "$$(grep -m 1 -e 'BENCH FAIL' -e 'ERROR' -e 'FATAL' -e 'DISARMED' $$log)"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

collision-control:
	@dir=$(COLLISION_BUILD)/control; \
	rm -rf $$dir && mkdir -p $$dir && cp -r $(COLLISION_RTL) $$dir/rtl; \
	if ! patch -s -p1 -d $$dir < $(COLLISION_CONTROL) > $$dir/patch.log 2>&1; then \
	  printf "FAIL  control   %s does not apply\n" "$(COLLISION_CONTROL)"; exit 1; \
	fi; \
	runs=0; fired=0; starts=; \
	for start in $(COLLISION_STARTS); do \
	  for run in $(call sp_runs); do \
	    args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	    log=$$dir/start-$$start-$$(echo "$$run" | tr '=,' '-_').log; \
	    $(COLLISION_SIM) $(call COLLISION_START,$$start) $$dir/rtl/*.sv tb/psa_tb.sv $$args \
	      +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    runs=$$((runs + 1)); \
	    if grep -q "$(COLLISION_MESSAGE)" $$log; then \
	      fired=$$((fired + 1)); \
	      echo " $$starts " | grep -q " $$start " || starts="$$starts $$start"; \
	    fi; \
	  done; \
	done; \
	if [ $$fired -gt 0 ]; then \
	  printf "KILL  control   arming taken out (%s): the assertion fires in %d of %d random-start runs, starts%s\n" \
	    "$$(basename $(COLLISION_CONTROL))" $$fired $$runs "$$starts"; \
	  grep -h -m 1 "$(COLLISION_MESSAGE)" $$dir/*.log | head -n 1 | sed 's/^/      /'; \
	else \
	  printf "FAIL  control   arming taken out (%s): the assertion fires in none of %d random-start runs\n" \
	    "$$(basename $(COLLISION_CONTROL))" $$runs; \
	  exit 1; \
	fi

# Each bug must bring the assertion's own message, not merely some other failure of the bench.
collision-faults:
	@status=0; \
	[ -n "$(strip $(COLLISION_PATCHES))" ] || { echo "FAIL  no deliberate test bug in tests/cases/collision"; exit 1; }; \
	for patch in $(COLLISION_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(COLLISION_BUILD)/faults/$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(COLLISION_RTL) $$dir/rtl; \
	  if ! patch -s -p1 -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	    printf "FAIL  %-24s the patch does not apply\n" "$$name"; status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory -f tools/sim.mk sim-run PRODUCT=psa-sp SIM_DESIGN=$(SP_DESIGN) \
	    SIM_BUILD=$$dir/verilator SIM_RTL=$$dir/rtl SIM_RUNS=$(COLLISION_FAULT_RUN) > $$dir/verilator.txt 2>&1; \
	  verilator_log=$$dir/verilator/$$(echo "$(COLLISION_FAULT_RUN)" | tr '=,' '-_').log; \
	  four_state_log=$$dir/four_state.log; \
	  $(COLLISION_SIM) $$dir/rtl/*.sv tb/psa_tb.sv $$(echo "+$(COLLISION_FAULT_RUN)" | sed 's/,/ +/g') \
	    +period_ns=$(SIM_PERIOD) > $$four_state_log 2>&1; \
	  missing=; \
	  grep -q "$(COLLISION_MESSAGE)" $$verilator_log 2>/dev/null || missing="$$missing Verilator"; \
	  grep -q "$(COLLISION_MESSAGE)" $$four_state_log || missing="$$missing four-state"; \
	  if [ -z "$$missing" ]; then \
	    printf "KILL  %-24s the assertion fires in Verilator and in four states on %s\n" "$$name" \
	      "$(COLLISION_FAULT_RUN)"; \
	  else \
	    printf "FAIL  %-24s no collision message in:%s; the bench: %s\n" "$$name" "$$missing" \
	      "$$(grep -h -m 1 -e 'BENCH FAIL' -e 'ERROR' -e 'BENCH PASS' $$verilator_log $$four_state_log 2>/dev/null \
	         | head -n 1)"; \
	    status=1; \
	  fi; \
	  grep -h -m 1 "$(COLLISION_MESSAGE)" $$verilator_log $$four_state_log 2>/dev/null | sed 's/^/      /'; \
	done; \
	exit $$status
