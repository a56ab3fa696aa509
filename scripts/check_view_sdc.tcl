# Worst slack of one hand-off SDC on the hand-off netlist and SPEF, against the sign-off's figure

source [file join [file dirname [info script]] load_layout.tcl]

set netlist [setting NETLIST ""]
set spef [setting SPEF ""]
set sdc [setting SDC ""]
set mode [setting MODE func]
set corner [setting CORNER slow]
set report [setting SIGNOFF_REPORT ""]
set label "SDC CHECK"

# Both sides read the same SPEF, Liberty and constraints, and the sign-off's
# own delay calculation differs from this session's by about a picosecond. The
# floor keeps a hold slack of a few tens of ps from being judged against a
# fraction of that, and stays far below the 50 ps hold uncertainty.
set tolerance_share 0.02
set tolerance_floor [setting FLOOR_NS 0.003]

# corner, its libraries and the sign-off's figure
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C setup max}
  fast {fast_1p32V_m40C fast_1p32V_m55C hold min}
}
if {![dict exists $corners $corner]} {
  finish_check $label [list "unknown corner $corner"] "$mode $corner"
}
lassign [dict get $corners $corner] cell_corner sram_corner check side
set figure ${check}_slack_${mode}_${cell_corner}_ns
set summary "$mode $corner $check"

set faults {}
foreach {what file} [list netlist $netlist SPEF $spef SDC $sdc "sign-off report" $report] {
  if {$file eq "" || ![file exists $file]} {
    lappend faults "no $what ($file)"
  }
}
if {[llength $faults]} {
  finish_check $label $faults $summary
}

# The report is read for this one figure only, so a plain pattern serves.
set stream [open $report]
set text [read $stream]
close $stream
if {![regexp "\"$figure\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $text -> expected] || ![string is double -strict $expected]} {
  finish_check $label [list "no figure $figure in $report"] $summary
}

# libraries and netlist
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib

# Everything the tools print from here on is kept, and a warning fails the check.
utl::teeStringBegin
read_verilog $netlist
link_design psa

# parasitics and constraints
# As in the sign-off, the port budgets of the SDC count from the clock
# arrivals of the built tree, so the SPEF comes first. It is read again after
# the SDC, because a load set after an arrival query is not seen until then.
read_spef $spef
set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

set slack [worst_slack -$side]
set messages [utl::teeStringEnd]
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
append messages "\n" $annotation

# unannotated drivers of the report
set drivers {}
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {Found \d+ unannotated drivers} $line]} {
    set listing 1
    continue
  }
  if {[regexp {Found \d+ partially unannotated drivers} $line]} {
    set listing 0
    continue
  }
  set name [string trim $line]
  if {$listing && $name ne ""} {
    lappend drivers $name
  }
}

# A driver left without parasitics counts only where its net has a load. An
# output pin with no net at all (the logic outputs of the spare cells) gets the
# null handle from the net query, and a load query on that handle warns, so it
# is counted apart. The queries are captured too, and a warning fails the check.
set unannotated 0
set unloaded 0
set open_outputs 0
utl::teeStringBegin
foreach name $drivers {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    lappend faults "unannotated driver $name is neither a pin nor a port"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || $net eq "NULL"} {
    incr open_outputs
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads]} {
    incr unannotated
  } else {
    incr unloaded
  }
}
append messages "\n" [utl::teeStringEnd]
puts "unannotated drivers [llength $drivers]: $unannotated with loads, $unloaded without loads, $open_outputs without a net"

set warnings {}
foreach line [split $messages "\n"] {
  if {[regexp {^\s*WARNING|\[WARNING|^Warning} $line]} {
    lappend warnings [string trim $line]
  }
}
if {$unannotated} {
  lappend faults "$unannotated loaded nets have no parasitics from $spef"
}
foreach warning [lrange $warnings 0 9] {
  lappend faults "warning: $warning"
}
if {[llength $warnings] > 10} {
  lappend faults "[expr {[llength $warnings] - 10}] more warnings"
}

if {![string is double -strict $slack] || abs($slack) > 1e6} {
  lappend faults "no $check slack ($slack)"
  finish_check $label $faults $summary
}
set difference [expr {$slack - $expected}]
set limit [expr {max($tolerance_share * abs($expected), $tolerance_floor)}]
set summary [format "%s slack %.4f ns, sign-off %.4f ns, difference %+.4f ns, limit %.4f ns" \
  $summary $slack $expected $difference $limit]
if {abs($difference) > $limit} {
  lappend faults [format "%s slack differs from the sign-off's %s by %.4f ns" $check $figure $difference]
}
finish_check $label $faults $summary
