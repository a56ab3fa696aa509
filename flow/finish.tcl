# Final database, parasitics, reports and layout

set stage 6_final
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib.tcl
source $flow_dir/scan.tcl
set_thread_count [env_or LAYOUT_THREADS 8]

open_stage 5_route
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
lappend fill_cells sg13g2_fill_4 sg13g2_fill_8
set final_dir $build_dir/$stage

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage

# GDS with the cells' and memories' layouts
# The memory GDS holds empty placeholder cells of the bit cell kit.
write_layout_gds $platform_dir/sg13g2.lyt \
  [list $platform_dir/gds/sg13g2_stdcell.gds $sram_dir/gds/$sram_master.gds] \
  {RM_IHPSG13_\dP_BITKIT_16x2_.*} \
  $final_dir/$design.gds

# parasitics
# The kit's extraction rules (the platform's rcx_patterns.rules is the same
# file) are nominal, which is the typical corner. The slow and fast corners
# take their capacitance 12 % higher and lower, as sign-off does.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $final_dir/${design}_typ.spef
set stream [open $final_dir/${design}_typ.spef]
set text [read $stream]
close $stream
foreach {corner scale} {slow 1.12 fast 0.88} {
  set stream [open $final_dir/${design}_$corner.spef w]
  puts -nonewline $stream [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $stream
  read_spef -corner $corner $final_dir/${design}_$corner.spef
}
unset text
report_parasitic_annotation > $report_dir/parasitics.rpt

# functional mode
report_timing_groups $report_dir/timing.rpt
proc report_mode {mode} {
  set file $::report_dir/timing_$mode.rpt
  set stream [open $file w]
  foreach corner {slow fast} {
    puts $stream [format "%s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $mode $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $stream
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $file
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $file
  }
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} -digits 3 \
    > $::report_dir/paths_${mode}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew capacitance fanout} -digits 3 \
    > $::report_dir/paths_${mode}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/electrical_$mode.rpt
}
report_mode func

# Memory pins, where the clock lead decides hold and the read data path
set memories [get_cells [lmap inst [sram_instances] {$inst getName}]]
set memory_inputs [get_pins -of_objects $memories -filter "direction == input && name !~ *_CLK"]
set stream [open $report_dir/memory_pins.rpt w]
foreach corner {slow fast} {
  foreach {name options} [list "into memory inputs" [list -to $memory_inputs] "from memory outputs" [list -from $memories]] {
    set late [worst_path {*}$options -corner $corner]
    set early [lindex [find_timing_paths {*}$options -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
    puts $stream [format "%-5s %-20s setup %7.3f ns  hold %7.3f ns  (%s)" $corner $name \
      [get_property $late slack] [get_property $early slack] [get_full_name [get_property $early endpoint]]]
  }
}
close $stream
report_checks -to $memory_inputs -path_delay min -corner fast -group_path_count 2 -format full_clock_expanded -digits 3 \
  >> $report_dir/memory_pins.rpt
report_clock_latency -digits 3 > $report_dir/clock_latency.rpt
report_clock_skew -digits 3 >> $report_dir/clock_latency.rpt
report_min_period $report_dir/min_period.rpt

# shift mode
read_sdc_strict constraints/psa_shift.sdc
set_propagated_clock [all_clocks]
report_mode shift
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]

# power grid
# The drop goes to the log, with vectorless power and the block fed over
# its TopMetal1 straps.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
  analyze_power_grid -net $net -corner slow -voltage_file $report_dir/ir_$net.csv
}
report_power -corner slow > $report_dir/power.rpt

# placement and routing
check_placement
report_design_area > $report_dir/area.rpt
report_utilization $report_dir/utilization.rpt
