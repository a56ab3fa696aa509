# Floorplan

set stage 2_1_floorplan
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib.tcl
source $flow_dir/scan.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $netlist
link_design $design
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# outline, memories, pins and lane limits of the product
set memory_places {}
set column_gaps {}
set gap_screens {}
source $flow_dir/floorplan_$product.tcl

set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# starting utilization of this netlist
# Flops are counted at the size of the scan flop that replaces them. A netlist
# that leaves 50% to 56% in the frozen core stops the flow.
set scan_flop_area [expr {[um [[$db findMaster $scan_flop] getWidth]] * [um [[$db findMaster $scan_flop] getHeight]]}]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] in $plain_flops || [$master getName] eq $scan_flop} {
    set cell_area [expr {$cell_area + $scan_flop_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "starting utilization %.2f %% in the frozen core (53%% at the freeze)" [expr {100 * $utilization}]]
if {$utilization < 0.50 || $utilization > 0.56} {
  error [format "starting utilization %.2f %% is outside 50%% to 56%%: the outline no longer fits this netlist" \
    [expr {100 * $utilization}]]
}

# tracks
# Metal1 to Metal5 take the cells' own grid (0.48 across, 0.42 along the rows),
# which the kit's preferred pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# memories
# A product script may place them by its own query (place_memories).
if {[info procs place_memories] ne ""} {
  place_memories
}
foreach {role place} $memory_places {
  lassign $place x y orientation
  if {$role eq "trace_buffer"} {
    set inst [trace_buffer_instance]
  } else {
    set inst [bank_instance [string range $role 4 end]]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "memory %-12s %-40s at %8.2f %8.2f %s" $role [$inst getName] $x $y $orientation]
}

# keep-outs
# Rows are cut around each memory, and the narrow strip between the back-to-back
# rows goes with them. The column gap beside the memory rows gets a partial
# blockage, so that the placer leaves room for the wires through it.
cut_rows -halo_width_x $halo -halo_width_y $halo

foreach {west east} $column_gaps {
  set west_box [[bank_instance $west] getBBox]
  set east_box [[bank_instance $east] getBBox]
  set screen [odb::dbBlockage_create $block \
    [expr {[$west_box xMax] + [dbu $halo]}] [$west_box yMin] \
    [expr {[$east_box xMin] - [dbu $halo]}] [$east_box yMax]]
  $screen setMaxDensity 30
}
foreach box $gap_screens {
  set screen [odb::dbBlockage_create $block {*}[lmap value $box {dbu $value}]]
  $screen setMaxDensity 30
}

# pins
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 $middle] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_horizontal -location [list 0 [expr {$middle + 6}]] -force_to_die_boundary

set scan_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_ports "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
}
set scan_ports [concat scan_en $scan_ports]
set_io_pin_constraint -pin_names [port_names $scan_ports] -region $scan_pin_region -group -order
set_io_pin_constraint -pin_names [port_names {evt_*}] -region $event_pin_region
set_io_pin_constraint -pin_names [port_names {res_*}] -region $result_pin_region
set_io_pin_constraint -pin_names [port_names {bas_*}] -region $basis_pin_region
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 -min_distance 2

# scan flops
swap_scan_flops
free_scan_outputs

# lane regions
# Each lane is held to a region in front of its own bank's pins, so that its
# bank outputs and its loop stay short. Left free, the lanes of banks 2 and 3
# drift south toward the reduction, 500 um from their banks. A region is as
# deep as the lane's cells need at 55% fill, and the middle of channel 1 stays
# open for the loader and the broadcast. The loader's write flops of a bank
# join its lane. The regions follow the scan swap, which makes the flops anew.
set region_fill 0.55
set region_lines {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {[info procs lane_channel] ne ""} {
    lassign [lane_channel $lane] x0 y0 x1 y1 members
    set area 0.0
    foreach inst $members {
      set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region lane$lane]
    foreach inst $members {
      $group addInst $inst
    }
    lappend region_lines [format "region lane%d: %d cells, %.0f um2, x %.2f to %.2f, y %.2f to %.2f, fill %.1f %%" \
      $lane [llength $members] $area $x0 $x1 $y0 $y1 [expr {100 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
    continue
  }
  set bank [bank_instance $lane]
  set box [$bank getBBox]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $lane_cells_regexp [$inst getName] -> found] && $found == $lane && ![[$inst getMaster] isBlock]} {
      lappend members $inst
    }
  }
  foreach flop [memory_pin_flops $bank] {
    if {$flop ni $members} {
      lappend members $flop
    }
  }
  set area 0.0
  foreach inst $members {
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  set depth [expr {$area / ([um [$box dx]] * $region_fill)}]
  if {[$bank getOrient] eq "MX"} {
    set y0 [expr {[um [$box yMax]] + $halo}]
    set y1 [expr {min($y0 + $depth, [dict get $lane_limits $lane])}]
  } else {
    set y1 [expr {[um [$box yMin]] - $halo}]
    set y0 [expr {max($y1 - $depth, [dict get $lane_limits $lane])}]
  }
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [dbu $y0] [$box xMax] [dbu $y1]
  set group [odb::dbGroup_create $region lane$lane]
  foreach inst $members {
    $group addInst $inst
  }
  lappend region_lines [format "region lane%d: %d cells, %.0f um2, x %.2f to %.2f, y %.2f to %.2f" \
    $lane [llength $members] $area [um [$box xMin]] [um [$box xMax]] $y0 $y1]
}

# record
set report [open $report_dir/floorplan.rpt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts $report [format "cell area after scan swap %.0f um2 (%d flops), memory area %.0f um2" $cell_area $flop_count $macro_area]
puts $report [format "starting utilization %.2f %%" [expr {100 * $utilization}]]
puts $report [join $channel_lines "\n"]
set west_box [[bank_instance 0] getBBox]
set east_box [[lindex [bank_instances [expr {$product eq "psa-sp" ? 2 : 1}]] 0] getBBox]
puts $report [format "bank columns at x %.2f and %.2f, gap %.2f um, halo %.1f um" [um [$west_box xMin]] \
  [um [$east_box xMin]] [um [expr {[$east_box xMin] - [$west_box xMax]}]] $halo]
foreach inst [sram_instances] {
  set box [$inst getBBox]
  puts $report [format "%-48s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts $report [join $region_lines "\n"]
close $report

check_macros
save_stage
