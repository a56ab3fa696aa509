# Metal-only ECO on the spare cells of a final layout
#
# ECO file, one statement a line, '#' to the end of a line is a comment:
#
#   gate KIND NAME PIN=NET ...
#       A new gate on the nearest free spare of KIND (the list below) to the
#       pins of the existing nets that it joins. Nets named eco_* are new, and
#       a flop's Q keeps its scan-chain net, which its eco_* name then stands for.
#   pin NAME scan_next NET
#       The scan-data input (SCD) on NET, the Q of a scan flop: the input of
#       the flop that follows that flop in its chain.
#   pin NAME load NET to REGISTER
#       The input on NET, other than a scan-data input, from which a path
#       through logic reaches the D input of the flop whose Q is REGISTER.
#   cut NAME NET
#       The pin found as NAME is taken off its net and put on NET.
#
# Every existing net is named as in the RTL (u_packet.header_flag). A pin is
# found on the base layout before anything is changed, and a query that finds
# no pin or more than one stops the stage, so that no cell name of one netlist
# is written into a change.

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
set pin_queries {}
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
    pin {
      set name [lindex $words 1]
      set query [lrange $words 2 end]
      if {!(([lindex $query 0] eq "scan_next" && [llength $query] == 2) ||
            ([lindex $query 0] eq "load" && [llength $query] == 4 && [lindex $query 2] eq "to"))} {
        error "ECO: a pin is found by scan_next NET or by load NET to REGISTER: $line"
      }
      if {[dict exists $pin_queries $name]} {
        error "ECO: pin $name is found twice: $line"
      }
      dict set pin_queries $name $query
    }
    cut {
      if {[llength $words] != 3} {
        error "ECO: a cut names a pin found by a pin line and a net: $line"
      }
      if {![dict exists $pin_queries [lindex $words 1]]} {
        error "ECO: the cut's pin is not found by an earlier pin line: $line"
      }
      lappend cuts [lrange $words 1 2]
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

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc pin_label {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc register_flop {net_name} {
  set flops {}
  foreach iterm [[design_net $net_name] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
      lappend flops [$iterm getInst]
    }
  }
  if {[llength $flops] != 1} {
    error "ECO: net $net_name is driven by [llength $flops] flop outputs, not one"
  }
  return [lindex $flops 0]
}

# The search stops at flops, latches, clock gates and memories.
proc reaches_data_input {iterm flop} {
  set start [$iterm getInst]
  if {[[$start getMaster] isSequential]} {
    return [expr {$start eq $flop && [[$iterm getMTerm] getName] eq "D"}]
  }
  set seen [dict create $start 1]
  set pending [list $start]
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {$next eq $flop && [[$load getMTerm] getName] eq "D"} {
          return 1
        }
        if {[[$next getMaster] isSequential] || [dict exists $seen $next]} {
          continue
        }
        dict set seen $next 1
        lappend pending $next
      }
    }
  }
  return 0
}

proc find_pins {query} {
  set found {}
  switch [lindex $query 0] {
    scan_next {
      set net_name [lindex $query 1]
      if {![is_scan_flop [register_flop $net_name]]} {
        error "ECO: $net_name is not the output of a scan flop"
      }
      foreach iterm [[design_net $net_name] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
          lappend found $iterm
        }
      }
    }
    load {
      lassign $query - net_name - register
      set flop [register_flop $register]
      foreach iterm [[design_net $net_name] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" && [reaches_data_input $iterm $flop]} {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

# pins of the change, found on the base before any change
set found_pins {}
set pin_lines {}
dict for {name query} $pin_queries {
  set found [find_pins $query]
  if {[llength $found] != 1} {
    error "ECO: pin $name ([join $query]) finds [llength $found] pins, not one: [lmap iterm $found {pin_label $iterm}]"
  }
  dict set found_pins $name [lindex $found 0]
  lappend pin_lines "pin $name ([join $query]): [pin_label [lindex $found 0]]"
  puts "ECO: [lindex $pin_lines end]"
}

# free spares by master
set free_spares {}
foreach {kind master} $spare_masters {
  dict set free_spares $master {}
}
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
foreach line $pin_lines {
  puts $stream $line
}
puts $stream ""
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
  lassign $cut name net_name
  set iterm [dict get $found_pins $name]
  set old [$iterm getNet]
  set net [expr {[dict exists $eco_nets $net_name] ? [dict get $eco_nets $net_name] : [design_net $net_name]}]
  lappend touched $old $net
  $iterm disconnect
  $iterm connect $net
  puts $stream "cut $name [pin_label $iterm] from [plain_name $old] onto [plain_name $net]"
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
