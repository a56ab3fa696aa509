# Single-port derivative psa-sp: outline, memories, pins and lane channels

# outline
# Frozen at the derivative's RTL freeze from its first netlist: 789,518 um2 of
# cells with scan flops and 692,839 um2 of fourteen single-port macros fill a
# 3:2 core at 53% starting utilization. The margins are whole sites and rows,
# as in the six-lane block.
set core_width 2049.60
set core_height 1364.58

set site_width 0.48
set row_height 3.78
set core_x [expr {21 * $site_width}]
set core_y [expr {3 * $row_height}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]

# memories
# Each memory is a stack of its two halves: half 0 on top with its pins
# south, half 1 below it turned (MX) with its pins north, so that bit i of
# both halves lies at the same x and the read multiplexer sits between them.
# A lane fills the channel between its bank's halves. The six bank stacks
# stand in three columns of two east of the west region, with 80 um routing
# gaps between the columns, since only Metal5 crosses a macro: every north to
# south wire takes a gap. With 60 um gaps the trial global route put 1.0% of
# the die over 100% at the gaps' ends (run r23). The loader
# strip runs along the north edge and the band between the stack rows is left
# to the reduction and the broadcast. The trace buffer's stack stands in the
# west region at the mouths of the first column's channels, with ingest west
# of it.
set macro_width [um [[$db findMaster $sram_master] getWidth]]
set macro_height [um [[$db findMaster $sram_master] getHeight]]
set column_gap 80.64
set east_gap 20.16
set north_strip 75.60
set south_gap 18.90
set channel_fill 0.55
set trace_channel 41.58

proc snap {value step origin} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc lane_macros {lane} {
  set halves {}
  foreach inst [bank_instances $lane] {
    regexp {g_half\\?\[(\d)\\?\]} [$inst getName] -> half
    dict set halves $half $inst
  }
  return [list [dict get $halves 0] [dict get $halves 1]]
}

proc trace_macros {} {
  set halves {}
  foreach inst [trace_buffer_instances] {
    regexp {g_half\\?\[(\d)\\?\]} [$inst getName] -> half
    dict set halves $half $inst
  }
  return [list [dict get $halves 0] [dict get $halves 1]]
}

# A lane's cells are its generate block (lane and read stage), the cells on
# its bank's pins (the read and address multiplexers and the enables, which
# synthesis flattens into the top) and the loader flops that feed them. The
# one tie cell of each kind that synthesis leaves holds every macro's BIST
# pins and stays out.
proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc lane_members {lane} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $::lane_cells_regexp [$inst getName] -> found] && $found == $lane && ![[$inst getMaster] isBlock]} {
      lappend members $inst
    }
  }
  set pin_cells {}
  foreach macro [lane_macros $lane] {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
          continue
        }
        if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
          lappend pin_cells $inst
        }
      }
    }
  }
  foreach inst [lsort -unique $pin_cells] {
    if {$inst ni $members} {
      lappend members $inst
    }
    if {[is_flop $inst]} {
      continue
    }
    foreach input [$inst getITerms] {
      set net [$input getNet]
      if {$net eq "NULL" || ![$input isInputSignal]} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && [string match u_loader.* [$source getName]] && [is_flop $source] &&
            $source ni $members} {
          lappend members $source
        }
      }
    }
  }
  return $members
}

# flops counted at the size of the scan flop that replaces them
proc lane_area {lane} {
  set scan_master [[ord::get_db] findMaster $::scan_flop]
  set area 0.0
  foreach inst [lane_members $lane] {
    set master [$inst getMaster]
    if {[$master getName] in $::plain_flops} {
      set master $scan_master
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# channel height from the largest lane at 55% fill, on the row grid
set lane_area_max 0.0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_area_max [expr {max($lane_area_max, [lane_area $lane])}]
}
set channel_height [expr {ceil($lane_area_max / ($macro_width * $channel_fill) / $row_height) * $row_height}]
set stack_height [expr {2 * $macro_height + 2 * $halo + $channel_height}]

# stacks: lower-left corner of half 1 (the stack's origin)
set column_x {}
for {set column 2} {$column >= 0} {incr column -1} {
  set x [expr {$core_right - $east_gap - $macro_width - (2 - $column) * ($macro_width + $column_gap)}]
  set column_x [linsert $column_x 0 [snap $x $site_width $core_x]]
}
set top_half0_y [snap [expr {$core_top - $north_strip - $macro_height - $row_height / 2}] $row_height $core_y]
set top_stack_y [expr {$top_half0_y - $channel_height - 2 * $halo - $macro_height}]
set bottom_stack_y [snap [expr {$core_y + $south_gap}] $row_height $core_y]
set stack_places {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set column [expr {$lane / 2}]
  dict set stack_places $lane [list [lindex $column_x $column] \
    [expr {$lane % 2 ? $bottom_stack_y : $top_stack_y}]]
}
set trace_stack_height [expr {2 * $macro_height + 2 * $halo + $trace_channel}]
set trace_x [snap [expr {[lindex $column_x 0] - $column_gap - $macro_width}] $site_width $core_x]
set trace_y [snap [expr {($bottom_stack_y + $stack_height + $top_stack_y) / 2 - $trace_stack_height / 2}] \
  $row_height $core_y]

proc place_stack {half0 half1 x y channel} {
  set upper [expr {$y + $::macro_height + 2 * $::halo + $channel}]
  place_macro -macro_name [$half1 getName] -location [list $x $y] -orientation MX -exact
  place_macro -macro_name [$half0 getName] -location [list $x $upper] -orientation R0 -exact
  puts [format "memory %-40s at %8.2f %8.2f MX" [$half1 getName] $x $y]
  puts [format "memory %-40s at %8.2f %8.2f R0" [$half0 getName] $x $upper]
}

proc place_memories {} {
  for {set lane 0} {$lane < $::lanes} {incr lane} {
    lassign [dict get $::stack_places $lane] x y
    place_stack {*}[lane_macros $lane] $x $y $::channel_height
  }
  place_stack {*}[trace_macros] $::trace_x $::trace_y $::trace_channel
}

# lane channels: between the halves, inside their halos
proc lane_channel {lane} {
  lassign [dict get $::stack_places $lane] x y
  set y0 [expr {$y + $::macro_height + $::halo}]
  return [list $x $y0 [expr {$x + $::macro_width}] [expr {$y0 + $::channel_height}] [lane_members $lane]]
}

# routing gaps west of each column, screened to 30% beside the macros
# The channel mouths stay open, and the screens end on row and site lines:
# the placement check takes a cell that stands in a screen, or across its
# edge, for one off its rows, and the lanes' and ingest's clock buffers land
# there.
set upper_offset [expr {$macro_height + 2 * $halo + $channel_height}]
foreach column {0 1 2} {
  set x1 [expr {[lindex $column_x $column] - $halo}]
  set x0 [expr {[lindex $column_x $column] - $column_gap + $halo}]
  foreach y [list $bottom_stack_y $top_stack_y] {
    foreach offset [list 0 $upper_offset] {
      set y0 [expr {$y + $offset}]
      set y1 [expr {$y0 + $macro_height}]
      lappend gap_screens [list [snap $x0 $site_width $core_x] \
        [expr {$core_y + ceil(($y0 - $core_y) / $row_height - 1e-6) * $row_height}] \
        [snap $x1 $site_width $core_x] [expr {$core_y + floor(($y1 - $core_y) / $row_height + 1e-6) * $row_height}]]
    }
  }
}

set channel_lines [list [format "lane channels %.2f um high (largest lane %.0f um2 at %.0f%% fill), stacks %.2f um high" \
  $channel_height $lane_area_max [expr {100 * $channel_fill}] $stack_height] \
  [format "columns at x %s, stack rows at y %.2f and %.2f, trace buffer stack at %.2f %.2f" \
  [join [lmap x $column_x {format %.2f $x}] ", "] $bottom_stack_y $top_stack_y $trace_x $trace_y]]

# pins
# West edge, from the north: event port, clk and rst_n at the middle, scan
# ports below them, then the result port. The basis port takes the north edge
# over the columns, above the loader strip.
set middle [expr {$core_y + $core_height / 2}]
set scan_pin_region [format "left:%.2f-%.2f" [expr {$middle - 90}] [expr {$middle - 10}]]
set event_pin_region [format "left:%.2f-%.2f" [expr {$middle + 20}] [expr {$core_top - 50}]]
set result_pin_region [format "left:50-%.2f" [expr {$middle - 100}]]
set basis_pin_region [format "top:%.2f-%.2f" [lindex $column_x 0] [expr {[lindex $column_x 2] + $macro_width}]]
