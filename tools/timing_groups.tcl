# Worst setup paths of a psa netlist by group: gatesyn tools/timing_groups.tcl NETLIST SDC

lassign $argv netlist sdc
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "RM_IHPSG13_2P_512x32_c2_bm_bist"}]
read_liberty $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_rtl -top psa $netlist
link_design -as_written
read_sdc -read_dir /opt/signoff $sdc

set lane_loop [get_pins {g_lane*.u_lane.sum*/D g_lane*.u_lane.stopped*/D g_lane*.u_lane.count*/D}]
set lane_inputs [get_pins g_lane*.u_lane.*/D]
# one two-port macro per memory, or two single-port macros (g_half) in the single-port derivative
if {[string match *_1P_* $sram_master]} {
  set bank_outputs [get_pins g_lane*.u_bank.g_half*.u_macro/A_DOUT*]
  set trace_outputs [get_pins u_trace_buffer.g_half*.u_macro/A_DOUT*]
} else {
  set bank_outputs [get_pins g_lane*.u_bank.u_macro/B_DOUT*]
  set trace_outputs [get_pins u_trace_buffer.u_macro/B_DOUT*]
}
set sequencer [get_cells u_sequencer.*]

puts "lane loop"
report_checks -to $lane_loop -format end -group_path_count 3
puts "bank outputs"
report_checks -through $bank_outputs -format end -group_path_count 3
puts "trace buffer outputs"
report_checks -through $trace_outputs -format end -group_path_count 3
puts "broadcast"
report_checks -from $sequencer -to $lane_inputs -format end -group_path_count 3
puts "inputs"
report_checks -from [all_inputs] -format end -group_path_count 3
puts "outputs"
report_checks -to [all_outputs] -format end -group_path_count 3
puts "whole design"
report_checks -format end -group_path_count 10
