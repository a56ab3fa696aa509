# Layout with the router (laypnr), pictures with OpenROAD since the router draws none

LAYPNR ?= laypnr
LAYPNR_FLAGS ?= -exit -no_splash
OPENROAD ?= openroad

# Each stage reads the previous stage's psa.odb and writes psa.odb, psa.def,
# psa.v, its log and reports/ into a folder of its own under $(BUILD). The
# defaults let this file run alone (make -f tools/pnr.mk place).
DESIGN ?= psa
PRODUCT ?= psa
GRADE ?= 120
BUILD ?= build/$(if $(filter psa,$(PRODUCT)),$(DESIGN)-$(GRADE),$(PRODUCT))
SYNTH_NETLIST ?= $(BUILD)/1_synth/$(DESIGN).v
FUNC_SDC ?= constraints/psa_func_120.sdc
FLOORPLAN_DB ?= $(BUILD)/2_1_floorplan/$(DESIGN).odb
PDN_DB ?= $(BUILD)/2_2_pdn/$(DESIGN).odb
PLACE_DB ?= $(BUILD)/3_place/$(DESIGN).odb

export LAYOUT_BUILD := $(BUILD)
export LAYOUT_NETLIST := $(SYNTH_NETLIST)
export LAYOUT_SDC := $(FUNC_SDC)
export LAYOUT_HOOKS := tools/hooks/router.tcl

# $(call layout_stage,STAGE,SCRIPT)
layout_stage = mkdir -p $(BUILD)/$(1) && \
  $(LAYPNR) $(LAYPNR_FLAGS) -log $(BUILD)/$(1)/$(1).log flow/$(2).tcl

# The top Makefile redoes a stage by the content hash of its inputs. Alone,
# this file goes by the dates of the scripts.
ifndef STAMPS
$(FLOORPLAN_DB): $(FUNC_SDC) flow/floorplan.tcl flow/setup.tcl flow/lib.tcl flow/scan.tcl
$(PDN_DB): flow/pdn.tcl flow/setup.tcl flow/lib.tcl
$(PLACE_DB): flow/place.tcl flow/setup.tcl flow/lib.tcl flow/scan.tcl
endif

$(FLOORPLAN_DB): $(SYNTH_NETLIST)
	$(call layout_stage,2_1_floorplan,floorplan)

$(PDN_DB): $(FLOORPLAN_DB)
	$(call layout_stage,2_2_pdn,pdn)

# The congestion table of the trial global route is cut from the log.
$(PLACE_DB): $(PDN_DB)
	$(call layout_stage,3_place,place)
	sed -n '/Final congestion report/,/Total wirelength/p' $(BUILD)/3_place/3_place.log \
	  > $(BUILD)/3_place/reports/congestion.rpt

$(BUILD)/%/$(DESIGN).def: $(BUILD)/%/$(DESIGN).odb
	@test -f $@

$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ $(OPENROAD) -exit -no_splash flow/picture.tcl

.PHONY: floorplan pdn place layout-picture check-floorplan
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
layout-picture: $(BUILD)/3_place/$(DESIGN).png

# The lane count is the product's (LANES), or else the one found in the layout.
check-floorplan: $(PLACE_DB) $(FLOORPLAN_DB) scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $(BUILD)/3_place/$(DESIGN).def \
	  --start $(BUILD)/2_1_floorplan/$(DESIGN).def $(if $(LANES),--lanes $(LANES))
