# Settings, verdict and loading of one corner's layout, shared by the own timing checks

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The SRAM that builds the memories (SRAM_MASTER from the Makefile): the two-port 512x32 unless the product
# is the single-port derivative
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "RM_IHPSG13_2P_512x32_c2_bm_bist"}]

# Prints each fault and the verdict line, and exits with the verdict.
proc finish_check {label faults summary} {
  if {[llength $faults]} {
    foreach fault $faults {
      puts "fault: $fault"
    }
    puts "$label FAIL $summary, [llength $faults] faults"
    exit 1
  }
  puts "$label PASS $summary"
  exit 0
}

# Lanes of the loaded design: the distinct indices of its g_lane[N].u_lane cells
proc design_lanes {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> lane]} {
      dict set found $lane 1
    }
  }
  return [dict size $found]
}

# Liberty of the corner, then the database or DEF, then the constraints with propagated clocks.
# Returns an error text, or an empty string.
proc load_layout {database corner sdc} {
  if {$database eq "" || ![file exists $database]} {
    return "no database (DATABASE=$database)"
  }
  global sram_master
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
  if {![dict exists $corner_names $corner]} {
    return "unknown corner $corner"
  }
  lassign [dict get $corner_names $corner] cell_corner sram_corner
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib

  if {[file extension $database] eq ".def"} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/$sram_master.lef
    read_def $database
  } else {
    read_db $database
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  return ""
}
