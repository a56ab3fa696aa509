# Sign-off of the metal-only ECO trial on the seven-lane derivative: the trial decoder of eco/single_event put
# into psa7's final layout on its spare cells (make trial PRODUCT=psa7). The trial is not a release.
include = ["signoff/psa7.limits.toml", "signoff/psa7_power.toml", "signoff/psa_block.toml"]
design = "eco/single_event/design_psa7.json"
patience = 2
name = "psa7-single_event"

[vars]
grade = "120"

# the trial RTL synthesized by the same script, and the layout of the ECO stage
[files]
synth = "build/psa7-single_event/1_synth/psa.v"
def = "build/psa7-single_event/8_metal_eco/psa.def"
gds = "build/psa7-single_event/8_metal_eco/psa.gds"

# the seven-lane workload at the clock's period, as in signoff/psa7.toml
[power]
workload = "test=workload,lanes=7,case=workload_l7 +period_ns=8.333"

# The base is psa7's final layout, and only Metal1 to Metal5 and the vias between them may differ from it. `layers`
# names the layers whose wires, vias and fill are held, so it lists every layer above Metal5.
[frozen]
start = "build/psa7/7_eco/psa.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO on the spare cells of the base: cells, places, pins and outline stay, the supply layers above Metal5 stay, and only the wires and vias of Metal1 to Metal5 change"

# the trial's own case, in its seven-lane copy, beside the twelve runs of the released bench
[[extra_bench]]
top = "psa_tb"
files = ["tb/psa_tb.sv"]
plusargs = ["+test=trial_single_event +lanes=7 +case=trial_single_event_l7"]

# the memory macro: one two-port 512x32 per memory
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
