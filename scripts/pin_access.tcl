# Routes a trial top to the block's abstract: every top port on the block's own side, wired to its pin

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set lef [setting LEF ""]
set top_netlist [setting TOP_NETLIST ""]
set report [setting DRC_REPORT pin_access_drc.rpt]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach file [list $lef $top_netlist] {
  if {$file eq "" || ![file exists $file]} {
    puts "PIN ACCESS FAIL missing input '$file'"
    exit 1
  }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $lef
read_verilog $top_netlist
link_design trial_top

# die with a 200 um ring around the block
set block [ord::get_db_block]
set inst [$block findInst u_block]
set width [expr {[[$inst getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
set height [expr {[[$inst getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]
set x0 201.6
set y0 200.34
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$width + 2 * $x0}] [expr {$height + 2 * $y0}]] \
  -core_area [list 100.32 100.8 [expr {$width + 2 * $x0 - 100.32}] [expr {$height + 2 * $y0 - 100.8}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
place_macro -macro_name u_block -location [list $x0 $y0] -orientation R0 -exact
cut_rows -halo_width_x 1 -halo_width_y 1

# top ports on the block's sides: basis north, the rest west
set north {}
set west {}
foreach bterm [$block getBTerms] {
  if {[string match bas_* [$bterm getName]]} {
    lappend north [$bterm getName]
  } else {
    lappend west [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $west -region left:*
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2

# A pin that the router cannot reach stops global routing, which is a failure too.
set_routing_layers -signal Metal2-Metal5
if {[catch {global_route} message] || [catch {detailed_route -output_drc $report -verbose 0} message]} {
  puts "PIN ACCESS FAIL the router stopped: $message"
  exit 1
}

# every block pin must end up on a routed net
set faults {}
set routed 0
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    lappend faults "pin [[$iterm getMTerm] getName] has no net"
  } elseif {[$net getWire] eq "NULL"} {
    lappend faults "net [$net getName] to pin [[$iterm getMTerm] getName] has no wire"
  } else {
    incr routed
  }
}
set markers 0
if {[file exists $report]} {
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $stream
}
if {$markers} {
  lappend faults "$markers router DRC violations, see $report"
}
foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults] || $routed == 0} {
  puts "PIN ACCESS FAIL $routed block pins routed, [llength $faults] faults"
  exit 1
}
puts "PIN ACCESS PASS $routed block pins routed from the top, 0 router DRC violations"
