# Sign-off configuration of the PSA engine. The specification's targets stand in
# the included limits file; this file follows the implementation.
include = "signoff/psa.limits.toml"
design = "design.json"

[files]
synth = "build/psa/1_synth/psa.v"
def = "build/psa/6_final/psa.def"
gds = "build/psa/6_final/psa.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/psa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psa_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the six chains are stitched by location after the first global placement"
