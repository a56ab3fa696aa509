# Hand-off views of the final layout

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design psa
set final_dir [env_or FINAL_DIR build/psa-120/6_final]
set views_dir [env_or VIEWS_DIR build/psa-120/views]
# one view a session: arrivals, abstract, slow, fast, shift_slow or shift_fast
set view [env_or VIEW abstract]
set_thread_count [env_or LAYOUT_THREADS 4]

set cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The SRAM that builds the memories (SRAM_MASTER from the Makefile): the two-port 512x32 unless the product
# is the single-port derivative
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "RM_IHPSG13_2P_512x32_c2_bm_bist"}]
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc load_corner_libraries {corner} {
  global cell_lib_dir sram_dir sram_master corner_files
  lassign [dict get $corner_files $corner] cell_lib sram_corner
  read_liberty $cell_lib_dir/$cell_lib.lib
  read_liberty $sram_dir/lib/${sram_master}_$sram_corner.lib
}

# The hand-off SDCs name one reference flop instead of calling the sign-off
# command's clock-arrival helper. This session lists every flop's early and
# late clock arrival at one corner, with the functional SDC as the sign-off
# reads it, and the helper's own pick, for scripts/reference_pin.py.
if {$view eq "arrivals"} {
  set corner [env_or CORNER slow]
  load_corner_libraries $corner
  read_db $final_dir/$design.odb
  read_spef $views_dir/${design}_$corner.spef
  set ::clock_tree_built 1
  read_sdc [env_or HELPER_SDC $views_dir/logs/${design}_func_helper.sdc]
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  # Read again, as in the sign-off, so that the loads that the SDC sets after
  # its arrival query count in what follows.
  read_spef $views_dir/${design}_$corner.spef
  set arrival [at_mean_arrival clk]
  set index [lsearch -exact $arrival -reference_pin]
  if {$index < 0} {
    error "no reference pin: the clock tree gave no arrivals"
  }
  set helper [get_full_name [lindex $arrival [expr {$index + 1}]]]
  set stream [open $views_dir/logs/arrivals_$corner.txt w]
  puts $stream "# corner $corner, clock arrivals in ns: pin, early rising, late rising"
  puts $stream "helper $helper"
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    puts $stream [format "%s %.6f %.6f" [get_full_name $pin] $early $late]
    incr count
  }
  close $stream
  puts "arrivals at $count flop clock pins, helper's pick $helper"
} elseif {$view eq "abstract"} {
  read_db $final_dir/$design.odb

  # The top routes over the block on TopMetal2 alone, so every layer that the
  # block uses is closed over the whole die rather than around its shapes.
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

  # Fill cells carry no logic and are left out. There are no decap cells; they
  # would stay, being devices that the top's LVS must see.
  set fill_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match sg13g2_fill_* [$master getName]]} {
        lappend fill_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill_masters $views_dir/$design.v
} elseif {$view in {slow fast shift_slow shift_fast}} {
  # A model is written with only its own corner loaded, because with several
  # corners the fast model takes the slow clock-to-output and hides hold
  # misses at the top. The shift models leave scan_en free, so that the top
  # can time the enable from them.
  set corner [lindex [split $view _] end]
  set sdc_name [expr {[string match shift_* $view] ? "${design}_shift_model" : "${design}_model"}]
  load_corner_libraries $corner
  read_db $final_dir/$design.odb
  read_spef $views_dir/${design}_$corner.spef

  # The model's SDC is the functional one without its driving cells, which
  # would add the port driver's delay to every arc of the model. It is read
  # after the parasitics, because its port budgets count from the clock
  # arrival of the built tree.
  set ::clock_tree_built 1
  read_sdc $views_dir/$sdc_name.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib

} else {
  error "VIEW must be arrivals, abstract, slow, fast, shift_slow or shift_fast, not $view"
}
