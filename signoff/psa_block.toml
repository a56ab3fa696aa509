# Sign-off settings of the PSA block that every configuration of it shares: the release grades
# (signoff/psa.toml), the derivatives (signoff/psa7.toml, signoff/psa-sp.toml) and the metal-only ECO trial
# (signoff/psa_single_event.toml). Each names its own memory macro.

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
