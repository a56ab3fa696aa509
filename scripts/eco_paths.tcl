# Worst setup (slow) or hold (fast) paths through the nets of a metal-only ECO, on the sign-off's parasitics

source [file join [file dirname [info script]] load_layout.tcl]

set database [setting DATABASE build/psa-120-single_event/8_metal_eco/psa.odb]
set parasitics [setting PARASITICS build/signoff/psa-120-single_event/parasitics]
set corner [setting CORNER slow]
set sdc [setting SDC constraints/psa_func_120.sdc]
set pattern [setting NETS eco_*]
set count [setting COUNT 5]

set faults {}
set error [load_layout $database $corner $sdc]
if {$error ne ""} {
  finish_check "ECO PATHS $corner" [list $error] "no timing"
}
set spef_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set spef [file join $parasitics [dict get $spef_names $corner].spef]
if {![file exists $spef]} {
  finish_check "ECO PATHS $corner" [list "no parasitics $spef"] "no timing"
}
read_spef $spef

# every net of the change, with the output nets of the spares it used (a flop's scan-chain net among them)
set nets [get_nets -quiet $pattern]
set used_file [setting SPARES_USED ""]
if {$used_file ne ""} {
  set stream [open $used_file]
  foreach name [split [string trim [read $stream]] "\n"] {
    foreach pin [get_pins -quiet $name/*] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        lappend nets $net
      }
    }
  }
  close $stream
}
if {[llength $nets] == 0} {
  finish_check "ECO PATHS $corner" [list "no net matches $pattern"] "no timing"
}
set delay_type [expr {$corner eq "slow" ? "max" : "min"}]
set nets [lsort -unique $nets]
puts "database $database, $corner corner, [llength $nets] nets of the change"
report_checks -path_delay $delay_type -through $nets -group_path_count $count -format end
report_checks -path_delay $delay_type -through $nets -fields {cap slew fanout} -digits 3
set paths [find_timing_paths -path_delay $delay_type -through $nets -group_path_count 1]
if {[llength $paths] == 0} {
  finish_check "ECO PATHS $corner" [list "no path through the change"] "no timing"
}

# routed length of each net of the change, longest first, with the worst path through it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lengths {}
foreach net $nets {
  set db_net [$block findNet [get_full_name $net]]
  set wire [expr {$db_net eq "NULL" ? "NULL" : [$db_net getWire]}]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  lappend lengths [list [get_full_name $net] $length]
}
puts [format "%-40s %10s %10s" net length_um slack_ns]
foreach entry [lsort -real -decreasing -index 1 $lengths] {
  lassign $entry name length
  set through [find_timing_paths -path_delay $delay_type -through [get_nets $name] -group_path_count 1]
  set net_slack [expr {[llength $through] ? [format %.3f [get_property [lindex $through 0] slack]] : "none"}]
  puts [format "%-40s %10.1f %10s" $name $length $net_slack]
}

set slack [get_property [lindex $paths 0] slack]
if {$slack < 0} {
  lappend faults "worst path through the change misses by [format %.3f [expr {-$slack}]] ns"
}
finish_check "ECO PATHS $corner" $faults [format "worst slack through the change %.3f ns" $slack]
