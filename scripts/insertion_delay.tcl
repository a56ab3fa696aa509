# Clock insertion delay at the flops and memory clock pins

source [file join [file dirname [info script]] load_layout.tcl]

set database [setting DATABASE ""]
set spef [setting SPEF ""]
set corner [setting CORNER slow]
set sdc [setting SDC constraints/psa_func_120.sdc]
set cap [setting CAP_NS 2.7]
set arrival_file [setting ARRIVALS ""]
set lanes [setting LANES ""]

# libraries, layout and constraints
set problem [load_layout $database $corner $sdc]
if {$problem ne ""} {
  finish_check "INSERTION" [list $problem] "max=none"
}

# parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
      set routed 1
      break
    }
  }
  if {$routed} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes, no SPEF given"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF given"
  }
}
puts "database $database, corner $corner, parasitics $parasitics"
puts "arrivals are late rising-edge arrivals with propagated clocks and the SDC's derates"

set faults {}

# tree
# The clock port's net is followed through buffers, inverters and clock
# gates. Without a buffer, or with a sink left on the port's net, the layout
# has no tree and the arrivals below would mean nothing.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  finish_check "INSERTION" [list "no clock port clk"] "max=none"
}
set root_net [$clock_port getNet]
set buffers 0
set gates 0
set direct_sinks 0
set nets [list $root_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      incr buffers
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      incr gates
    } else {
      if {$net eq $root_net} {
        incr direct_sinks
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "clock tree: $buffers buffers and inverters, $gates clock gates, $direct_sinks sinks on the port's net"
if {$buffers == 0 || $direct_sinks > 0} {
  lappend faults "no clock tree: $buffers buffers, $direct_sinks sinks on the clock port's net (ideal clock)"
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# flops
set flop_arrivals {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
    continue
  }
  set value [arrival $pin]
  if {$value eq ""} {
    incr unclocked
    continue
  }
  lappend flop_arrivals [list $value [get_full_name $pin]]
}
if {$unclocked} {
  lappend faults "$unclocked flop clock pins have no clock arrival"
}
if {[llength $flop_arrivals] == 0} {
  finish_check "INSERTION" [concat $faults [list "no flop clock pins"]] "max=none"
}
set flop_arrivals [lsort -real -index 0 $flop_arrivals]
if {$arrival_file ne ""} {
  set stream [open $arrival_file w]
  foreach item $flop_arrivals {
    puts $stream [format "%.3f %s" {*}$item]
  }
  close $stream
}
set flop_min [lindex $flop_arrivals 0 0]
set flop_max [lindex $flop_arrivals end 0]
set total 0.0
foreach item $flop_arrivals {
  set total [expr {$total + [lindex $item 0]}]
}
set flop_mean [expr {$total / [llength $flop_arrivals]}]
set over 0
foreach item $flop_arrivals {
  if {[lindex $item 0] > $cap} {
    incr over
  }
}

puts ""
puts [format "flops: %d clock pins, min %.3f ns, mean %.3f ns, max %.3f ns, skew %.3f ns" \
  [llength $flop_arrivals] $flop_min $flop_mean $flop_max [expr {$flop_max - $flop_min}]]
puts [format "  earliest %s, latest %s" [lindex $flop_arrivals 0 1] [lindex $flop_arrivals end 1]]
if {$over} {
  lappend faults [format "%d flop clock pins over %.3f ns, the latest %s at %.3f ns" \
    $over $cap [lindex $flop_arrivals end 1] $flop_max]
}

# memories
# A bank for each lane and the trace buffer, each one two-port macro or two
# single-port halves. Without LANES the lanes are counted in the design.
if {$lanes eq ""} {
  set lanes [design_lanes]
}
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
set single_port [string match *_1P_* $sram_master]
set expected [expr {($single_port ? 2 : 1) * ($lanes + 1)}]
set sides [expr {$single_port ? {A} : {A B}}]
if {[llength $memories] != $expected} {
  lappend faults "[llength $memories] instances of $sram_master, $expected expected for $lanes lanes"
}

# Each memory port is compared with the flops that launch into its inputs.
# The lead is the flop arrival less the memory pin's, so it is positive
# where the memory clock comes first.
puts ""
puts [format "%-32s %-6s %8s %6s %8s %8s %8s %8s" memory pin arrival flops "min" "max" "lead min" "lead max"]
set memory_max 0.0
foreach name $memories {
  set cell [get_cells $name]
  set name [get_full_name $cell]
  foreach side $sides {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == ${side}_CLK"]
    set value [expr {[llength $clock_pin] ? [arrival $clock_pin] : ""}]
    if {$value eq ""} {
      lappend faults "$name/${side}_CLK is missing or has no clock arrival"
      puts [format "%-32s %-6s %8s" $name ${side}_CLK none]
      continue
    }
    set memory_max [expr {max($memory_max, $value)}]
    if {$value > $cap} {
      lappend faults [format "%s/%s_CLK at %.3f ns is over %.3f ns" $name $side $value $cap]
    }

    set inputs {}
    foreach pattern {ADDR* DIN* BM* MEN WEN REN} {
      lappend inputs {*}[get_pins -quiet -of_objects $cell -filter "name =~ ${side}_$pattern"]
    }
    if {[info commands get_fanin] ne ""} {
      set starts [get_fanin -to $inputs -startpoints_only]
    } else {
      set starts [all_fanin -to $inputs -startpoints_only -flat]
    }
    set launch {}
    foreach start $starts {
      if {[get_property $start is_port]} {
        continue
      }
      if {[get_property $start is_register_clock] && [get_property [get_cells -of_objects $start] ref_name] ne $sram_master} {
        set launch_arrival [arrival $start]
        if {$launch_arrival ne ""} {
          lappend launch $launch_arrival
        }
      }
    }
    if {[llength $launch]} {
      set launch_min [tcl::mathfunc::min {*}$launch]
      set launch_max [tcl::mathfunc::max {*}$launch]
      puts [format "%-32s %-6s %8.3f %6d %8.3f %8.3f %8.3f %8.3f" $name ${side}_CLK $value [llength $launch] \
        $launch_min $launch_max [expr {$launch_min - $value}] [expr {$launch_max - $value}]]
    } else {
      puts [format "%-32s %-6s %8.3f %6d" $name ${side}_CLK $value 0]
    }
  }
}

set worst [expr {max($flop_max, $memory_max)}]
finish_check "INSERTION" $faults [format "max=%.3f ns cap=%.3f ns" $worst $cap]
