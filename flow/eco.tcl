# Timing ECO on the final layout

set stage 7_eco
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib.tcl
source $flow_dir/scan.tcl
set_thread_count [env_or LAYOUT_THREADS 8]

open_stage 6_final
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
lappend fill_cells sg13g2_fill_4 sg13g2_fill_8
set final_dir $build_dir/$stage
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The repairs need free sites, so the fill goes and comes back at the end.
remove_fillers

# Port paths' hold in psa-sp
# The port budgets count from the flop that the sign-off's helper picks near
# the mean clock arrival in each session, and the hand-off SDCs from one fixed
# flop. Flops with the same mean arrival differ by up to 7 ps in their early
# arrival here, and a scan input path left at the 0.05 ns repair margin made
# the hand-off SDC's worst hold 6.5 ps short of the sign-off's (run r24). In
# psa-sp the repairs below take the input ports' hold budget 0.05 ns early, so
# that no port path decides the worst hold.
set port_hold_extra 0.05
proc port_hold_margin {} {
  if {$::product eq "psa-sp"} {
    set_input_delay {*}$::outside -min [expr {-$::port_hold_extra}] [all_inputs -no_clocks]
  }
}
port_hold_margin

# Each round repairs on extracted wires, routes the changed nets in detail
# and extracts again, and a round that makes timing worse is taken back.
# Extraction here is nominal at both corners, where sign-off takes 12 %
# less capacitance at the fast one, so hold keeps a margin of 0.03 ns.
# ECO_HOLD_MARGIN sets another, for a trial of the stage.
set hold_margin [env_or ECO_HOLD_MARGIN 0.03]
repair_on_routed_wires $hold_margin $rules

# scan paths in shift mode
read_sdc_strict constraints/psa_shift.sdc
set_propagated_clock [all_clocks]
port_hold_margin
repair_on_routed_wires $hold_margin $rules -skip_design

# scan_en as a signal in shift mode. Both modes' SDCs hold it by case analysis, so no repair above sees its
# paths, while make scan-enable times it against the 40 ns test clock with its port's 0 ns hold. A scan flop
# next to the port, clocked late in the tree, can then miss hold at the fast corner.
# Only the paths that scan_en starts are repaired here: in this session alone, the hold side of every path from
# a register, a memory or another input is cut, since the rounds above repaired those with scan_en held.
unset_case_analysis [get_ports scan_en]
set other_starts [concat [all_registers] [get_cells -filter "ref_name == $sram_master"]]
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend other_starts $port
  }
}
set_false_path -hold -from $other_starts
repair_on_routed_wires $hold_margin $rules -skip_design
unset_path_exceptions -hold -from $other_starts
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]

# antennas and fill
check_antennas -report_file $report_dir/antenna.rpt
set antenna_count [ant::antenna_violation_count]
filler_placement $fill_cells
global_connect
check_placement

# reports
check_routed_drc $report_dir/route_drc.rpt
set stream [open $report_dir/route_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
set stream [open $report_dir/eco.rpt w]
puts $stream "router violations $drc_count"
puts $stream "antenna violations $antenna_count"
close $stream
report_utilization $report_dir/utilization.rpt

# stage checks
check_supplies
check_constraints
check_scan_chains

save_stage
write_layout_gds $platform_dir/sg13g2.lyt \
  [list $platform_dir/gds/sg13g2_stdcell.gds $sram_dir/gds/$sram_master.gds] \
  {RM_IHPSG13_\dP_BITKIT_16x2_.*} \
  $final_dir/$design.gds
