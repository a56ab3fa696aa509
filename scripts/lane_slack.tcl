# Worst setup slack into each lane's one-cycle loop

source [file join [file dirname [info script]] load_layout.tcl]

set database [setting DATABASE ""]
set spef [setting SPEF ""]
set corner [setting CORNER slow]
set sdc [setting SDC constraints/psa_func_120.sdc]
set period [setting PERIOD_NS ""]
set lanes [setting LANES ""]

# libraries, layout and constraints
set problem [load_layout $database $corner $sdc]
if {$problem ne ""} {
  finish_check "LANE SLACK" [list $problem] "worst=none"
}

# A tighter period is only for trying the check; uncertainty and derates stay.
if {$period ne ""} {
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
}

# parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
      set routed 1
      break
    }
  }
  if {$routed} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes, no SPEF given"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF given"
  }
}
set clock [lindex [all_clocks] 0]
puts [format "database %s, corner %s, clock %s period %.3f ns, parasitics %s" \
  $database $corner [get_full_name $clock] [get_property $clock period] $parasitics]

# lanes
# LANES, where given, must be the design's own count, so that no lane goes
# unchecked.
set faults {}
set found [design_lanes]
if {$found == 0} {
  lappend faults "no lane cells g_lane\[N\].u_lane in the design"
}
if {$lanes eq ""} {
  set lanes $found
} elseif {$lanes != $found} {
  lappend faults "the design has $found lanes, LANES is $lanes"
}

# loop endpoints
# The sum, pair count and stopped flag are the loop's registers. The lane's
# clock gate is taken too, because the stop closes it in the same cycle.
set groups {sum {sum[*} count {count[*} stopped {stopped*} gate {u_gate*}}
set worst ""
puts ""
puts [format "%-4s %5s %9s  %-44s %s" lane ends slack "start point" "end point"]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set prefix "g_lane\[$lane\].u_lane."
  set endpoints {}
  foreach {group pattern} $groups {
    set cells [get_cells -quiet $prefix$pattern]
    if {$group eq "gate"} {
      set cells [get_cells -quiet $cells -filter "ref_name =~ sg13g2_*lgcp*"]
    }
    if {[llength $cells] == 0} {
      lappend faults "lane $lane: no $group cell matches $prefix$pattern"
      continue
    }
    lappend endpoints {*}$cells
  }
  if {[llength $endpoints] == 0} {
    continue
  }
  set paths [find_timing_paths -to $endpoints -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend faults "lane $lane: no timed path ends at its loop registers"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "%-4d %5d %9.3f  %-44s %s" $lane [llength $endpoints] $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    lappend faults [format "lane %d: loop slack %.3f ns" $lane $slack]
  }
}

if {$worst eq ""} {
  finish_check "LANE SLACK" $faults "worst=none"
}
finish_check "LANE SLACK" $faults [format "worst=%.3f ns" $worst]
