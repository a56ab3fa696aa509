# Routing

set stage 5_route
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
set_thread_count [env_or LAYOUT_THREADS 8]

open_stage 4_cts
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set start [clock seconds]
puts "spares: [hold_spares 1] cells held, flops included"
set time_marks {}

proc mark {name} {
  lappend ::time_marks $name [clock seconds]
}

# Layers
# Signals stay on Metal2 to Metal5 and clock trunks on Metal4 and Metal5.
# Metal2 and Metal3 are kept lighter in the global route, because the pins
# are reached from them and crowding there slows detailed routing most.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# hold settings, as in the clock tree stage
set hold_margin 0.05
set memory_hold_extra 0.1
set memory_clock_pin_list [get_pins -of_objects [get_cells [lmap inst [sram_instances] {$inst getName}]] -filter "name =~ *_CLK"]

# global route
global_route -congestion_report_file $report_dir/congestion_markers.rpt -verbose
mark global_route

# repair on global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design {*}$design_margins
repair_timing -setup -skip_pin_swap -skip_gate_cloning
set_clock_uncertainty -hold [expr {0.05 + $memory_hold_extra}] $memory_clock_pin_list
repair_timing -hold -hold_margin $hold_margin

# Shift mode once more for the scan paths, then the functional SDC again
read_sdc_strict constraints/psa_shift.sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold [expr {0.05 + $memory_hold_extra}] $memory_clock_pin_list
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $memory_clock_pin_list
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_markers_repair.rpt
mark repair

estimate_parasitics -global_routing
set stream [open $report_dir/global_route_timing.rpt w]
foreach corner {slow fast} {
  puts $stream [format "%s: worst setup slack %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $stream
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report_dir/global_route_timing.rpt

# Detailed routing starts only from a global route that holds timing within
# reach of the repairs on extracted wires, and without overflow, which
# global_route has already refused.
set route_slack_floor -0.1
if {[worst_slack -max -corner slow] < $route_slack_floor || [worst_slack -min] < $route_slack_floor} {
  error "timing on global routes is too far off for detailed routing, see $report_dir/global_route_timing.rpt"
}

# antennas
# Diodes go in on the global routes, and detailed routing mends what is
# left with jumpers.
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
global_connect
mark antennas

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
mark detailed_route

# fill
# Plain fill cells only, because the decap cells break the kit's Metal1
# spacing rule (M1.b).
lappend fill_cells sg13g2_fill_4 sg13g2_fill_8
filler_placement $fill_cells
global_connect
check_placement
mark fill

# reports
# The checker writes one marker per violation into its report.
check_routed_drc $report_dir/route_drc_final.rpt
set stream [open $report_dir/route_drc_final.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
check_antennas -report_file $report_dir/antenna.rpt
set antenna_count [ant::antenna_violation_count]
set wiring_faults [count_wiring_faults]
report_design_area > $report_dir/area.rpt
report_utilization $report_dir/utilization.rpt
set stream [open $report_dir/route.rpt w]
puts $stream "router violations $drc_count"
puts $stream "antenna violations $antenna_count"
puts $stream "wiring faults $wiring_faults"
close $stream
set stream [open $report_dir/runtime.rpt w]
set previous $start
foreach {name time} $time_marks {
  puts $stream "$name [expr {$time - $previous}] s"
  set previous $time
}
close $stream

# stage checks
check_supplies
check_constraints
check_scan_chains

save_stage
