# Power bound of the single-port derivative psa-sp: the sign-off's power check on the nostop case, in which no
# lane stops (run r27). Meant for --only power; the product's own configuration stays signoff/psa-sp.toml.
include = ["signoff/psa-sp.limits.toml", "signoff/psa-sp_power.toml", "signoff/psa_block.toml"]
design = "designs/psa-sp.json"
patience = 2
name = "psa-sp-nostop"

[vars]
grade = "120"
layout = "build/psa-sp/7_eco"
synth = "build/psa-sp/1_synth/psa.v"

[files]
synth = "$synth"
def = "$layout/psa.def"
gds = "$layout/psa.gds"

[[extra_bench]]
top = "psa_tb"
files = ["tb/psa_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +case=nostop"]

# the extra bench's run at the clock's period (8.333 ns); the sign-off's own +period_ns comes after it
[power]
workload = "+test=workload +case=nostop +period_ns=8.333"

# the memory macro: two single-port 256x32 halves per memory
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
