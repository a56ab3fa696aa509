# Sign-off configuration of the PSA engine. The specification's targets stand in
# the included limits file; this file follows the implementation.
include = ["signoff/psa.limits.toml", "signoff/psa_power.toml", "signoff/psa_grade_$grade.toml",
           "signoff/psa_block.toml"]
design = "design.json"
patience = 2

# One configuration for both speed grades: -D grade=140 judges the 140 MHz grade, with its own functional SDC,
# build folder and name. The locked limits bind both grades.
name = "psa-$grade"

# signoff run ... -D layout=FOLDER judges a saved copy of the final stage
[vars]
grade = "120"
layout = "build/psa-$grade/7_eco"
synth = "build/psa-$grade/1_synth/psa.v"

[files]
synth = "$synth"
def = "$layout/psa.def"
gds = "$layout/psa.gds"

# Faults planted in a copy of the project, each of which the bench must catch
[[fault]]
patch = "tests/cases/faults/lane_strict_stop.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/tready_late_in_reset.patch"
fails = "bench"

# Hand-off views that a top reads, committed for each grade by `make handoff` from a release run and
# compared here with the views that `make views` has just built from this layout
[[rebuilt]]
committed = "handoff/psa-$grade/psa.lef"
built = "build/psa-$grade/views/psa.lef"

[[rebuilt]]
committed = "handoff/psa-$grade/*.lib"
built = "build/psa-$grade/views/*.lib"

[[rebuilt]]
committed = "handoff/psa-$grade/*.sdc"
built = "build/psa-$grade/views/*.sdc"

# the memory macro: one two-port 512x32 per memory
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
