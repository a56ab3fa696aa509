# Procedures used by more than one stage

proc open_stage {name} {
  read_db $::build_dir/$name/$::design.odb
  read_constraints
}

proc save_stage {} {
  set base $::build_dir/$::stage/$::design
  write_db $base.odb
  write_def $base.def
  write_verilog $base.v
}

proc read_constraints {} {
  source $::platform_dir/setRC.tcl
  read_sdc_strict $::sdc_file
}

# Every object query in the SDC must match something, so a renamed
# register or port stops the stage instead of leaving a path untimed.
# Queries with -quiet are left alone, since the SDC commands use them to
# probe names.
proc read_sdc_strict {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query ::_sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::_sdc_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "SDC: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::_sdc_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# memories by role
proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend found $inst
    }
  }
  return $found
}

proc trace_buffer_instance {} {
  foreach inst [sram_instances] {
    if {[regexp $::trace_buffer_regexp [$inst getName]]} {
      return $inst
    }
  }
  error "no memory instance matches $::trace_buffer_regexp"
}

# Every macro of a lane's bank: one, or the two halves in the single-port derivative
proc bank_instances {lane} {
  set found {}
  foreach inst [sram_instances] {
    if {[regexp $::bank_regexp [$inst getName] -> number] && $number == $lane} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no memory instance matches $::bank_regexp for lane $lane"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc trace_buffer_instances {} {
  set found [lsearch -all -inline -regexp [lmap inst [sram_instances] {$inst getName}] $::trace_buffer_regexp]
  return [lmap name [lsort $found] {[ord::get_db_block] findInst $name}]
}

# clock and read data pins of a memory macro: port A alone on a single-port macro
proc memory_clock_names {memory} {
  return [lsearch -all -inline -not -exact [lmap name {A_CLK B_CLK} {
    expr {[[$memory getMaster] findMTerm $name] eq "NULL" ? "" : $name}}] ""]
}

proc memory_read_prefix {memory} {
  return [expr {[[$memory getMaster] findMTerm B_CLK] eq "NULL" ? "A_DOUT" : "B_DOUT"}]
}

# Read data pins of the two single-port halves of each memory, bit by bit, as
# pairs of half 0 and half 1 pins; none for two-port macros
proc read_pin_pairs {} {
  set pairs {}
  foreach memory [sram_instances] {
    if {[memory_read_prefix $memory] ne "A_DOUT" ||
        ![regexp {^(.*g_half\\?\[)0(\\?\].*)$} [$memory getName] -> head tail]} {
      continue
    }
    set other [[ord::get_db_block] findInst ${head}1$tail]
    for {set bit 0} {$bit < 32} {incr bit} {
      set pin0 [$memory findITerm "A_DOUT\[$bit\]"]
      set pin1 [$other findITerm "A_DOUT\[$bit\]"]
      if {[$pin0 getNet] ne "NULL" && [$pin1 getNet] ne "NULL"} {
        lappend pairs $pin0 $pin1
      }
    }
  }
  return $pairs
}

proc bank_instance {lane} {
  foreach inst [sram_instances] {
    if {[regexp $::bank_regexp [$inst getName] -> found] && $found == $lane} {
      return $inst
    }
  }
  error "no memory instance matches $::bank_regexp for lane $lane"
}

# Flops that are the only other cell on a memory pin's net: the read data
# flops and the flops that alone drive a memory input, as pairs of flop and pin
proc memory_pin_flops {memory {with_pins 0}} {
  set found {}
  foreach pin [$memory getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set others [lsearch -all -inline -not [$net getITerms] $pin]
    if {[llength $others] != 1} {
      continue
    }
    set flop [[lindex $others 0] getInst]
    if {[[$flop getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    lappend found {*}[expr {$with_pins ? [list $flop $pin] : [list $flop]}]
  }
  return $found
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Checks that end a stage with an error
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {max([[[ord::get_db] getTech] getManufacturingGrid], 1)}]
  set faults {}
  set boxes {}
  foreach inst [sram_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    foreach value [lrange $corners 0 1] {
      if {$value % $grid} {
        lappend faults "$name is off the manufacturing grid"
        break
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $corners
  }
  if {[llength $faults]} {
    error "macro placement: [join $faults {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] fixed, inside the core, on grid, no overlap"
}

proc check_supplies {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}

proc check_constraints {} {
  set file $::report_dir/check_setup.rpt
  check_setup -verbose > $file
  report_checks -unconstrained -format end -path_delay max > $::report_dir/unconstrained.rpt
  set stream [open $file]
  set text [read $stream]
  close $stream
  set faults {}
  foreach line [split $text "\n"] {
    if {[regexp -nocase {unconstrained|missing|no clock|not clocked|unclocked|loop} $line]} {
      lappend faults [string trim $line]
    }
  }
  if {[llength $faults]} {
    error "constraints: [join [lrange $faults 0 9] {; }]"
  }
  puts "constraints: every endpoint constrained"
}

# Reports
proc report_utilization {file} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::fill_cells} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set stream [open $file w]
  puts $stream [format "standard cells %d, %.0f um2" $count $cells]
  puts $stream [format "memories %.0f um2" $macros]
  puts $stream [format "core %.0f um2" $core_area]
  puts $stream [format "utilization %.1f %%" [expr {100 * ($cells + $macros) / $core_area}]]
  close $stream
}

# scan flops of one lane, or of no lane with -1
proc lane_registers {lane} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    if {![regexp $::lane_regexp [$inst getName] -> found]} {
      set found -1
    }
    if {$found == $lane} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc worst_path {args} {
  if {[catch {find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args} paths] ||
      [llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

# Worst setup paths by group, slow corner
proc report_timing_groups {file} {
  set all_lane_registers {}
  set groups {}
  for {set lane 0} {$lane < $::lanes} {incr lane} {
    set registers [get_cells [lane_registers $lane]]
    lappend all_lane_registers {*}[lane_registers $lane]
    lappend groups "lane $lane loop" [list -from $registers -to $registers]
  }
  set memories [get_cells [lmap inst [sram_instances] {$inst getName}]]
  set lane_set [get_cells $all_lane_registers]
  lappend groups "memory outputs" [list -from $memories]
  # The single-port halves reach the flops through the read multiplexer.
  set broadcast {}
  foreach memory [trace_buffer_instances] {
    set prefix [memory_read_prefix $memory]
    foreach iterm [$memory getITerms] {
      if {[string match $prefix* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        foreach sink [[$iterm getNet] getITerms] {
          if {[[$sink getMTerm] getName] eq "D"} {
            lappend broadcast [[$sink getInst] getName]
          } elseif {$prefix eq "A_DOUT" && [$sink isInputSignal]} {
            foreach output [[$sink getInst] getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                foreach next [[$output getNet] getITerms] {
                  if {[[$next getMTerm] getName] eq "D"} {
                    lappend broadcast [[$next getInst] getName]
                  }
                }
              }
            }
          }
        }
      }
    }
  }
  set broadcast [lsort -unique $broadcast]
  lappend groups "trace broadcast" [list -from [get_cells $broadcast] -to $lane_set]
  lappend groups "into lanes" [list -from [get_cells [lane_registers -1]] -to $lane_set]
  lappend groups "input ports" [list -from [all_inputs]]
  lappend groups "output ports" [list -to [all_outputs]]

  set stream [open $file w]
  puts $stream [format "worst setup slack %.3f ns, TNS %.3f ns (slow corner)" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
  puts $stream ""
  foreach {name options} $groups {
    set path [worst_path {*}$options -corner slow]
    if {$path eq ""} {
      puts $stream [format "%-16s no path" $name]
    } else {
      puts $stream [format "%-16s %8.3f ns  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $stream
  file delete [file rootname $file].paths
  foreach {name options} $groups {
    catch {report_checks {*}$options -corner slow -path_delay max -group_path_count 3 -fields {slew capacitance fanout} \
      -digits 3 >> [file rootname $file].paths}
  }
}

# Distance from each memory read data pin to the cells it drives, and the
# worst of them in um. For the single-port halves, whose pins face each other
# across the channel, a cell that takes both counts by its detour: the way
# from one pin through the cell to the other, less the straight way.
proc report_capture_distance {file} {
  set stream [open $file w]
  set limit [dbu 50]
  set worst_all 0
  for {set lane 0} {$lane < $::lanes} {incr lane} {
    set worst 0
    set total 0
    set far 0
    set count 0
    set banks [bank_instances $lane]
    foreach bank $banks {
      set prefix [memory_read_prefix $bank]
      set other [lsearch -inline -not -exact $banks $bank]
      for {set bit 0} {$bit < 32} {incr bit} {
        set pin [$bank findITerm "$prefix\[$bit\]"]
        set net [$pin getNet]
        if {$net eq "NULL"} {
          continue
        }
        lassign [iterm_point $pin] px py
        set other_net ""
        if {$other ne ""} {
          set other_pin [$other findITerm "$prefix\[$bit\]"]
          set other_net [$other_pin getNet]
          lassign [iterm_point $other_pin] qx qy
        }
        foreach sink [$net getITerms] {
          if {$sink eq $pin} {
            continue
          }
          lassign [iterm_point $sink] sx sy
          set distance [expr {abs($sx - $px) + abs($sy - $py)}]
          if {$other_net ne "" && $other_net ne "NULL" &&
              [lsearch -exact [lmap iterm [$other_net getITerms] {$iterm getInst}] [$sink getInst]] >= 0} {
            set distance [expr {$distance + abs($sx - $qx) + abs($sy - $qy) - abs($px - $qx) - abs($py - $qy)}]
          }
          set worst [expr {max($worst, $distance)}]
          set total [expr {$total + $distance}]
          incr count
          if {$distance > $limit} {
            incr far
            puts $stream [format "lane %d %s\[%d\] -> %s (%s) %.1f um" $lane $prefix $bit \
              [[$sink getInst] getName] [[[$sink getInst] getMaster] getName] [um $distance]]
          }
        }
      }
    }
    puts $stream [format "lane %d: %d sinks, mean %.1f um, worst %.1f um, %d beyond 50 um" \
      $lane $count [expr {$count ? [um $total] / $count : 0}] [um $worst] $far]
    set worst_all [expr {max($worst_all, $worst)}]
  }
  close $stream
  return [um $worst_all]
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

