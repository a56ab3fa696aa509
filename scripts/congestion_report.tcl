# Global route of the routing stage on a copy of a clock tree database, with its congestion by layer and GCell

source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/lib.tcl
source $flow_dir/spares.tcl
set_thread_count [env_or LAYOUT_THREADS 4]

set database [env_or DATABASE ""]
set out_dir [env_or OUT ""]
set stage_log [env_or STAGE_LOG ""]
set label CONGESTION
proc fail {message} {
  puts "$::label FAIL $message"
  exit 1
}
foreach {name value} [list DATABASE $database OUT $out_dir STAGE_LOG $stage_log] {
  if {$value eq ""} {
    fail "no $name given"
  }
}
foreach path [list $database $stage_log] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}
file mkdir $out_dir

# stage setup, as the routing stage has it
read_db $database
read_constraints
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
puts "spares: [hold_spares 1] cells held, flops included"

# Layer settings are read from the stage's script and run as they stand
# there, so that the report follows any change of the derating.
set stream [open $flow_dir/route.tcl]
set route_script [read $stream]
close $stream
set layer_settings [regexp -all -inline -line \
  {^set_(?:routing_layers|global_routing_layer_adjustment)\s.*$} $route_script]
if {[llength $layer_settings] == 0} {
  fail "no layer settings found in $flow_dir/route.tcl"
}
foreach command $layer_settings {
  puts "layer setting: $command"
  eval $command
}

# derating of each routing layer, for the tables
set tech_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend tech_layers $layer
  }
}
foreach layer $tech_layers {
  set adjustment([$layer getName]) 0.0
}
foreach command $layer_settings {
  if {[lindex $command 0] ne "set_global_routing_layer_adjustment"} {
    continue
  }
  lassign [lrange $command 1 end] layers value
  set names {}
  if {$layers eq "*"} {
    set names [lmap layer $tech_layers {$layer getName}]
  } elseif {[regexp {^(\S+)-(\S+)$} $layers -> low high]} {
    set levels [lmap name [list $low $high] {[[[ord::get_db] getTech] findLayer $name] getRoutingLevel}]
    foreach layer $tech_layers {
      if {[$layer getRoutingLevel] >= [lindex $levels 0] && [$layer getRoutingLevel] <= [lindex $levels 1]} {
        lappend names [$layer getName]
      }
    }
  } else {
    set names [list $layers]
  }
  foreach name $names {
    set adjustment($name) $value
  }
}
set stream [open $out_dir/adjustments.csv w]
puts $stream "layer,adjustment"
foreach layer $tech_layers {
  puts $stream "[$layer getName],$adjustment([$layer getName])"
}
close $stream

global_route -congestion_report_file $out_dir/congestion_markers.rpt -verbose

# capacity and use of every GCell and layer
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "the global route left no GCell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

set routing_layers {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getRoutingLevel] > 0 && [$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer
  }
}

set stream [open $out_dir/gcells.csv w]
puts $stream "layer,direction,x0,y0,x1,y1,capacity,usage"
set overflow_total 0.0
foreach layer $routing_layers {
  set name [$layer getName]
  set direction [string tolower [$layer getDirection]]
  set overflow($name) 0.0
  set demand($name) 0.0
  set resource($name) 0.0
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set x0 [um [lindex $grid_x $i]]
    set x1 [um [lindex $grid_x $i+1]]
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      set resource($name) [expr {$resource($name) + $capacity}]
      set demand($name) [expr {$demand($name) + $usage}]
      if {$capacity == 0 && $usage == 0} {
        continue
      }
      if {$usage > $capacity} {
        set overflow($name) [expr {$overflow($name) + $usage - $capacity}]
      }
      puts $stream [format "%s,%s,%.2f,%.2f,%.2f,%.2f,%g,%g" $name $direction $x0 \
        [um [lindex $grid_y $j]] $x1 [um [lindex $grid_y $j+1]] $capacity $usage]
    }
  }
  set overflow_total [expr {$overflow_total + $overflow($name)}]
}
close $stream

# macro outlines and signal pins, for the picture and the regions
set stream [open $out_dir/macros.csv w]
set pin_stream [open $out_dir/macro_pins.csv w]
puts $stream "name,master,orientation,x0,y0,x1,y1"
puts $pin_stream "macro,pin,x0,y0,x1,y1"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $stream [format "%s,%s,%s,%.2f,%.2f,%.2f,%.2f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    puts $pin_stream [format "%s,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [[$iterm getMTerm] getName] \
      [um [$pin_box xMin]] [um [$pin_box yMin]] [um [$pin_box xMax]] [um [$pin_box yMax]]]
  }
}
close $pin_stream
puts $stream [format "die,,,%.2f,%.2f,%.2f,%.2f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
close $stream

# Overflow by layer against the first congestion table of the stage's own log,
# which is that of the stage's first global route. A layer outside the table
# must have no overflow.
set stream [open $stage_log]
set log_text [read $stream]
close $stream
set table_start [string first "Final congestion report" $log_text]
if {$table_start < 0} {
  fail "no congestion table in $stage_log"
}
set table [string range $log_text $table_start end]
set faults {}
set stream [open $out_dir/overflow_by_layer.txt w]
puts $stream [format "%-8s %10s %10s %8s %10s %10s" layer capacity usage share overflow stage]
foreach layer $routing_layers {
  set name [$layer getName]
  if {![regexp -line "^$name\\s+\\d+\\s+\\d+\\s+\[0-9.\]+%\\s+\\d+\\s*/\\s*\\d+\\s*/\\s*(\\d+)" $table -> stage_overflow]} {
    if {$overflow($name) > 0} {
      lappend faults "$name overflow $overflow($name), not in the stage's table"
    }
    continue
  }
  set share [expr {$resource($name) > 0 ? 100.0 * $demand($name) / $resource($name) : 0.0}]
  puts $stream [format "%-8s %10.0f %10.0f %7.2f%% %10.0f %10d" $name $resource($name) $demand($name) \
    $share $overflow($name) $stage_overflow]
  if {$overflow($name) != $stage_overflow} {
    lappend faults "$name overflow $overflow($name), stage $stage_overflow"
  }
}
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $table -> stage_total]} {
  fail "no total row in the congestion table of $stage_log"
}
puts $stream [format "%-8s %10s %10s %8s %10.0f %10d" Total "" "" "" $overflow_total $stage_total]
close $stream
if {$overflow_total != $stage_total} {
  lappend faults "total overflow $overflow_total, stage $stage_total"
}

foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults]} {
  fail [format "overflow %.0f against %d in %s, %d faults" $overflow_total $stage_total $stage_log [llength $faults]]
}
puts [format "%s PASS overflow %.0f tracks, as in %s" $label $overflow_total $stage_log]
