# Flat timing of the block's ports at one corner, for comparison with its Liberty model

source [file join [file dirname [info script]] load_layout.tcl]

set corner [setting CORNER slow]
set design_file [setting DESIGN_FILE ""]
set top [setting TOP psa]
set libraries [setting LIBERTY ""]
set sdc [setting SDC ""]
set spef [setting SPEF ""]
set point_file [setting POINT ""]
set results_file [setting RESULTS ""]
set clock_port [setting CLOCK clk]
set path_count [setting PATH_COUNT 20]

# A missing input ends the run before anything is timed.
proc give_up {reason} {
  puts "flat timing failed: $reason"
  exit 1
}
# SPEF=none times a top that holds the block's model, which has no wires.
set files [list design $design_file SDC $sdc "operating point" $point_file]
if {$spef ne "none"} {
  lappend files SPEF $spef
}
foreach {label path} $files {
  if {$path eq "" || ![file exists $path]} {
    give_up "no $label file ($path)"
  }
}
if {[llength $libraries] == 0} {
  give_up "no Liberty files given"
}
foreach library $libraries {
  if {![file exists $library]} {
    give_up "no Liberty file $library"
  }
}
if {$results_file eq ""} {
  give_up "no results file named"
}

# libraries, design, constraints and parasitics
set_thread_count [setting THREADS 4]
foreach library $libraries {
  read_liberty $library
}
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_verilog $design_file
  link_design $top
}
# The SDC's port budgets count from the tree's mean arrival only once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef ne "none"} {
  read_spef $spef
}

# Operating point
# Port slews and loads come from the same file that the model is looked up
# with, so both sides see the same numbers.
set slews 0
set loads 0
set stream [open $point_file]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split [string trim $line]]
  set kind [lindex $fields 0]
  set port [get_ports -quiet [lindex $fields 1]]
  if {[llength $port] != 1} {
    give_up "operating point names no single port: $line"
  }
  if {$kind eq "slew" && [llength $fields] == 4} {
    set_input_transition -rise [lindex $fields 2] $port
    set_input_transition -fall [lindex $fields 3] $port
    incr slews
  } elseif {$kind eq "load" && [llength $fields] == 3} {
    set_load [lindex $fields 2] $port
    incr loads
  } else {
    give_up "cannot read operating point line: $line"
  }
}
close $stream

# Input delays from the ideal clock edge
# The constraints count the port budgets from a register's clock arrival.
# They are replaced by zero at the edge itself, so that a path's arrival is
# its delay from the port, as in the model.
set clock [all_clocks]
if {[llength $clock] != 1} {
  give_up "expected one clock in $sdc, found [llength $clock]"
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne $clock_port} {
    lappend inputs $port
  }
}
unset_input_delay -clock $clock $inputs
set_input_delay 0 -clock $clock $inputs

set design_label [file tail $design_file]
puts [format "corner %s, design %s, SPEF %s, SDC %s, %d slews, %d loads" \
  $corner $design_label $spef $sdc $slews $loads]

# Largest setup or hold requirement of an input at the clock pin
# setup: data delay + setup time - capture clock latency
# hold: capture clock latency + hold time - data delay
proc input_requirement {port edge path_delay} {
  global path_count
  set worst ""
  set endpoint ""
  foreach end [find_timing_paths -${edge}_from $port -path_delay $path_delay \
                 -group_path_count $path_count -endpoint_path_count 1] {
    if {[$end is_output_delay] || [$end is_unconstrained] || [$end is_path_delay]} {
      continue
    }
    set data [$end data_arrival_time]
    set latency [$end target_clk_delay]
    set margin [$end margin]
    if {$path_delay eq "max"} {
      set value [expr {($data + $margin - $latency) * 1e9}]
    } else {
      set value [expr {($latency + $margin - $data) * 1e9}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
      set endpoint [get_full_name [get_property $end endpoint]]
    }
  }
  return [list $worst $endpoint]
}

# Clock-to-output time of an output: launch clock latency, clock to Q and the path
proc output_delay {port edge path_delay} {
  set worst ""
  set startpoint ""
  foreach end [find_timing_paths -${edge}_to $port -path_delay $path_delay \
                 -group_path_count 5 -endpoint_path_count 5] {
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set value [expr {[$end data_arrival_time] * 1e9}]
    if {$worst eq "" || ($path_delay eq "max" && $value > $worst) || ($path_delay eq "min" && $value < $worst)} {
      set worst $value
      set startpoint [get_full_name $start]
    }
  }
  return [list $worst $startpoint]
}

set results [open $results_file w]
puts $results "# corner $corner design $design_label spef $spef sdc $sdc"
set count 0
foreach port $inputs {
  set name [get_full_name $port]
  foreach {kind path_delay} {setup max hold min} {
    foreach edge {rise fall} {
      lassign [input_requirement $port $edge $path_delay] value endpoint
      if {$value eq ""} {
        puts $results "$name ${kind}_$edge none -"
      } else {
        puts $results [format "%s %s_%s %.5f %s" $name $kind $edge $value $endpoint]
      }
      incr count
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach {kind path_delay} {late max early min} {
    foreach edge {rise fall} {
      lassign [output_delay $port $edge $path_delay] value startpoint
      if {$value eq ""} {
        puts $results "$name ${kind}_$edge none -"
      } else {
        puts $results [format "%s %s_%s %.5f %s" $name $kind $edge $value $startpoint]
      }
      incr count
    }
  }
}
close $results
puts "flat timing wrote $count values to $results_file"
