# Sign-off configuration of the PSA engine. The specification's targets stand in
# the included limits file; this file follows the implementation.
include = ["signoff/psa.limits.toml", "signoff/psa_power.toml", "signoff/psa_grade_$grade.toml"]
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

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/psa_func_$grade.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psa_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the six chains are stitched by location after the first global placement"

# Saturations that legal operands never reach
[[coverage.exclude]]
module = "psa_lane"
text = ["assign next_sum = total[32] ? 32'hFFFF_FFFF : total[31:0];"]
reason = "the 32-bit sum cannot saturate: a residual is at most 32767 + 8192 = 40959, so a term is at most floor(40959^2 / 64) = 26,213,120 and a round of 120 terms reaches at most 3,145,574,400, below 2^32 - 1"

[[coverage.exclude]]
module = "psa_reduce"
text = ["assign count_total = count_sum[20] ? 20'hFFFFF : count_sum[19:0];"]
reason = "the 20-bit count cannot saturate: an entry is cleared at its group's start and gains at most 60 pairs per point, so G = 4096 gives at most 245,760, below 2^20 - 1"


[[allow]]
what = "unread_input"
names = ["bas_tlast"]
reason = "the loader frames every basis pass by count from its group's grid size, so the last-beat flag is accepted for AXI4-Stream and not used, as doc/interface.rst states"

# The kit's current Liberty release (0.1.4) at every corner, as in synthesis,
# layout and the hand-off views. The memories' views come from the kit.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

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
