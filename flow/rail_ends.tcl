# Clock buffers off one-sided rail stretches

# Stretches of Metal1 rail that are fed from one side only, as a dict of rail
# y to {x0 x1} spans in DBU: from a rail end to the first via stack of its
# net, and the whole of a rail with a single stack (every column gap row, on
# VDD) or none.
proc one_sided_stretches {} {
  set block [ord::get_db_block]
  set stretches [dict create]
  foreach name {VDD VSS} {
    set rails {}
    set feeds [dict create]
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[[$via getBottomLayer] getName] eq "Metal1"} {
            lassign [$box getViaXY] x y
            dict lappend feeds $y $x
          }
        } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
          lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
        }
      }
    }
    foreach rail $rails {
      lassign $rail y x0 x1
      set stops {}
      if {[dict exists $feeds $y]} {
        foreach x [dict get $feeds $y] {
          if {$x >= $x0 && $x <= $x1} {
            lappend stops $x
          }
        }
      }
      if {[llength $stops] < 2} {
        dict lappend stretches $y [list $x0 $x1]
      } else {
        set stops [lsort -integer $stops]
        dict lappend stretches $y [list $x0 [lindex $stops 0]] [list [lindex $stops end] $x1]
      }
    }
  }
  return $stretches
}

# left edges at which a cell of this width, in the row between rails y0 and
# y1, comes within the margin of a one-sided stretch
proc blocked_spans {stretches y0 y1 width margin} {
  set spans {}
  foreach y [list $y0 $y1] {
    if {[dict exists $stretches $y]} {
      foreach stretch [dict get $stretches $y] {
        lassign $stretch x0 x1
        lappend spans [list [expr {$x0 - $width - $margin}] [expr {$x1 + $margin}]]
      }
    }
  }
  return $spans
}

proc is_blocked {x spans} {
  foreach span $spans {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

proc on_one_sided_stretch {inst stretches} {
  set box [$inst getBBox]
  return [is_blocked [$box xMin] [blocked_spans $stretches [$box yMin] [$box yMax] [$box dx] 0]]
}

# buffers of these masters that drive a clock net
proc clock_buffers {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Each buffer on a one-sided stretch goes to the nearest site in any row that
# keeps the margin from every such stretch and overlaps no fixed cell and no
# other of the buffers. Returns {name distance} of each move.
proc move_off_rail_ends {buffers margin} {
  set block [ord::get_db_block]
  set stretches [one_sided_stretches]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || $inst in $buffers} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set moves {}
  foreach inst $buffers {
    if {![on_one_sided_stretch $inst $stretches]} {
      continue
    }
    set box [$inst getBBox]
    set width [$box dx]
    set best {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set y [$row_box yMin]
      set dy [expr {abs($y - [$box yMin])}]
      if {[llength $best] && $dy >= [lindex $best 0]} {
        continue
      }
      set site [[$row getSite] getWidth]
      set low [$row_box xMin]
      set high [expr {[$row_box xMax] - $width}]
      if {$high < $low} {
        continue
      }
      set spans [blocked_spans $stretches $y [$row_box yMax] $width $margin]
      set cells {}
      if {[dict exists $taken $y]} {
        foreach cell [dict get $taken $y] {
          lappend cells [list [expr {[lindex $cell 0] - $width}] [lindex $cell 1]]
        }
      }
      set candidates [list [expr {$low + max(0, min($high - $low, [$box xMin] - $low)) / $site * $site}]]
      foreach span [concat $spans $cells] {
        lassign $span x0 x1
        lappend candidates [expr {$low + int(floor(double($x0 - $low) / $site)) * $site}]
        lappend candidates [expr {$low + int(ceil(double($x1 - $low) / $site)) * $site}]
      }
      foreach x $candidates {
        if {$x < $low || $x > $high || [is_blocked $x $spans] || [is_blocked $x $cells]} {
          continue
        }
        set distance [expr {abs($x - [$box xMin]) + $dy}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $x $y [$row getOrient]]
        }
      }
    }
    if {![llength $best]} {
      error "no site clear of the rail ends for [$inst getName]"
    }
    lassign $best distance x y orient
    set row_cells [dict get $taken [$box yMin]]
    set index [lsearch -exact $row_cells [list [$box xMin] [$box xMax]]]
    dict set taken [$box yMin] [lreplace $row_cells $index $index]
    $inst setOrient $orient
    $inst setLocation $x $y
    dict lappend taken $y [list $x [expr {$x + $width}]]
    lappend moves [list [$inst getName] [um $distance]]
  }
  return $moves
}

# The moved buffers and the rest of the clock buffers are held while the
# other cells are legalized around them, and none may be left on a
# one-sided stretch.
proc clear_rail_ends {masters margin report} {
  set buffers [clock_buffers $masters]
  set moves [move_off_rail_ends $buffers [dbu $margin]]
  set stream [open $report a]
  foreach move $moves {
    puts $stream [format "%-44s moved %7.2f um" {*}$move]
  }
  puts $stream "[llength $moves] of [llength $buffers] clock buffers moved off one-sided rail stretches"
  close $stream
  if {[llength $moves]} {
    foreach inst $buffers {
      $inst setPlacementStatus FIRM
    }
    detailed_placement
    foreach inst $buffers {
      $inst setPlacementStatus PLACED
    }
  }
  set stretches [one_sided_stretches]
  set left 0
  foreach inst $buffers {
    incr left [on_one_sided_stretch $inst $stretches]
  }
  if {$left} {
    error "$left clock buffers lie on one-sided rail stretches, see $report"
  }
  return [llength $moves]
}
