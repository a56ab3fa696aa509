# Worst paths of one mode at one corner, overall and by group, for the run records

source [file join [file dirname [info script]] load_layout.tcl]

set database [setting DATABASE build/psa-120/6_final/psa.odb]
set parasitics [setting PARASITICS build/signoff/psa-120/parasitics]
set signoff_report [setting SIGNOFF_REPORT build/signoff/psa-120/report.json]
set mode [setting MODE func]
set corner [setting CORNER slow]
set out_dir [setting OUT build/checks/paths]
set tolerance_ps [setting TOLERANCE_PS 5]
set speedup [setting SPEEDUP 1.1]

set lines {}
set faults {}

proc say {{text ""}} {
  lappend ::lines $text
}

# Writes the part, echoes it and exits with the verdict.
proc finish {} {
  global lines faults mode corner out_dir
  say
  set faults [lmap fault $faults {
    if {[info exists seen($fault)]} continue
    set seen($fault) 1
    set fault
  }]
  foreach fault $faults {
    say "fault: $fault"
  }
  set label "PATHS $mode $corner"
  if {[llength $faults]} {
    say "$label FAIL, [llength $faults] faults"
  } else {
    say "$label PASS"
  }
  file mkdir $out_dir
  set stream [open [file join $out_dir ${mode}_$corner.txt] w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
  exit [expr {[llength $faults] > 0}]
}

# corner
# The slow corner is read for setup and the fast one for hold, each in its own
# session, because a second corner loaded beside the first changes its delays.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C max setup}
  fast {fast_1p32V_m40C fast_1p32V_m55C min hold}
}
if {![dict exists $corners $corner]} {
  lappend faults "unknown corner $corner (slow or fast)"
  finish
}
lassign [dict get $corners $corner] cell_corner sram_corner delay_type check
set spef [file join $parasitics $cell_corner.spef]
# The functional SDC is the speed grade's (GRADE, 120 by default); scan shift has one SDC for every grade.
set grade [setting GRADE 120]
set sdc [expr {$mode eq "func" ? "constraints/psa_func_$grade.sdc" : "constraints/psa_$mode.sdc"}]
set figure_key ${check}_slack_${mode}_${cell_corner}_ns

say "[string totitle $check] paths, mode $mode, corner $cell_corner"
say "database $database"
say "parasitics $spef"

# inputs
foreach {what path} [list database $database SPEF $spef SDC $sdc "sign-off report" $signoff_report] {
  if {![file isfile $path]} {
    lappend faults "no $what $path"
  }
}
if {[llength $faults]} {
  finish
}

# reference register of the sign-off's session
# The SDC counts the port budgets from the register nearest the mean clock
# arrival. Several registers lie within a fraction of a picosecond of that
# mean, with early and late arrivals several picoseconds apart, and this
# timer's pick can differ from the sign-off's. The port delays therefore take
# the register that the sign-off's own session chose, from its effective SDC.
set effective_sdc [file join [file dirname $signoff_report] timing $mode $cell_corner effective.sdc]
if {![file isfile $effective_sdc]} {
  lappend faults "no effective SDC of the sign-off $effective_sdc"
  finish
}
set stream [open $effective_sdc]
set effective [read $stream]
close $stream
if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $effective -> signoff_reference]} {
  lappend faults "no reference pin in $effective_sdc"
  finish
}

proc with_reference {arguments} {
  set index [lsearch -exact $arguments -reference_pin]
  if {$index >= 0} {
    lset arguments $index+1 [get_pins $::signoff_reference]
  }
  return $arguments
}

foreach command {set_input_delay set_output_delay} {
  rename ::$command ::own_$command
  proc ::$command {args} [format {uplevel 1 [list ::own_%s {*}[with_reference $args]]} $command]
}

# libraries, layout, parasitics and constraints
# The SDC finds its register only once the parasitics are read and the tree is
# marked as built, as in the sign-off's own timing session.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {[catch {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} message]} {
  lappend faults "loading failed: $message"
  finish
}

# parasitics of this database
# A SPEF of another layout loads without error and gives wrong slacks, so
# every driver with a load must carry parasitics in full.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set sections 0
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    incr sections
    continue
  }
  if {$line eq "" || $section eq ""} {
    continue
  }
  if {$section eq "partial"} {
    lappend missing $line
    continue
  }
  set driver [get_pins -quiet $line]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $line]
  }
  if {[llength $driver] != 1} {
    lappend faults "parasitic annotation: cannot find driver $line"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {[llength $net]} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads} {
    lappend missing $line
  } else {
    incr unloaded
  }
}
if {$sections != 2} {
  lappend faults "parasitic annotation: report not understood"
}
say [format "parasitics missing on %d loaded drivers, none on %d drivers without load" [llength $missing] $unloaded]
if {[llength $missing]} {
  lappend faults "[llength $missing] loaded drivers lack parasitics in full (first [lindex $missing 0]), so the SPEF does not fit the database"
}

set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
say [format "clock %s, period %.3f ns" [get_full_name $clock] $period]

# The port slacks depend on this register through the clock reconvergence
# credit, so it is named here, beside this session's own pick.
set own_reference ""
if {[info commands at_mean_arrival] ne ""} {
  set own_reference [get_full_name [lindex [at_mean_arrival [get_full_name $clock]] 3]]
}
say "port delays from the clock arrival at $signoff_reference, the sign-off's pick (this session's: $own_reference)"

# Arrival at the clock pin that launches from this output pin, or empty for a port.
proc launch_arrival {pin} {
  global delay_type
  if {[get_property $pin is_port]} {
    return ""
  }
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $clock_pin is_register_clock] && [llength [get_timing_edges -from $clock_pin -to $pin]]} {
      return [get_property $clock_pin arrival_${delay_type}_rise]
    }
  }
  return ""
}

proc cell_label {pin} {
  set cell [get_cells -of_objects $pin]
  return "cell [get_full_name $cell] ([get_property $cell ref_name])"
}

proc instance_name {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# The three largest stages of a path: the launch (clock pin to output) and
# every cell arc and net between its points.
proc largest_stages {path} {
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq ""} {
      set launch [launch_arrival $pin]
      if {$launch ne ""} {
        lappend stages [list [expr {$arrival - $launch}] [cell_label $pin]]
      }
    } elseif {[instance_name $pin] ne "" && [instance_name $pin] eq [instance_name $previous]} {
      lappend stages [list [expr {$arrival - $previous_arrival}] [cell_label $pin]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
      set name [expr {[llength $net] ? [get_full_name $net] : [get_full_name $pin]}]
      lappend stages [list [expr {$arrival - $previous_arrival}] "net $name"]
    }
    set previous $pin
    set previous_arrival $arrival
  }
  set parts {}
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
    lappend parts [format "%s %.3f" [lindex $stage 1] [lindex $stage 0]]
  }
  return [join $parts ", "]
}

proc path_lines {label path} {
  say [format "  %-18s %+8.3f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  say [format "  %-18s %8s  %s" "" "" [largest_stages $path]]
}

# Worst path among those that the options select, or empty.
proc worst_path {args} {
  global delay_type
  set paths [find_timing_paths {*}$args -path_delay $delay_type -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0 1]
}

# groups
set registers [all_registers -cells -edge_triggered]
set lane_registers {}
foreach cell $registers {
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.} [get_full_name $cell] -> lane]} {
    dict lappend lane_registers $lane $cell
  }
}
set lanes [lsort -integer [dict keys $lane_registers]]
if {[llength $lanes] == 0} {
  lappend faults "no lane registers (g_lane\[N\].u_lane)"
}

set memories [get_cells -quiet -filter "ref_name == $sram_master" *]
set memory_outputs [get_pins -quiet -of_objects $memories -filter "direction == output"]
set memory_inputs {}
foreach pin [get_pins -quiet -of_objects $memories -filter "direction == input"] {
  if {![get_property $pin is_register_clock]} {
    lappend memory_inputs $pin
  }
}
set clock_gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
set gate_enables [get_pins -quiet -of_objects $clock_gates -filter "name == GATE"]
set stage_gate_enables {}
foreach pin $gate_enables {
  if {[regexp {\.u_lane\.u_(capture|residual|partial|square)_gate\.} [get_full_name $pin]]} {
    lappend stage_gate_enables $pin
  }
}
say [format "%d lanes, %d memories with %d output and %d input pins, %d clock gates" \
  [llength $lanes] [llength $memories] [llength $memory_outputs] [llength $memory_inputs] [llength $clock_gates]]

set groups [list \
  "SRAM read data" [list -through $memory_outputs] \
  "SRAM inputs" [list -to $memory_inputs] \
  "input ports" [list -from [all_inputs -no_clocks]] \
  "output ports" [list -to [all_outputs]] \
  "clock-gate enables" [list -to $gate_enables] \
  "lane stage gates" [list -to $stage_gate_enables]]

# Worst path of each group as {name path}; a group without a path is a fault.
proc group_worst {} {
  global lanes lane_registers groups faults
  set found {}
  set lane_worst ""
  set lane_slacks {}
  foreach lane $lanes {
    set cells [dict get $lane_registers $lane]
    set path [worst_path -from $cells -to $cells]
    if {$path eq ""} {
      lappend faults "lane $lane: no path between its own registers"
      continue
    }
    lappend lane_slacks [format "%d %+.3f" $lane [get_property $path slack]]
    if {$lane_worst eq "" || [get_property $path slack] < [get_property $lane_worst slack]} {
      set lane_worst $path
    }
  }
  if {$lane_worst ne ""} {
    lappend found "lane loop" $lane_worst
  }
  foreach {name options} $groups {
    if {[llength [lindex $options 1]] == 0} {
      lappend faults "$name: no pins to time"
      continue
    }
    set path [worst_path {*}$options]
    if {$path eq ""} {
      lappend faults "$name: no timed path"
      continue
    }
    lappend found $name $path
  }
  return [list $found [join $lane_slacks ", "]]
}

# worst five
set ends [find_timing_paths -path_delay $delay_type -group_path_count 5 -sort_by_slack]
set ends [lrange [lsort -real -index 0 [lmap path $ends { list [get_property $path slack] $path }]] 0 4]
say
say "Worst five $check paths (slack in ns, start -> end, largest stages in ns)"
set rank 0
foreach item $ends {
  path_lines [incr rank] [lindex $item 1]
}
if {[llength $ends] == 0} {
  lappend faults "no timed $check path"
}

say
say "Worst $check path of each group"
lassign [group_worst] found lane_slacks
foreach {name path} $found {
  path_lines $name $path
}
if {$lane_slacks ne ""} {
  say "  lanes: $lane_slacks"
}

# sign-off figure
set stream [open $signoff_report]
set text [read $stream]
close $stream
if {![regexp "\"$figure_key\":\\s*(-?\[0-9.eE+-\]+)" $text -> signoff_slack]} {
  lappend faults "no figure $figure_key in $signoff_report"
} elseif {[llength $ends]} {
  set slack [lindex $ends 0 0]
  set difference [expr {1000 * ($slack - $signoff_slack)}]
  say
  say [format "worst %s slack %.3f ns here, %.3f ns in %s (%s), difference %+.1f ps" \
    $check $slack $signoff_slack $signoff_report $figure_key $difference]
  if {abs($difference) > $tolerance_ps} {
    lappend faults [format "worst %s slack differs from the sign-off's by %+.1f ps (over %s ps)" \
      $check $difference $tolerance_ps]
  }
}

# faster clock
# The constraints are read again with the period and every port delay divided
# by the speedup. In shift that is the SDC's own 40% of the period, and in func
# each budget keeps its share of the period.
set scale [expr {1.0 / $speedup}]

proc scaled_period {arguments} {
  set index [lsearch -exact $arguments -period]
  lset arguments $index+1 [expr {[lindex $arguments $index+1] * $::scale}]
  return $arguments
}

proc scaled_delay {arguments} {
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-clock -reference_pin}} {
      incr index
    } elseif {[string is double -strict $word]} {
      lset arguments $index [expr {$word * $::scale}]
      return $arguments
    }
  }
  error "no delay value in: $arguments"
}

foreach command {create_clock set_input_delay set_output_delay} {
  rename ::$command ::unscaled_$command
}
proc ::create_clock {args} {
  uplevel 1 [list ::unscaled_create_clock {*}[scaled_period $args]]
}
proc ::set_input_delay {args} {
  uplevel 1 [list ::unscaled_set_input_delay {*}[scaled_delay $args]]
}
proc ::set_output_delay {args} {
  uplevel 1 [list ::unscaled_set_output_delay {*}[scaled_delay $args]]
}
set scaled_read [catch {read_sdc $sdc} message]
foreach command {create_clock set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::unscaled_$command ::$command
}
if {$scaled_read} {
  lappend faults "constraints at the faster clock: $message"
  finish
}
set_propagated_clock [all_clocks]
set faster_period [get_property [lindex [all_clocks] 0] period]

say
say [format "Worst %s slack of each group at %.3f ns, a clock %g times as fast, port delays scaled with the period" \
  $check $faster_period $speedup]
lassign [group_worst] found lane_slacks
foreach {name path} $found {
  say [format "  %-18s %+8.3f" $name [get_property $path slack]]
}
if {$lane_slacks ne ""} {
  say "  lanes: $lane_slacks"
}

finish
