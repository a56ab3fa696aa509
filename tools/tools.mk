# Command lines of synthesis (gatesyn), layout (laypnr), simulation (poppy) and equivalence (eqcheck)

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MASTER ?= RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_LIB := $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib

# Synthesis
# The script writes the netlist, reports and the stages that guide the equivalence check into run/. The
# reference for that check lacks scan_out, which the layout rewires, and the SDC copies have the shared file
# read in. Files whose content changed are then copied up beside run/.
SYNTH_RUN := $(SYNTH_DIR)/run

$(SYNTH_DONE):
	rm -rf $(SYNTH_RUN) && mkdir -p $(SYNTH_RUN)
	$(GATESYN) tools/synth.tcl $(SYNTH_RUN) $(FUNC_SDC) $(SYNTH_THREADS) $(RTL) > $(SYNTH_RUN)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_RUN)/synth.log; exit 1; }
	$(GATESYN) ref --top $(DESIGN) --lib $(CELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	  --findings $(SYNTH_RUN)/ref.findings $(addprefix -D ,$(RTL_DEFINES)) -o $(SYNTH_RUN)/ref.v $(RTL) > $(SYNTH_RUN)/ref.log 2>&1 \
	  || { tail -20 $(SYNTH_RUN)/ref.log; exit 1; }
	python3 scripts/inline_sdc.py $(FUNC_SDC) > $(SYNTH_RUN)/$(DESIGN).sdc
	python3 scripts/inline_sdc.py $(SHIFT_SDC) > $(SYNTH_RUN)/$(DESIGN)_shift.sdc
	$(GATESYN) tools/timing_groups.tcl $(SYNTH_RUN)/$(DESIGN).v $(FUNC_SDC) > $(SYNTH_RUN)/timing_groups.txt 2>&1
	python3 scripts/cell_count.py $(SYNTH_RUN)/$(DESIGN).v --json $(SYNTH_RUN)/cell_count.json \
	  > $(SYNTH_RUN)/cell_count.txt
	rsync --recursive --checksum --exclude stages $(SYNTH_RUN)/ $(SYNTH_DIR)/
	@grep -h "FLOW-040" $(SYNTH_RUN)/synth.log
	@cat $(SYNTH_RUN)/cell_count.txt
	touch $@

# Equivalence of a netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with a
# copy of every input one level below. Scan stays off, and scan_out is taken off both designs.
EQUIV_DIR := $(BUILD)/equiv

equiv:
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes $(EQUIV_DIR)/in/
	cp -r $(SYNTH_RUN)/stages $(EQUIV_DIR)/in/stages
	cp $(CELL_LIB) $(EQUIV_DIR)/in/cells.lib
	cp $(SRAM_LIB) $(EQUIV_DIR)/in/sram.lib
	python3 scripts/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v --top $(DESIGN) --port scan_out
	sed -e 's/@THREADS@/$(EQUIV_THREADS)/' -e 's/@BUDGET@/$(EQUIV_BUDGET_S)/' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(readlink -f $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict\|diagnosis" eqcheck.out; exit $$status

# Layout recipes come from pnr.mk and backend.mk, simulation from sim.mk, the project's own checks from
# checks.mk and the checks of the Liberty models from model_check.mk
include tools/pnr.mk
include tools/backend.mk
include tools/sim.mk
include tools/checks.mk
include tools/model_check.mk
