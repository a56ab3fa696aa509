# Sign-off of the metal-only ECO trial on the single-port derivative: the trial decoder of eco/single_event put
# into psa-sp's final layout on its spare cells (make trial PRODUCT=psa-sp). The trial is not a release.
include = ["signoff/psa-sp.limits.toml", "signoff/psa-sp_power.toml", "signoff/psa_grade_120.toml",
           "signoff/psa_block.toml"]
design = "eco/single_event/design_psa-sp.json"
patience = 2
name = "psa-sp-single_event"

[vars]
grade = "120"

# the trial RTL synthesized by the same script, and the layout of the ECO stage
[files]
synth = "build/psa-sp-single_event/1_synth/psa.v"
def = "build/psa-sp-single_event/8_metal_eco/psa.def"
gds = "build/psa-sp-single_event/8_metal_eco/psa.gds"

# The base is psa-sp's final layout, and only Metal1 to Metal5 and the vias between them may differ from it.
# `layers` names the layers whose wires, vias and fill are held, so it lists every layer above Metal5.
[frozen]
start = "build/psa-sp/7_eco/psa.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO on the spare cells of the base: cells, places, pins and outline stay, the supply layers above Metal5 stay, and only the wires and vias of Metal1 to Metal5 change"

# the trial's own case beside the twelve runs of the released bench
[[extra_bench]]
top = "psa_tb"
files = ["tb/psa_tb.sv"]
plusargs = ["+test=trial_single_event"]

# the memory macro: two single-port 256x32 halves per memory
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
