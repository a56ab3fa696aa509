# Sign-off configuration of the seven-lane derivative psa7 (eight SRAMs, 120 MHz). The specification's targets
# stand in the included limits file; this file follows the implementation. The RTL is the six-lane block's with
# PSA_LANES = 7 from designs/psa7.json, and the functional SDC is the 120 MHz grade's.
include = ["signoff/psa7.limits.toml", "signoff/psa7_power.toml", "signoff/psa_block.toml"]
design = "designs/psa7.json"
patience = 2
name = "psa7"

# signoff run ... -D layout=FOLDER judges a saved copy of the final stage
[vars]
grade = "120"
layout = "build/psa7/7_eco"
synth = "build/psa7/1_synth/psa.v"

[files]
synth = "$synth"
def = "$layout/psa.def"
gds = "$layout/psa.gds"

# The power workload is the seven-lane workload case at the clock's period (8.333 ns); the sign-off's own
# +period_ns comes after this one, and the bench takes the first.
[power]
workload = "test=workload,lanes=7,case=workload_l7 +period_ns=8.333"

# Faults planted in a copy of the project, each of which the bench must catch
[[fault]]
patch = "tests/cases/faults/lane_strict_stop.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/tready_late_in_reset.patch"
fails = "bench"

# Hand-off views that a top reads, committed by `make handoff PRODUCT=psa7` from a release run and compared here
# with the views that `make views` has just built from this layout
[[rebuilt]]
committed = "handoff/psa7/psa.lef"
built = "build/psa7/views/psa.lef"

[[rebuilt]]
committed = "handoff/psa7/*.lib"
built = "build/psa7/views/*.lib"

[[rebuilt]]
committed = "handoff/psa7/*.sdc"
built = "build/psa7/views/*.sdc"


# the memory macro: one two-port 512x32 per memory
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
