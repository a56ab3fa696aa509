# Liberty model checks of the hand-off views, flat timing by the router (laypnr)

# Alone: make -f tools/model_check.mk check-liberty check-model VIEWS_DIR=...
PRODUCT ?= psa
GRADE ?= 120
BUILD ?= build/$(if $(filter psa,$(PRODUCT)),psa-$(GRADE),$(PRODUCT))
VIEWS_DIR ?= $(BUILD)/views
MODEL_CHECK_DIR ?= $(BUILD)/modelcheck
MODEL_TOP ?= psa
MODEL_SLOW ?= $(VIEWS_DIR)/$(MODEL_TOP)_slow.lib
MODEL_FAST ?= $(VIEWS_DIR)/$(MODEL_TOP)_fast.lib

# Flat timing reads what the models were written from: the netlist (or a
# database, .odb), the SDC without driving cells, each corner's SPEF and
# the kit's Liberty.
MODEL_NETLIST ?= $(VIEWS_DIR)/$(MODEL_TOP).v
MODEL_DESIGN ?= $(MODEL_NETLIST)
MODEL_SDC ?= $(VIEWS_DIR)/$(MODEL_TOP)_model.sdc
MODEL_SPEF_SLOW ?= $(VIEWS_DIR)/$(MODEL_TOP)_slow.spef
MODEL_SPEF_FAST ?= $(VIEWS_DIR)/$(MODEL_TOP)_fast.spef
MODEL_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODEL_SRAM ?= $(or $(SRAM_MASTER),RM_IHPSG13_2P_512x32_c2_bm_bist)
MODEL_CELLS_SLOW ?= $(MODEL_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MODEL_CELLS_FAST ?= $(MODEL_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MODEL_LIBERTY_SLOW ?= $(MODEL_CELLS_SLOW) $(MODEL_KIT)/sg13g2_sram/lib/$(MODEL_SRAM)_slow_1p08V_125C.lib
MODEL_LIBERTY_FAST ?= $(MODEL_CELLS_FAST) $(MODEL_KIT)/sg13g2_sram/lib/$(MODEL_SRAM)_fast_1p32V_m55C.lib

# Inputs are driven as the port limits say, by sg13g2_buf_4, and outputs
# carry the loads of the SDC.
MODEL_DRIVER ?= sg13g2_buf_4
MODEL_THREADS ?= 4
MODEL_PNR ?= laypnr -exit -no_splash

.PHONY: check-liberty check-model

check-liberty:
	@mkdir -p $(MODEL_CHECK_DIR)
	@python3 scripts/check_liberty.py --slow $(MODEL_SLOW) --fast $(MODEL_FAST) --netlist $(MODEL_NETLIST) \
	  --sdc $(MODEL_SDC) --top $(MODEL_TOP) > $(MODEL_CHECK_DIR)/check_liberty.log 2>&1; \
	  status=$$?; cat $(MODEL_CHECK_DIR)/check_liberty.log; \
	  tail -n 1 $(MODEL_CHECK_DIR)/check_liberty.log | grep -q '^CHECK-LIBERTY PASS' && [ $$status -eq 0 ]

# $(call flat_timing,CORNER,SLOW or FAST,SPEF) times the block flat at one corner in a session of its own.
flat_timing = rm -f $(MODEL_CHECK_DIR)/$(1)/flat.txt; \
  python3 scripts/validate_model.py --top $(MODEL_TOP) point --model $(MODEL_$(2)) \
    --cell-library $(MODEL_CELLS_$(2)) --driver $(MODEL_DRIVER) --sdc $(MODEL_SDC) \
    --output $(MODEL_CHECK_DIR)/$(1)/point.txt > $(MODEL_CHECK_DIR)/$(1)/point.log 2>&1 \
  && CORNER=$(1) TOP=$(MODEL_TOP) DESIGN_FILE=$(MODEL_DESIGN) LIBERTY="$(MODEL_LIBERTY_$(2))" \
    SDC=$(MODEL_SDC) SPEF=$(3) POINT=$(MODEL_CHECK_DIR)/$(1)/point.txt \
    RESULTS=$(MODEL_CHECK_DIR)/$(1)/flat.txt THREADS=$(MODEL_THREADS) \
    $(MODEL_PNR) scripts/validate_model.tcl > $(MODEL_CHECK_DIR)/$(1)/flat.log 2>&1 \
  || { tail -n 3 $(MODEL_CHECK_DIR)/$(1)/point.log $(MODEL_CHECK_DIR)/$(1)/flat.log; \
       rm -f $(MODEL_CHECK_DIR)/$(1)/flat.txt; }

# The full tables go to check_model.rpt; the worst difference of each kind,
# the faults and the verdict are shown.
check-model:
	@mkdir -p $(MODEL_CHECK_DIR)/slow $(MODEL_CHECK_DIR)/fast
	@$(call flat_timing,slow,SLOW,$(MODEL_SPEF_SLOW))
	@$(call flat_timing,fast,FAST,$(MODEL_SPEF_FAST))
	@python3 scripts/validate_model.py --top $(MODEL_TOP) compare --sdc $(MODEL_SDC) $(if $(MODEL_TOLERANCE),--tolerance $(MODEL_TOLERANCE)) \
	  --corner slow $(MODEL_SLOW) $(MODEL_CHECK_DIR)/slow/flat.txt $(MODEL_CHECK_DIR)/slow/point.txt \
	  --corner fast $(MODEL_FAST) $(MODEL_CHECK_DIR)/fast/flat.txt $(MODEL_CHECK_DIR)/fast/point.txt \
	  > $(MODEL_CHECK_DIR)/check_model.rpt 2>&1; \
	  status=$$?; grep -E '^(tolerance|corner|operating point|clock slew|worst|fault|error|\.\.\.|CHECK-MODEL)' $(MODEL_CHECK_DIR)/check_model.rpt; \
	  tail -n 1 $(MODEL_CHECK_DIR)/check_model.rpt | grep -q '^CHECK-MODEL PASS' && [ $$status -eq 0 ]

# A trial top that holds the model, timed by the router's timer with the top's derate, against the same flat
# timing. It reads the operating points and flat timing that check-model wrote.
MODEL_TOP_SDC ?= tests/cases/model_top/trial_top.sdc
top_timing = CORNER=$(1) TOP=trial_top DESIGN_FILE=$(MODEL_CHECK_DIR)/trial_top.v \
    LIBERTY="$(MODEL_CELLS_$(2)) $(MODEL_$(2))" SDC=$(MODEL_TOP_SDC) SPEF=none \
    POINT=$(MODEL_CHECK_DIR)/$(1)/point.txt RESULTS=$(MODEL_CHECK_DIR)/$(1)/top.txt THREADS=$(MODEL_THREADS) \
    $(MODEL_PNR) scripts/validate_model.tcl > $(MODEL_CHECK_DIR)/$(1)/top.log 2>&1 \
  || { tail -n 3 $(MODEL_CHECK_DIR)/$(1)/top.log; rm -f $(MODEL_CHECK_DIR)/$(1)/top.txt; }

.PHONY: check-model-top

check-model-top: check-model
	@python3 scripts/pin_access_top.py $(MODEL_NETLIST) --block $(MODEL_TOP) --out $(MODEL_CHECK_DIR)/trial_top.v \
	  > $(MODEL_CHECK_DIR)/trial_top.log 2>&1 || cat $(MODEL_CHECK_DIR)/trial_top.log
	@rm -f $(MODEL_CHECK_DIR)/slow/top.txt $(MODEL_CHECK_DIR)/fast/top.txt
	@$(call top_timing,slow,SLOW)
	@$(call top_timing,fast,FAST)
	@python3 scripts/validate_model.py --top $(MODEL_TOP) compare-top \
	  --corner slow $(MODEL_CHECK_DIR)/slow/top.txt $(MODEL_CHECK_DIR)/slow/flat.txt \
	  --corner fast $(MODEL_CHECK_DIR)/fast/top.txt $(MODEL_CHECK_DIR)/fast/flat.txt \
	  > $(MODEL_CHECK_DIR)/check_model_top.rpt 2>&1; \
	  status=$$?; cat $(MODEL_CHECK_DIR)/check_model_top.rpt; \
	  tail -n 1 $(MODEL_CHECK_DIR)/check_model_top.rpt | grep -q '^CHECK-MODEL-TOP PASS' && [ $$status -eq 0 ]
