# Power bound of the six-lane grades: the sign-off's power check on the nostop case, in which no lane stops
# (run r27). Meant for --only power; the product's own configuration stays signoff/psa.toml.
include = ["signoff/psa.limits.toml", "signoff/psa_power.toml", "signoff/psa_block.toml"]
design = "design.json"
patience = 2
name = "psa-$grade-nostop"

# The grade's period cannot be derived from the grade in this file, so the 140 MHz grade is judged with
# -D grade=140 -D period=7.143. The power check's period item fails if the two disagree.
[vars]
grade = "120"
period = "8.333"
layout = "build/psa-$grade/7_eco"
synth = "build/psa-$grade/1_synth/psa.v"

[files]
synth = "$synth"
def = "$layout/psa.def"
gds = "$layout/psa.gds"

[[extra_bench]]
top = "psa_tb"
files = ["tb/psa_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +case=nostop"]

# the extra bench's run at the grade's period; the sign-off's own +period_ns comes after it
[power]
workload = "+test=workload +case=nostop +period_ns=$period"

# the memory macro: one two-port 512x32 per memory
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
