# Metal-only ECO on the spare cells of a final layout

set stage 8_metal_eco
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
set_thread_count [env_or LAYOUT_THREADS 8]

set base_database [env_or BASE_DATABASE build/psa-120/7_eco/psa.odb]
set eco_file [env_or ECO_FILE eco/single_event/change.eco]
read_db $base_database
read_constraints
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# spare kinds that an ECO file may name
set spare_masters {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv sg13g2_inv_1
  inv4 sg13g2_inv_4
  buf sg13g2_buf_1
  buf4 sg13g2_buf_4
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  xor2 sg13g2_xor2_1
  mux2 sg13g2_mux2_1
  flop sg13g2_sdfrbpq_1
}

# ECO file
set gates {}
set cuts {}
set stream [open $eco_file]
foreach line [split [read $stream] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    gate {
      lassign $words - kind name
      if {![dict exists $spare_masters $kind]} {
        error "ECO: no spare kind $kind in: $line"
      }
      set pins {}
      foreach pair [lrange $words 3 end] {
        if {![regexp {^([A-Z_0-9]+)=(\S+)$} $pair -> pin net]} {
          error "ECO: cannot read $pair in: $line"
        }
        dict set pins $pin $net
      }
      lappend gates [list $kind $name $pins]
    }
    cut {
      if {[llength $words] != 4} {
        error "ECO: a cut names an instance, a pin and a net: $line"
      }
      lappend cuts [lrange $words 1 3]
    }
    default {
      error "ECO: cannot read: $line"
    }
  }
}
close $stream
puts "ECO: [llength $gates] gates and [llength $cuts] cuts from $eco_file"

# every cell's place before the change
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_spare [$iterm getInst]] &&
        [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A spare is free while every logic input, and a flop's D, is on a tie.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $name in {CLK SCD SCE RESET_B}} {
      continue
    }
    if {![tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

proc design_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the base layout"
  }
  return $net
}

# centre of the pins of the existing nets that a gate names
proc anchor_of {pins} {
  set x 0.0
  set y 0.0
  set count 0
  foreach {pin name} $pins {
    if {[string match eco_* $name]} {
      continue
    }
    foreach iterm [[design_net $name] getITerms] {
      lassign [inst_center [$iterm getInst]] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# free spares by master
set free_spares {}
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [spare_free $inst]} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}

# Each gate takes the nearest free spare of its kind to the pins of the
# existing nets it joins. A gate that joins only new nets is placed by the
# gates before it.
set eco_nets {}
set touched {}
set used {}
set stream [open $report_dir/metal_eco.rpt w]
puts $stream [format "%-16s %-6s %-34s %9s %9s %9s" gate kind spare x y distance]
set placed_points {}
set total_distance 0.0

# Signals keep to the flow's layers, Metal1 only for pin access.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

set picks {}
foreach gate $gates {
  lassign $gate kind name pins
  set master [dict get $spare_masters $kind]
  set anchor [anchor_of $pins]
  if {![llength $anchor]} {
    if {![llength $placed_points]} {
      error "ECO: gate $name joins no existing net and follows no other gate"
    }
    set anchor [lindex $placed_points end]
  }
  lassign $anchor ax ay
  set best {}
  set best_distance 0
  foreach inst [dict get $free_spares $master] {
    lassign [inst_center $inst] x y
    set distance [expr {hypot($x - $ax, $y - $ay)}]
    if {![llength $best] || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {![llength $best]} {
    error "ECO: no free spare $master left for gate $name"
  }
  dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
  lappend used [$best getName]
  lappend placed_points [inst_center $best]
  lappend picks [list $best $pins]
  puts $stream [format "%-16s %-6s %-34s %9.2f %9.2f %9.1f" $name $kind [$best getName] \
    [um [lindex [inst_center $best] 0]] [um [lindex [inst_center $best] 1]] [um $best_distance]]
  set total_distance [expr {$total_distance + [um $best_distance]}]
}

# A flop's output keeps its scan-chain net, which its ECO name then stands for.
foreach pick $picks {
  lassign $pick inst pins
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: [[$inst getMaster] getName] has no pin $pin"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match eco_* $net_name]} {
      dict set eco_nets $net_name [$iterm getNet]
      lappend touched [$iterm getNet]
    }
  }
}

# dont_touch guards spares and their ties against repair, and is set again once the spare is wired.
foreach pick $picks {
  lassign $pick inst pins
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {[string match eco_* $net_name] && ![dict exists $eco_nets $net_name]} {
      dict set eco_nets $net_name [odb::dbNet_create $block $net_name]
    }
    set net [expr {[dict exists $eco_nets $net_name] ? [dict get $eco_nets $net_name] : [design_net $net_name]}]
    set old [$iterm getNet]
    if {$old eq $net} {
      continue
    }
    if {$old ne "NULL"} {
      set guarded [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $guarded
      lappend touched $old
    }
    $iterm connect $net
    lappend touched $net
  }
  $inst setDoNotTouch 1
}

foreach cut $cuts {
  lassign $cut inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "ECO: no pin $inst_name/$pin in the base layout"
  }
  set iterm [$inst findITerm $pin]
  set net [expr {[dict exists $eco_nets $net_name] ? [dict get $eco_nets $net_name] : [design_net $net_name]}]
  lappend touched [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
  puts $stream "cut $inst_name/$pin onto [$net getName]"
}

# The touched nets lose their wires and are routed again, all others keep theirs.
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bridge_antennas -output_drc $report_dir/route_drc.rpt

# No cell may be added, removed, moved, turned or resized.
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    lappend faults "added $name"
    continue
  }
  if {[dict get $places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    lappend faults "moved or resized $name"
  }
  dict unset places $name
}
foreach name [dict keys $places] {
  lappend faults "removed $name"
}

check_antennas -report_file $report_dir/antenna.rpt
set antenna_count [ant::antenna_violation_count]
check_routed_drc $report_dir/route_drc.rpt
set stream_drc [open $report_dir/route_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $stream_drc]]
close $stream_drc

puts $stream ""
puts $stream "spares used [llength $used], distance from their anchors [format %.1f $total_distance] um in all"
puts $stream "nets rerouted [llength $touched]: [lmap net $touched {$net getName}]"
puts $stream "cells added, removed, moved or resized [llength $faults]"
puts $stream "router violations $drc_count"
puts $stream "antenna violations $antenna_count"
close $stream
if {[llength $faults]} {
  error "ECO: the change is not metal-only: [lrange $faults 0 9]"
}

check_supplies
check_scan_chains

set stream [open $report_dir/spares_used.txt w]
puts $stream [join $used "\n"]
close $stream

save_stage
write_layout_gds $platform_dir/sg13g2.lyt \
  [list $platform_dir/gds/sg13g2_stdcell.gds $sram_dir/gds/$sram_master.gds] \
  {RM_IHPSG13_\dP_BITKIT_16x2_.*} \
  $build_dir/$stage/$design.gds
