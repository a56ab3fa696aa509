# PSA engine build: synth, floorplan, place, cts, route and finish, then the checks

DESIGN := psa

# Products of the one RTL: the six-lane block (PRODUCT=psa, the default) in two speed grades, the seven-lane
# derivative (PRODUCT=psa7) at 120 MHz, and the single-port derivative (PRODUCT=psa-sp) at 120 MHz. The lane
# count and the memory build come from the product's design description (the macros PSA_LANES, default 6, and
# PSA_SRAM_SP), and each product has its own sign-off configuration, build folder and sign-off name.
PRODUCT ?= psa
PRODUCTS := psa psa7 psa-sp
ifneq ($(words $(filter $(PRODUCT),$(PRODUCTS))),1)
$(error PRODUCT=$(PRODUCT) is not one of $(PRODUCTS))
endif
export PRODUCT

ifeq ($(PRODUCT),psa7)
# The derivative: seven lanes and eight SRAMs, 120 MHz, its own floorplan and limits
override GRADE := 120
LANES := 7
DESIGN_JSON := designs/psa7.json
BUILD := build/psa7
SIGNOFF_CONFIG := signoff/psa7.toml
SIGNOFF_NAME := psa7
SIGNOFF := signoff run $(SIGNOFF_CONFIG)
else ifeq ($(PRODUCT),psa-sp)
# The single-port derivative: six lanes, each memory two single-port 256x32 SRAMs, 120 MHz, its own floorplan
# and limits
override GRADE := 120
LANES := 6
SRAM_SP := 1
DESIGN_JSON := designs/psa-sp.json
BUILD := build/psa-sp
SIGNOFF_CONFIG := signoff/psa-sp.toml
SIGNOFF_NAME := psa-sp
SIGNOFF := signoff run $(SIGNOFF_CONFIG)
else
# Speed grade: 120 MHz (the default) or 140 MHz, chosen by GRADE alone (make GRADE=140 ..., and
# signoff run ... -D grade=140). Each grade has its own functional SDC, build folder and sign-off name
# (psa-GRADE), and the same RTL, flow, shift-mode SDC and limits.
GRADE ?= 120
GRADES := 120 140
ifneq ($(words $(filter $(GRADE),$(GRADES))),1)
$(error GRADE=$(GRADE) is not one of $(GRADES))
endif
LANES := 6
DESIGN_JSON := design.json
BUILD := build/$(DESIGN)-$(GRADE)
# The sign-off configuration takes the grade as a variable and names its run psa-GRADE.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_NAME := $(DESIGN)-$(GRADE)
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -D grade=$(GRADE)
endif
export GRADE
export LANES

# The SRAM that builds the memories: one two-port 512x32 per memory, or two single-port 256x32 in psa-sp. The
# layout scripts read it as SRAM_MASTER.
SRAM_MASTER := $(if $(SRAM_SP),RM_IHPSG13_1P_256x32_c2_bm_bist,RM_IHPSG13_2P_512x32_c2_bm_bist)
export SRAM_MASTER

# Cores of each sign-off run (the command's -j), pinned for runs side by side; unset, the command chooses
SIGNOFF_JOBS ?=
SIGNOFF += $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
STAMPS := $(BUILD)/stamps
STAMP := python3 scripts/stamp.py

# Macros of the RTL for synthesis, simulation and the equivalence reference: the lane count where it differs
# from the RTL's default, and the single-port memory build
RTL_DEFINES := $(if $(filter-out 6,$(LANES)),PSA_LANES=$(LANES)) $(if $(SRAM_SP),PSA_SRAM_SP=1)
export SYNTH_DEFINES := $(RTL_DEFINES)

ifneq ($(wildcard $(DESIGN_JSON)),)
RTL := $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])')
else
RTL := $(wildcard rtl/*.sv)
endif

FUNC_SDC := constraints/psa_func_$(GRADE).sdc
SHIFT_SDC := constraints/psa_shift.sdc
SDC := $(FUNC_SDC) $(SHIFT_SDC) constraints/psa_func_body.sdc constraints/psa_common.sdc

SIGNOFF_DIR := build/signoff/$(SIGNOFF_NAME)

# Stage databases
SYNTH_DIR := $(BUILD)/1_synth
SYNTH_DONE := $(SYNTH_DIR)/synth.done
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC := $(SYNTH_DIR)/$(DESIGN).sdc
FLOORPLAN_DB := $(BUILD)/2_1_floorplan/$(DESIGN).odb
PDN_DB := $(BUILD)/2_2_pdn/$(DESIGN).odb
PLACE_DB := $(BUILD)/3_place/$(DESIGN).odb
CTS_DB := $(BUILD)/4_cts/$(DESIGN).odb
ROUTE_DB := $(BUILD)/5_route/$(DESIGN).odb
FINISH_DB := $(BUILD)/6_final/$(DESIGN).odb
# The ECO stage on the routed database is the last one: its layout is the one signed off.
ECO_DB := $(BUILD)/7_eco/$(DESIGN).odb
FINAL_STAGE := 7_eco
PLACE_NETLIST := $(BUILD)/3_place/$(DESIGN).v
PLACE_DEF := $(BUILD)/3_place/$(DESIGN).def

# Scripts of the layout stages
LAYOUT_COMMON := flow/setup.tcl flow/lib.tcl flow/scan.tcl

# Netlist for the equivalence check, and netlist or DEF for the early sign-off run
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EARLY_INPUT ?= $(PLACE_DEF)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route finish cell-count equiv equiv-final early antenna-strict density-report em-bound power-report check-spares trial trial-checks signoff ci ci-model ci-function ci-reads ci-equiv ci-early clean FORCE

all: eco

# Recipes of synthesis, layout, equivalence, simulation and the project's own checks
include tools/tools.mk

synth: $(SYNTH_NETLIST)
floorplan: $(PDN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
finish: $(FINISH_DB)
eco: $(ECO_DB)

# Content hashes of each stage's inputs
# A stage is redone when the content of its inputs changes, not their dates. The hash file of a stage is
# rewritten only when the hash moves, and the stage depends on that file.
$(STAMPS)/synth.hash: FORCE
	@$(STAMP) $@ $(RTL) $(SDC) tools/synth.tcl tools/timing_groups.tcl --text "DEFINES=$(RTL_DEFINES)"

$(STAMPS)/floorplan.hash: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(SDC) $(LAYOUT_COMMON) flow/floorplan.tcl flow/floorplan_$(PRODUCT).tcl

$(STAMPS)/pdn.hash: $(FLOORPLAN_DB) FORCE
	@$(STAMP) $@ $(FLOORPLAN_DB) $(LAYOUT_COMMON) flow/pdn.tcl

$(STAMPS)/place.hash: $(PDN_DB) FORCE
	@$(STAMP) $@ $(PDN_DB) $(SDC) $(LAYOUT_COMMON) flow/place.tcl flow/spares.tcl scripts/spare_sites.py \
	  $(if $(SPARE_LANE_CLUSTERS),--text "SPARE_LANE_CLUSTERS=$(SPARE_LANE_CLUSTERS)")

$(STAMPS)/cts.hash: $(PLACE_DB) FORCE
	@$(STAMP) $@ $(PLACE_DB) $(SDC) $(LAYOUT_COMMON) flow/cts.tcl flow/rail_ends.tcl

$(STAMPS)/route.hash: $(CTS_DB) FORCE
	@$(STAMP) $@ $(CTS_DB) $(SDC) $(LAYOUT_COMMON) flow/route.tcl flow/spares.tcl

$(STAMPS)/finish.hash: $(ROUTE_DB) FORCE
	@$(STAMP) $@ $(ROUTE_DB) $(SDC) $(LAYOUT_COMMON) flow/finish.tcl

$(STAMPS)/eco.hash: $(FINISH_DB) FORCE
	@$(STAMP) $@ $(FINISH_DB) $(SDC) $(LAYOUT_COMMON) flow/eco.tcl --text "ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)"

FORCE:

# Stages, each redone when its hash file changes
# Synthesis copies up only the files whose content changed, so a stage that follows the netlist's date
# still sees only real changes.
$(SYNTH_DONE): $(STAMPS)/synth.hash
$(SYNTH_NETLIST) $(SYNTH_SDC): $(SYNTH_DONE) ;
$(FLOORPLAN_DB): $(STAMPS)/floorplan.hash
$(PDN_DB): $(STAMPS)/pdn.hash
$(PLACE_DB): $(STAMPS)/place.hash
$(CTS_DB): $(STAMPS)/cts.hash
$(ROUTE_DB): $(STAMPS)/route.hash
$(FINISH_DB): $(STAMPS)/finish.hash
$(ECO_DB): $(STAMPS)/eco.hash
$(PLACE_NETLIST) $(PLACE_DEF): $(PLACE_DB) ;

cell-count: $(SYNTH_NETLIST)
	python3 scripts/cell_count.py $(SYNTH_NETLIST)

# Checks
equiv: $(SYNTH_DONE) $(EQUIV_NETLIST)

# the final routed netlist (scan stitched, clock tree, hold buffers and any ECO cells) against the RTL
FINAL_NETLIST := $(BUILD)/$(FINAL_STAGE)/$(DESIGN).v
equiv-final: $(ECO_DB)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FINAL_NETLIST) EQUIV_DIR=$(BUILD)/equiv_final

early: $(EARLY_INPUT)
	$(SIGNOFF) --early $(EARLY_INPUT)

# The kit's antenna deck in a stricter form (a net counts as protected only where a diode joins it), and the
# kit's density table of the unfilled block, on the final GDS with KLayout
DECK_DIR ?= $(BUILD)/checks/decks
antenna-strict: $(BUILD)/$(FINAL_STAGE)/$(DESIGN).gds
	python3 scripts/klayout_decks.py antenna $< --top $(DESIGN) --work $(DECK_DIR)/antenna

density-report: $(BUILD)/$(FINAL_STAGE)/$(DESIGN).gds
	@mkdir -p $(DECK_DIR)/density
	python3 scripts/klayout_decks.py density $< --top $(DESIGN) --work $(DECK_DIR)/density \
	  > $(DECK_DIR)/density/density.rpt; status=$$?; cat $(DECK_DIR)/density/density.rpt; exit $$status

# Spare cells of the final layout against the placement, where they were put in: each in place and free
SPARES_START ?= $(BUILD)/3_place/$(DESIGN).def
SPARES_LAYOUT ?= $(BUILD)/$(FINAL_STAGE)/$(DESIGN).def
check-spares: $(ECO_DB)
	@mkdir -p $(BUILD)/checks
	python3 scripts/check_spares.py $(SPARES_LAYOUT) --start $(SPARES_START) --table $(BUILD)/checks/spares.txt
	@tail -n 10 $(BUILD)/checks/spares.txt

# The supply grid's DC current density, bounded from the sign-off's drop analysis, with the location and the
# nearest cells of the worst Metal1 segments. The seven-lane block keeps its worst share at 80% of the bound,
# which its tree's rule on rail ends is there for (flow/rail_ends.tcl).
EM_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EM_CELL_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM_MASTER).lef
EM_IR_DIR ?= $(SIGNOFF_DIR)/ir
EM_DEF ?= $(BUILD)/$(FINAL_STAGE)/$(DESIGN).def
EM_LIMIT ?= 0.8
em-bound:
	python3 scripts/em_bound.py --lef $(EM_LEF) --net VDD $(EM_IR_DIR)/VDD.current.csv \
	  --net VSS $(EM_IR_DIR)/VSS.current.csv --limit $(EM_LIMIT) \
	  --def $(EM_DEF) $(addprefix --cell-lef ,$(EM_CELL_LEFS))

# The workload's power by sign-off group, unit and lane stage, and each SRAM's power against the model's read and
# write counts times the macro's Liberty energies, from the sign-off's power run. POWER_BEFORE names an earlier
# run folder to put beside it, and POWER_BEHAVIOUR=before counts the reads of a release-1.4 layout. The single-port
# build's counts are split by memory half, one pair of figures for each of its macros.
POWER_RUN ?= $(SIGNOFF_DIR)
POWER_BEFORE ?=
POWER_BEHAVIOUR ?= live
POWER_DIR := $(BUILD)/power
POWER_CASE := tests/cases/$(if $(filter 7,$(LANES)),workload_l7,workload)
power-report:
	@mkdir -p $(POWER_DIR)
	python3 model/psa_model.py accesses $(POWER_CASE) --lanes $(LANES) --behaviour $(POWER_BEHAVIOUR) \
	  $(if $(SRAM_SP),--halves )--json $(POWER_DIR)/accesses.json
	@status=0; \
	python3 scripts/power_breakdown.py $(POWER_BEFORE) $(POWER_RUN) --json $(POWER_DIR)/breakdown.json \
	  --csv $(POWER_DIR)/breakdown.csv || status=1; \
	python3 scripts/macro_power.py $(POWER_RUN) --counts $(POWER_DIR)/accesses.json \
	  --json $(POWER_DIR)/macro_power.json || status=1; \
	exit $$status

# The energy bound: the sign-off's power check on the case in which no lane stops (signoff/*_nostop.toml, run
# r27), then the same report with the model's counts of that case. The grades' bound configuration cannot derive
# the period from the grade, so it gets both.
BOUND_CASE := tests/cases/$(if $(filter 7,$(LANES)),nostop_l7,nostop)
BOUND_PERIOD := $(if $(filter 140,$(GRADE)),7.143,8.333)
BOUND_SIGNOFF := signoff run $(if $(filter psa,$(PRODUCT)),signoff/$(DESIGN)_nostop.toml -D grade=$(GRADE) \
  -D period=$(BOUND_PERIOD),signoff/$(PRODUCT)_nostop.toml)
BOUND_RUN ?= build/nostop/signoff/$(SIGNOFF_NAME)
BOUND_DIR ?= build/nostop/power/$(SIGNOFF_NAME)
.PHONY: power-bound
power-bound: $(ECO_DB)
	$(BOUND_SIGNOFF) --only power --out $(BOUND_RUN) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
	$(MAKE) --no-print-directory power-report POWER_CASE=$(BOUND_CASE) POWER_RUN=$(BOUND_RUN) POWER_DIR=$(BOUND_DIR)

# The hand-off views (which the sign-off compares with the committed ones under handoff/), the sign-off
# command, then the equivalence of the final netlist, the checks of the views and the project's own checks of
# what the command does not measure. The views and the own timing checks read the sign-off's extraction.
signoff: $(ECO_DB)
	$(MAKE) --no-print-directory views
	$(SIGNOFF)
	$(MAKE) READS_BUILD=$(BUILD)/reads LANE_BUILD=$(BUILD)/lane COLLISION_BUILD=$(BUILD)/collision equiv-final views-check checks xcheck sim-lanes $(if $(SRAM_SP),reads-sp collision,reads) sim-lane check-floorplan check-spares path-report \
	  antenna-strict density-report em-bound power-report

# Metal-only ECO trial
# The trial decoder (eco/single_event) goes into a product's final layout on its spare cells, in metal alone: the
# 120 MHz base for the six-lane block, the derivative's own base for psa7 and psa-sp. Its RTL is the released RTL
# with that decoder in place of rtl/psa_packet.sv, synthesized by the same script with the product's macros for the
# equivalence check, and its layout is judged against the base by the trial's own sign-off configuration.
TRIAL := single_event
TRIAL_PRODUCT := $(if $(filter psa,$(PRODUCT)),$(DESIGN)-120,$(PRODUCT))
TRIAL_BUILD := build/$(TRIAL_PRODUCT)-$(TRIAL)
TRIAL_RTL := $(patsubst rtl/psa_packet.sv,eco/$(TRIAL)/psa_packet.sv,$(RTL))
TRIAL_BASE_BUILD := build/$(TRIAL_PRODUCT)
TRIAL_BASE := $(TRIAL_BASE_BUILD)/$(FINAL_STAGE)
TRIAL_LAYOUT := $(TRIAL_BUILD)/8_metal_eco
# The derivatives' netlists put the fanout limit on another decoder state bit, so their change buffers that one.
TRIAL_ECO := eco/$(TRIAL)/$(if $(filter psa,$(PRODUCT)),change.eco,change_derivatives.eco)
TRIAL_CONFIG := signoff/$(if $(filter psa,$(PRODUCT)),$(DESIGN),$(PRODUCT))_$(TRIAL).toml
TRIAL_SIGNOFF := signoff run $(TRIAL_CONFIG)

trial:
	$(MAKE) --no-print-directory eco GRADE=120
	$(MAKE) --no-print-directory synth GRADE=120 BUILD=$(TRIAL_BUILD) RTL="$(TRIAL_RTL)"
	$(MAKE) --no-print-directory -o $(TRIAL_BASE)/$(DESIGN).odb metal-eco GRADE=120 METAL_ECO_BUILD=$(TRIAL_BUILD) \
	  METAL_ECO_BASE=$(TRIAL_BASE)/$(DESIGN).odb METAL_ECO_FILE=$(TRIAL_ECO)
	$(MAKE) --no-print-directory trial-checks
	$(TRIAL_SIGNOFF) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
	$(MAKE) --no-print-directory eco-paths GRADE=120 ECO_PATHS_LAYOUT=$(TRIAL_LAYOUT) \
	  ECO_PATHS_PARASITICS=build/signoff/$(TRIAL_PRODUCT)-$(TRIAL)/parasitics

# the trial's own checks: masks below Metal1, spares, equivalence with the trial RTL, scan shift through the
# trial's netlist, and its bench case; at psa-sp also the memory counts and the collision runs on the trial RTL
TRIAL_RTL_DIR := $(TRIAL_BUILD)/rtl
trial-checks:
	@status=0; \
	$(or $(PYTHON_EXE),python3) scripts/check_base_layers.py $(TRIAL_BASE)/$(DESIGN).gds $(TRIAL_LAYOUT)/$(DESIGN).gds \
	  --top $(DESIGN) > $(TRIAL_BUILD)/base_layers.txt 2>&1 || status=1; \
	tail -n 1 $(TRIAL_BUILD)/base_layers.txt; \
	python3 scripts/check_spares.py $(TRIAL_LAYOUT)/$(DESIGN).def --start $(TRIAL_BASE_BUILD)/3_place/$(DESIGN).def \
	  --used $$(cat $(TRIAL_LAYOUT)/reports/spares_used.txt) --table $(TRIAL_BUILD)/spares.txt || status=1; \
	$(MAKE) --no-print-directory equiv GRADE=120 BUILD=$(TRIAL_BUILD) RTL="$(TRIAL_RTL)" \
	  EQUIV_NETLIST=$(TRIAL_LAYOUT)/$(DESIGN).v || status=1; \
	$(MAKE) --no-print-directory scan-sim CHECK_NETLIST=$(TRIAL_LAYOUT)/$(DESIGN).v CHECKS_DIR=$(TRIAL_BUILD)/checks \
	  || status=1; \
	$(MAKE) --no-print-directory sim-trial sim-trial-base SIM_BUILD=$(TRIAL_BUILD)/tb || status=1; \
	if [ -n "$(SRAM_SP)" ]; then \
	  rm -rf $(TRIAL_RTL_DIR) && mkdir -p $(TRIAL_RTL_DIR) && cp $(TRIAL_RTL) $(TRIAL_RTL_DIR)/ || status=1; \
	  $(MAKE) --no-print-directory reads-sp collision READS_SP_RTL=$(TRIAL_RTL_DIR) COLLISION_RTL=$(TRIAL_RTL_DIR) \
	    READS_SP_BUILD=$(TRIAL_BUILD)/reads-sp COLLISION_BUILD=$(TRIAL_BUILD)/collision || status=1; \
	fi; \
	exit $$status

# What .ci/run calls. Each step runs even when an earlier one failed, and the last line counts them.
CI_STEPS := ci-model ci-lock ci-function ci-reads place check-floorplan ci-equiv ci-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the model's own tests
ci-model:
	python3 -m pytest -q tests/test_model.py

# the lock through the configuration of every product and of every trial, each of which must include its limits
CI_LOCK_RUNS := psa:signoff/psa.toml psa-140:signoff/psa.toml,-D,grade=140 psa7:signoff/psa7.toml \
  psa-sp:signoff/psa-sp.toml psa-120-single_event:signoff/psa_single_event.toml \
  psa7-single_event:signoff/psa7_single_event.toml psa-sp-single_event:signoff/psa-sp_single_event.toml
ci-lock:
	@mkdir -p $(BUILD); \
	status=0; \
	for run in $(CI_LOCK_RUNS); do \
	  name=$${run%%:*}; args=$$(echo "$${run#*:}" | tr ',' ' '); \
	  signoff run $$args --only lock --out $(BUILD)/signoff_lock/$$name > $(BUILD)/signoff_lock_$$name.log 2>&1; \
	  result=$$(tail -n 1 $(BUILD)/signoff_lock_$$name.log); \
	  echo "$$name: $${result%%;*}"; \
	  echo "$$result" | grep -q "^SIGNOFF PARTIAL" && grep -q "^PASS  lock" $(BUILD)/signoff_lock_$$name.log || status=1; \
	done; \
	exit $$status

# sources, bench, coverage and mutants
ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

# each memory's reads and writes in the RTL against the model's (by half in psa-sp), the planted read faults,
# the lane's own bench, and the single-port collision assertion in the psa-sp runs
ci-reads:
	$(MAKE) --no-print-directory reads-faults sim-lane collision READS_BUILD=$(BUILD)/reads LANE_BUILD=$(BUILD)/lane \
	  READS_SP_BUILD=$(BUILD)/reads-sp COLLISION_BUILD=$(BUILD)/collision

# the placed, stitched netlist against the RTL
ci-equiv: $(PLACE_DB)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACE_NETLIST)

# constraints of the placed layout, in both modes
ci-early: $(PLACE_DB)
	$(MAKE) --no-print-directory early EARLY_INPUT=$(PLACE_DEF)

clean:
	rm -rf $(BUILD)
