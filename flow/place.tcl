# Placement

set stage 3_place
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl

open_stage 2_2_pdn
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# The free core is about a third full and the lane regions hold each lane at
# its bank. Between target densities of 0.45 and 0.75 slack and congestion
# hardly change while the wire length falls by a tenth. At 0.60 every read
# data flop stays within 30 um of its pin.
set placement_density 0.60
set start [clock seconds]

# ties
# Synthesis leaves one tie cell of each kind, and the tie-high net holds the
# RESET_B pin of every flop. Each load gets its own tie here and repair later
# merges neighbours. Left alone, repair builds a tree of about 1,500 buffers
# for the constant.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# In psa-sp both halves of a bank face the lane channel, whose region keeps
# other cells out. The ties of a bank's macro pins (the BIST inputs) join the
# lane's group, or they land beyond the macro and their long wires break the
# antenna rule at the macro gates.
if {$product eq "psa-sp"} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} &&
        [regexp $lane_cells_regexp [$inst getName] -> lane]} {
      [$block findGroup lane$lane] addInst $inst
    }
  }
}

# memory pin flops
# Memory outputs arrive 6.6 to 6.9 ns after the clock, so every read data
# flop is put next to its pin, just outside the halo. So is every flop that
# alone drives a memory input (write data, addresses and enables). They are
# held there through the first global placement, which anchors each lane and
# the loader's write side at the right bank. Left free, read data flops end
# up as far as 200 um from their pins.
set anchored {}
set gap [dbu [expr {$halo + 1}]]
foreach memory [sram_instances] {
  set box [$memory getBBox]
  foreach {flop pin} [memory_pin_flops $memory 1] {
    lassign [iterm_point $pin] x y
    set width [[$flop getMaster] getWidth]
    set height [[$flop getMaster] getHeight]
    if {abs($y - [$box yMin]) < $gap} {
      $flop setLocation [expr {$x - $width / 2}] [expr {[$box yMin] - $gap - $height}]
    } elseif {abs($y - [$box yMax]) < $gap} {
      $flop setLocation [expr {$x - $width / 2}] [expr {[$box yMax] + $gap}]
    } elseif {abs($x - [$box xMax]) < $gap} {
      $flop setLocation [expr {[$box xMax] + $gap}] [expr {$y - $height / 2}]
    } else {
      $flop setLocation [expr {[$box xMin] - $gap - $width}] [expr {$y - $height / 2}]
    }
    $flop setPlacementStatus FIRM
    lappend anchored $flop
  }
}
puts "[llength $anchored] flops placed at memory pins"

# In psa-sp each read data bit comes from the two halves of a stack, whose
# pins face each other across the channel. The cell that takes both (the read
# multiplexer) goes midway between them and is held like the flops, so that
# neither macro output, limited to 64 fF, drives a wire beyond the channel.
set placed_muxes 0
foreach {half0 half1} [read_pin_pairs] {
  lassign [iterm_point $half0] x0 y0
  lassign [iterm_point $half1] x1 y1
  set others [lmap iterm [[$half1 getNet] getITerms] {$iterm getInst}]
  foreach sink [[$half0 getNet] getITerms] {
    set inst [$sink getInst]
    if {[[$inst getMaster] isBlock] || $inst ni $others || $inst in $anchored} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {($x0 + $x1) / 2 - [$master getWidth] / 2}] \
      [expr {($y0 + $y1) / 2 - [$master getHeight] / 2}]
    $inst setPlacementStatus FIRM
    lappend anchored $inst
    incr placed_muxes
  }
}
puts "$placed_muxes read multiplexer cells placed between the halves"

global_placement -timing_driven -density $placement_density
foreach flop $anchored {
  $flop setPlacementStatus PLACED
}
detailed_placement

# spare cells
# The clusters go in once the logic has its places, and are legalized with
# it. Their flops join the scan chains like any other.
insert_spare_clusters $report_dir/spares.rpt
detailed_placement
puts "spares: [hold_spares 0] cells held"

stitch_scan_chains
set time_global [expr {[clock seconds] - $start}]

# The spare flops' test enables join scan_en at its port, after the placer
# has built the port's tree, and only -case_ports lets repair buffer a port
# net that the SDC holds by case analysis.
estimate_parasitics -placement
repair_design -case_ports {*}$design_margins
detailed_placement
set time_repair_design [expr {[clock seconds] - $start - $time_global}]

# Cloned registers would sit off the scan chains, so repair makes none.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_gate_cloning
detailed_placement
optimize_mirroring
set time_repair_timing [expr {[clock seconds] - $start - $time_global - $time_repair_design}]

# reports
estimate_parasitics -placement
report_design_area > $report_dir/area.rpt
report_utilization $report_dir/utilization.rpt
report_timing_groups $report_dir/timing.rpt
set capture_distance [report_capture_distance $report_dir/capture.rpt]
set stream [open $report_dir/runtime.rpt w]
puts $stream "global placement and stitching $time_global s"
puts $stream "repair_design and legalization $time_repair_design s"
puts $stream "repair_timing and legalization $time_repair_timing s"
close $stream

# stage checks
check_placement -verbose
check_macros
check_supplies
check_constraints
check_scan_chains
# In psa-sp the read data of each half crosses the lane channel to the read
# multiplexer by design, so the distance is reported there and the memory
# outputs are held by their slack alone.
if {$capture_distance > 50 && $product ne "psa-sp"} {
  error "a bank read data flop lies [format %.1f $capture_distance] um from its pin"
}

save_stage

# trial global route
# Its congestion table and the slack on routed wire estimates tell early
# whether the placement will route and hold timing.
global_route -allow_congestion -congestion_report_file $report_dir/congestion_markers.rpt -verbose
estimate_parasitics -global_routing
set stream [open $report_dir/global_route_timing.rpt w]
puts $stream [format "worst setup slack %.3f ns, TNS %.3f ns (slow corner, global route parasitics)" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
close $stream
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report_dir/global_route_timing.rpt
