# Scan flop swap and chain stitching

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc supply_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
}

proc scan_enable_net {} {
  set bterm [[ord::get_db_block] findBTerm scan_en]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: no scan_en port"
  }
  return [$bterm getNet]
}

# Every plain flop becomes the scan flop under the same name. Q_N has no pin
# on the scan flop, so where it is used an inverter from Q takes its net.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_master [$db findMaster $::scan_flop]
  set inverter [$db findMaster sg13g2_inv_1]
  set scan_enable [scan_enable_net]
  set swapped 0
  set inverters 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::plain_flops} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![supply_pin $iterm]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    set q_net NULL
    set q_bar_net NULL
    foreach {pin net} $connections {
      switch $pin {
        Q { set q_net $net }
        Q_N { set q_bar_net $net; continue }
      }
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    if {$q_bar_net ne "NULL"} {
      if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block ${name}_q]
        [$flop findITerm Q] connect $q_net
      }
      set inst_inverter [odb::dbInst_create $block $inverter ${name}_q_n]
      [$inst_inverter findITerm A] connect $q_net
      [$inst_inverter findITerm Y] connect $q_bar_net
      incr inverters
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to $::scan_flop, $inverters inverters for Q_N"
  if {$swapped == 0} {
    error "scan: no flops to swap"
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set iterm [$flop findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

# The flops are cut into bands of equal count from north to south, one chain
# a band. Each band is walked in an even number of stripes, east along the
# first and back west along the next, so that every chain starts and ends on
# the west side next to its ports.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set stripe_target [dbu 40]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      if {![$inst isPlaced]} {
        error "scan: [$inst getName] is not placed"
      }
      lassign [inst_center $inst] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -decreasing -index 2 $flops]
  set count [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set first [expr {$count * $chain / $::scan_chains}]
    set last [expr {$count * ($chain + 1) / $::scan_chains - 1}]
    set band [lrange $flops $first $last]
    set y_top [lindex $band 0 2]
    set y_bottom [lindex $band end 2]
    set height [expr {max($y_top - $y_bottom, 1)}]
    set stripes [expr {max(2, 2 * round(double($height) / (2 * $stripe_target)))}]
    set ordered {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set members {}
      foreach flop $band {
        set index [expr {min($stripes - 1, int(double($y_top - [lindex $flop 2]) * $stripes / $height))}]
        if {$index == $stripe} {
          lappend members $flop
        }
      }
      set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
      lappend ordered {*}[lsort -integer $direction -index 1 $members]
    }

    set previous [port_net "scan_in\[$chain\]"]
    set wire 0
    set last_point {}
    foreach flop $ordered {
      set inst [lindex $flop 0]
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $previous
      set previous [output_net $inst]
      if {[llength $last_point]} {
        set wire [expr {$wire + abs([lindex $flop 1] - [lindex $last_point 0]) + abs([lindex $flop 2] - [lindex $last_point 1])}]
      }
      set last_point [lrange $flop 1 2]
    }
    connect_scan_out "scan_out\[$chain\]" $previous
    lappend lengths [llength $ordered]
    puts [format "scan: chain %d, %d flops in %d stripes, %.0f um between flops" \
      $chain [llength $ordered] $stripes [um $wire]]
  }
  puts "scan: chain lengths $lengths"
}

# scan_out is tied low in the netlist. The ports are freed at the swap,
# before the placer can buffer the tie, and take their chains at the stitch.
proc free_scan_outputs {} {
  set block [ord::get_db_block]
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "scan: no port scan_out\[$chain\]"
    }
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $bterm disconnect
      remove_dead_net $net
    }
  }
}

proc connect_scan_out {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getNet] ne "NULL"} {
    error "scan: $name is already driven"
  }
  $bterm connect $net
}

# A net without loads is removed with its driver, back through buffers and
# ties. One that keeps other loads stays, under a new name if it was named
# after the port.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[ord::get_db_block] findBTerm [$net getName]] ne "NULL"} {
        $net rename [$net getName]_constant
      }
      return
    }
    lappend drivers [$iterm getInst]
  }
  set removable {}
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master] || [llength [repeater_output $driver]]} {
      lappend removable $driver
    }
  }
  odb::dbNet_destroy $net
  foreach driver $removable {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

# Scan flops fed from a net, directly or through the buffers and inverter
# pairs that the repairs put on it, with the number of inversions on the way
proc scan_successors {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list $inst $inversions]
      continue
    }
    set stage [repeater_output $inst]
    if {[llength $stage]} {
      lassign $stage output inverting
      lappend found {*}[scan_successors $output [expr {$inversions + $inverting}]]
    }
  }
  return $found
}

proc scan_reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set stage [repeater_output [$iterm getInst]]
      if {[llength $stage] && [scan_reaches_port [lindex $stage 0] $port]} {
        return 1
      }
    }
  }
  return 0
}

# output net of a buffer or inverter, and whether it inverts
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    set output [[$inst findITerm X] getNet]
    set inverting 0
  } elseif {[string match sg13g2_inv_* $master]} {
    set output [[$inst findITerm Y] getNet]
    set inverting 1
  } else {
    return {}
  }
  if {$output eq "NULL"} {
    return {}
  }
  return [list $output $inverting]
}

# Each chain is followed from scan_in to scan_out, through buffers that the
# repairs put on it, and every scan flop must be on exactly one chain.
proc check_scan_chains {} {
  set block [ord::get_db_block]
  set flops 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      incr flops
      set seen([$inst getName]) 0
    }
  }
  set lengths {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
      if {$net eq "NULL"} {
        error "scan: chain $chain is open after $length flops"
      }
      if {[scan_reaches_port $net "scan_out\[$chain\]"]} {
        break
      }
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        error "scan: chain $chain forks or ends at net [$net getName] after $length flops\
          (next: [lmap step $next {[lindex $step 0] getName}])"
      }
      lassign [lindex $next 0] inst inversions
      if {$inversions % 2} {
        error "scan: chain $chain reaches [$inst getName] inverted"
      }
      if {$seen([$inst getName])} {
        error "scan: chain $chain meets [$inst getName] a second time"
      }
      incr length
      incr seen([$inst getName])
      set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
  }
  set missing 0
  foreach {name count} [array get seen] {
    if {$count != 1} {
      incr missing
    }
  }
  if {$missing} {
    error "scan: $missing of $flops scan flops are not on exactly one chain"
  }
  puts "scan: $flops flops on $::scan_chains chains of $lengths"
}
