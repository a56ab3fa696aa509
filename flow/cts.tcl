# Clock tree

set stage 4_cts
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib.tcl
source $flow_dir/scan.tcl
set_thread_count [env_or LAYOUT_THREADS 8]

open_stage 3_place
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set start [clock seconds]

# port buffers
# Sign-off wants a buffer between each switching port and its logic, and the
# pin registers have none. The buffers go in ahead of the tree, so that the
# repairs below size them and pad hold behind them.
buffer_ports -inputs -outputs

# Trunk nets, which reach no register or memory pin, are kept to the two
# upper signal layers.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_wire_rc -clock -layers {Metal4 Metal5}

# memory clock pins
# The memory inputs need about 1.0 ns of hold at the slow corner against a
# flop clock-to-output of 0.35 ns, so the memory clock pins must come well
# before the flops that drive them. The pins leave the clock net here, so
# that the tree builder does not balance them with the flops, and get a
# branch of their own once the tree stands.
foreach memory [sram_instances] {
  foreach name [memory_clock_names $memory] {
    [$memory findITerm $name] disconnect
  }
}

# clock gates at their registers
# The placer leaves clock nets out, so a clock gate stands by the logic of its
# enable. In psa-sp the lanes' gates stood up to 300 um from their registers,
# and their weak outputs then drove a long wire into a subtree one level
# deeper: the flops behind them came 0.45 ns after the rest (run r23). Each
# lane gate goes to the middle of its registers and is legalized there.
if {$product eq "psa-sp"} {
  set moved_gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate || ![regexp $lane_cells_regexp [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lassign [iterm_point $sink] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
    incr moved_gates
  }
  detailed_placement
  puts "$moved_gates lane clock gates moved to the middle of their registers"
}

# tree
# The kit's fanout limit of 8 holds on clock nets too. The root and the
# trunk take the large buffers.
clock_tree_synthesis -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 \
  {*}[clock_tree_skew_options 0.2]
set_propagated_clock [all_clocks]
set time_tree [expr {[clock seconds] - $start}]

# memory clock branch
# The memory clock pins are fed from a branch of their own that leaves the
# clock port beside the root buffer. One buffer stands at the root, and a
# chain of buffers, one every 550 um at most, runs from it to the pins of
# each memory. The branch has a few stages where the tree has about eight,
# so each memory comes 0.6 to 1.1 ns ahead of its flops at the slow corner
# and hold repair pads what is left. The lead also gives the read data path,
# the tightest in the design, that much more time.
set stage_length 550.0
set branch_master [[ord::get_db] findMaster sg13g2_buf_16]
set port_net [[$block findBTerm clk] getNet]
set root_input {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root_input $iterm
  }
}
lassign [iterm_point $root_input] root_x root_y

proc add_buffer {master name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  return $output
}

set branch_net [add_buffer $branch_master clkbuf_memory_root $root_x [expr {$root_y + [dbu 8]}] $port_net]
set branch_lines {}

# The two single-port halves of a memory face each other across their lane
# channel and share the chain's last buffer, which keeps the root's fanout at
# one a memory.
set branch_groups {}
foreach memory [sram_instances] {
  regsub {g_half\\?\[\d\\?\]\.} [$memory getName] {} key
  dict lappend branch_groups $key $memory
}
foreach {key memories} $branch_groups {
  set clock_pins {}
  foreach memory $memories {
    foreach name [memory_clock_names $memory] {
      lappend clock_pins [$memory findITerm $name]
    }
  }
  set mx 0
  set my 0
  foreach pin $clock_pins {
    lassign [iterm_point $pin] px py
    incr mx $px
    incr my $py
  }
  set mx [expr {$mx / [llength $clock_pins]}]
  set my [expr {$my / [llength $clock_pins]}]
  set distance [um [expr {abs($mx - $root_x) + abs($my - $root_y)}]]
  set stages [expr {max(1, int(ceil($distance / $stage_length)))}]
  set net $branch_net
  for {set step 0} {$step < $stages} {incr step} {
    set share [expr {double($step) / $stages}]
    set x [expr {round($root_x + ($mx - $root_x) * $share)}]
    set y [expr {round($root_y + ($my - $root_y) * $share)}]
    set net [add_buffer $branch_master clkbuf_memory_[llength $branch_lines]_$step $x $y $net]
  }
  foreach pin $clock_pins {
    $pin connect $net
  }
  lappend branch_lines [format "%-32s %5.0f um from the root, %d buffers" $key $distance $stages]
}
global_connect
detailed_placement

# rail ends
# A Metal1 rail is fed from one side between a macro halo or the core edge
# and its first via stack, and along a column gap row, which has a single
# VDD stack. The currents of its cells add up there, and large tree buffers
# on such stretches took the six-lane block to 94.7% of the rails' current
# bound at 140 MHz (run r12). They are moved off them, by the margin at
# least, and held while the rest is legalized.
set rail_end_masters {sg13g2_buf_8 sg13g2_buf_16}
set rail_end_margin 2.0
set rail_end_report $report_dir/rail_ends.rpt
source $flow_dir/rail_ends.tcl
file delete $rail_end_report
clear_rail_ends $rail_end_masters $rail_end_margin $rail_end_report

# constraints behind the tree
# The port budgets count from the mean clock arrival at the registers, which
# the SDC reads once the tree is built.
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# earliest clock arrival at the flops that drive a memory's inputs
proc launch_arrival {memory} {
  set cell [get_cells [$memory getName]]
  set inputs [get_pins -of_objects $cell -filter "direction == input && name !~ *_CLK && name !~ *BIST*"]
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {![get_property $start is_port] && [get_property $start is_register_clock]} {
      lappend arrivals [arrival $start]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no flop launches into [$memory getName]"
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

set stream [open $report_dir/memory_branch.rpt w]
puts $stream [join $branch_lines "\n"]
puts $stream ""
foreach memory [sram_instances] {
  set launch [launch_arrival $memory]
  foreach name [memory_clock_names $memory] {
    set value [arrival [get_pins [$memory getName]/$name]]
    puts $stream [format "%-32s %s at %.3f ns, first launching flop at %.3f ns, lead %.3f ns" \
      [$memory getName] $name $value $launch [expr {$launch - $value}]]
  }
}
close $stream

# repair
repair_design {*}$design_margins
set time_design [expr {[clock seconds] - $start - $time_tree}]

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_gate_cloning
set time_setup [expr {[clock seconds] - $start - $time_tree - $time_design}]

# Hold is repaired at both corners, with a margin because routing adds wire
# to the short paths unevenly. Memory inputs get more, since their large
# hold times leave the estimate least room.
set hold_margin 0.05
set memory_hold_extra 0.1
set memory_clock_pin_list [get_pins -of_objects [get_cells [lmap inst [sram_instances] {$inst getName}]] -filter "name =~ *_CLK"]
set_clock_uncertainty -hold [expr {0.05 + $memory_hold_extra}] $memory_clock_pin_list
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
set time_hold [expr {[clock seconds] - $start - $time_tree - $time_design - $time_setup}]

# Shift mode holds scan_en high, which times the scan paths into every SCD
# pin. Its SDC replaces the functional one for one hold repair, and the
# functional one is read back afterwards.
read_sdc_strict constraints/psa_shift.sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold [expr {0.05 + $memory_hold_extra}] $memory_clock_pin_list
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
set shift_hold [worst_slack -min]
unset_clock_uncertainty -hold $memory_clock_pin_list
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
set time_shift [expr {[clock seconds] - $start - $time_tree - $time_design - $time_setup - $time_hold}]

detailed_placement

# rail ends once more, after the repairs' legalization
clear_rail_ends $rail_end_masters $rail_end_margin $rail_end_report
check_placement -verbose

# reports
estimate_parasitics -placement
report_cts -out_file $report_dir/cts.rpt
report_clock_latency -digits 3 > $report_dir/clock_latency.rpt
report_design_area > $report_dir/area.rpt
report_utilization $report_dir/utilization.rpt
report_timing_groups $report_dir/timing.rpt
set stream [open $report_dir/hold.rpt w]
foreach corner {slow fast} {
  puts $stream [format "func %s: worst hold slack %.3f ns, TNS %.3f ns" $corner \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $stream [format "shift, after its hold repair: worst hold slack %.3f ns" $shift_hold]
close $stream
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $report_dir/hold.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format end >> $report_dir/hold.rpt
set stream [open $report_dir/runtime.rpt w]
puts $stream "clock tree and memory branch $time_tree s"
puts $stream "repair_design $time_design s"
puts $stream "setup repair $time_setup s"
puts $stream "hold repair $time_hold s"
puts $stream "shift hold repair $time_shift s"
close $stream

# stage checks
# The tie-high net holds every flop reset pin and scan_en reaches every scan
# flop and clock gate. Placement built both as trees within the fanout
# limit, and no repair may have undone that.
proc check_fanout_tree {net limit} {
  set reached 0
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set stage [repeater_output [$iterm getInst]]
      if {[llength $stage]} {
        lappend nets [lindex $stage 0]
      } else {
        incr reached
      }
    }
    if {$loads > $limit} {
      error "net [$net getName] drives $loads pins, over $limit"
    }
  }
  return $reached
}

set tie_loads 0
set tie_nets 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr tie_loads [check_fanout_tree [$iterm getNet] 8]
        incr tie_nets
      }
    }
  }
}
set scan_enable_loads [check_fanout_tree [scan_enable_net] 8]
set scan_enable_pins 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    incr scan_enable_pins
  }
}
if {$scan_enable_loads < $scan_enable_pins} {
  error "scan_en reaches $scan_enable_loads of $scan_enable_pins test enable pins through its tree"
}
puts "ties: $tie_nets nets, $tie_loads loads; scan_en: $scan_enable_loads loads, fanout at most 8"
check_supplies
check_constraints
check_scan_chains

save_stage
