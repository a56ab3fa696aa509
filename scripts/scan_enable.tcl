# scan_en timed as a signal in shift mode, at one corner

source [file join [file dirname [info script]] load_layout.tcl]

set database [setting DATABASE build/psa-120/6_final/psa.odb]
set spef [setting SPEF ""]
set corner [setting CORNER slow]
set sdc [setting SDC constraints/psa_shift.sdc]
set period_ns [setting PERIOD_NS ""]
set label "SCAN ENABLE"
set summary "$corner"

set faults {}
if {$spef eq "" || ![file exists $spef]} {
  finish_check $label [list "no SPEF ($spef)"] $summary
}
set corner_checks {slow {max setup} fast {min hold}}
if {![dict exists $corner_checks $corner]} {
  finish_check $label [list "unknown corner $corner"] $summary
}
lassign [dict get $corner_checks $corner] delay_type check

# The SDC's port budgets count from the tree's clock arrival, so the SPEF
# comes first and the tree is marked as built, as in the sign-off.
set ::clock_tree_built 1
if {[catch {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
  lassign [dict get $corner_names $corner] cell_corner sram_corner
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib
  read_db $database
  read_spef $spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $spef
} message]} {
  finish_check $label [list "loading failed: $message"] $summary
}

set port [get_ports scan_en]
if {[llength $port] != 1} {
  finish_check $label [list "no port scan_en"] $summary
}
# A shorter test clock, for the check's own failure run.
if {$period_ns ne ""} {
  set clock [lindex [all_clocks] 0]
  set sources [get_property $clock sources]
  create_clock -name [get_full_name $clock] -period $period_ns $sources
  set_propagated_clock [all_clocks]
  set budget [expr {0.4 * $period_ns}]
  set_input_delay -clock [get_full_name $clock] -max $budget $port
  set_input_delay -clock [get_full_name $clock] -min 0.0 $port
}
# Both modes hold scan_en by case analysis, so this is the only place where the enable is timed.
unset_case_analysis $port
set period [get_property [lindex [all_clocks] 0] period]

# test enables of the scan flops and clock gates
set test_enables {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match sg13g2_sdf* $master] || [string match sg13g2_slgcp* $master]} {
    set pin [get_pins -quiet [get_full_name $inst]/SCE]
    if {[llength $pin] != 1} {
      lappend faults "[get_full_name $inst] ($master) has no SCE pin"
      continue
    }
    lappend test_enables $pin
  }
}
if {[llength $test_enables] == 0} {
  finish_check $label [list "no scan cells"] $summary
}

set paths [find_timing_paths -from $port -path_delay $delay_type -endpoint_path_count 1 \
  -group_path_count [expr {[llength $test_enables] + 100}] -sort_by_slack]
set reached [dict create]
set worst ""
set worst_slack ""
set latest 0.0
set earliest ""
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set arrival [get_property $path arrival]
  dict set reached $endpoint $slack
  if {$worst_slack eq "" || $slack < $worst_slack} {
    set worst_slack $slack
    set worst $endpoint
  }
  set latest [expr {max($latest, $arrival)}]
  set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
}
set missing 0
foreach pin $test_enables {
  if {![dict exists $reached [get_full_name $pin]]} {
    incr missing
    if {$missing <= 3} {
      lappend faults "test enable [get_full_name $pin] has no timed path from scan_en"
    }
  }
}
if {$missing > 3} {
  lappend faults "[expr {$missing - 3}] more test enables have no timed path from scan_en"
}
if {$worst_slack eq ""} {
  finish_check $label [concat $faults [list "no path from scan_en"]] $summary
}
if {$worst_slack < 0} {
  lappend faults [format "%s slack %.3f ns at %s" $check $worst_slack $worst]
}
puts [format "test clock %.3f ns, scan_en budget %.3f ns (max) and 0 ns (min) from the reference clock pin" \
  $period [expr {0.4 * $period}]]
puts [format "%d test enables (%d scan cells), %d reached with a timed path" \
  [llength $test_enables] [llength $test_enables] [dict size $reached]]
set rise [get_property $port arrival_[string map {max max min min} $delay_type]_rise]
set fall [get_property $port arrival_[string map {max max min min} $delay_type]_fall]
if {![string is double -strict $rise] || ![string is double -strict $fall]} {
  lappend faults "no arrival at the port scan_en"
  set at_port 0.0
} else {
  set at_port [expr {$delay_type eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}
puts [format "arrival at the scan_en port %.3f ns (its budget after the reference clock pin's arrival)" $at_port]
puts [format "arrival at the test enables %.3f to %.3f ns, %.3f to %.3f ns after the port" \
  $earliest $latest [expr {$earliest - $at_port}] [expr {$latest - $at_port}]]
puts [format "worst %s slack %.3f ns at %s" $check $worst_slack $worst]
if {[llength $paths]} {
  report_checks -from $port -path_delay $delay_type -format full -digits 3 -fields {fanout cap slew}
}
finish_check $label $faults [format "%s %s worst %.3f ns over %d test enables" $corner $check $worst_slack \
  [dict size $reached]]
