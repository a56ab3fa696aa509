# Sign-off configuration of the single-port derivative psa-sp (six lanes, fourteen single-port SRAMs, 120 MHz).
# The specification's targets stand in the included limits file; this file follows the implementation. The RTL is
# the six-lane block's with PSA_SRAM_SP from designs/psa-sp.json, and the functional SDC is the 120 MHz grade's.
include = ["signoff/psa-sp.limits.toml", "signoff/psa-sp_power.toml", "signoff/psa_grade_120.toml",
           "signoff/psa_block.toml"]
design = "designs/psa-sp.json"
patience = 2
name = "psa-sp"

# signoff run ... -D layout=FOLDER judges a saved copy of the final stage
[vars]
grade = "120"
layout = "build/psa-sp/7_eco"
synth = "build/psa-sp/1_synth/psa.v"

[files]
synth = "$synth"
def = "$layout/psa.def"
gds = "$layout/psa.gds"

# the memory macro: two single-port 256x32 halves per memory
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Faults planted in a copy of the project, each of which the bench must catch
[[fault]]
patch = "tests/cases/faults/lane_strict_stop.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/tready_late_in_reset.patch"
fails = "bench"

# Hand-off views that a top reads, committed by `make handoff PRODUCT=psa-sp` from a release run and compared here
# with the views that `make views` has just built from this layout
[[rebuilt]]
committed = "handoff/psa-sp/psa.lef"
built = "build/psa-sp/views/psa.lef"

[[rebuilt]]
committed = "handoff/psa-sp/*.lib"
built = "build/psa-sp/views/*.lib"

[[rebuilt]]
committed = "handoff/psa-sp/*.sdc"
built = "build/psa-sp/views/*.sdc"
