# Power bound of the seven-lane derivative psa7: the sign-off's power check on the nostop_l7 case, in which no
# lane stops (run r27). Meant for --only power; the product's own configuration stays signoff/psa7.toml.
include = ["signoff/psa7.limits.toml", "signoff/psa7_power.toml", "signoff/psa_block.toml"]
design = "designs/psa7.json"
patience = 2
name = "psa7-nostop"

[vars]
grade = "120"
layout = "build/psa7/7_eco"
synth = "build/psa7/1_synth/psa.v"

[files]
synth = "$synth"
def = "$layout/psa.def"
gds = "$layout/psa.gds"

[[extra_bench]]
top = "psa_tb"
files = ["tb/psa_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +lanes=7 +case=nostop_l7"]

# the extra bench's run at the clock's period (8.333 ns); the sign-off's own +period_ns comes after it
[power]
workload = "+test=workload +lanes=7 +case=nostop_l7 +period_ns=8.333"

# the memory macro: one two-port 512x32 per memory
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
