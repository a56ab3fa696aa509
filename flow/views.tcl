# Hand-off views of the final layout
#
# VIEW selects what one session writes: abstract (LEF, netlist), or a corner
# (slow, typ, fast) for its Liberty model and its clock reference. Only slow
# and fast get a model. A timing model is written in a session
# with only that corner's libraries loaded, because with several corners the
# fast model takes the slow clock-to-output and hides hold misses at the top.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design psa
set final_dir [env_or FINAL_DIR build/psa/6_final]
set views_dir [env_or VIEWS_DIR build/psa/views]
set view [env_or VIEW abstract]
set_thread_count [env_or LAYOUT_THREADS 4]

set cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

if {$view eq "abstract"} {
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
} elseif {[dict exists $corner_files $view]} {
  lassign [dict get $corner_files $view] cell_lib sram_corner
  read_liberty $cell_lib_dir/$cell_lib.lib
  read_liberty $sram_dir/lib/${sram_master}_$sram_corner.lib
  read_db $final_dir/$design.odb
  read_spef $views_dir/${design}_$view.spef

  # The model's SDC is the functional one without its driving cells, which
  # would add the port driver's delay to every arc of the model. It is read
  # after the parasitics, because its port budgets count from the clock
  # arrival of the built tree.
  set ::clock_tree_built 1
  read_sdc $views_dir/${design}_model.sdc
  set_propagated_clock [all_clocks]
  if {$view ne "typ"} {
    write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
  }

  # The port budgets count from the flop clock pin nearest the mean arrival at
  # the corner being timed, as the SDC's helper finds it in a session of one
  # corner. The pin is recorded for a top that times the block without it.
  set arrival [at_mean_arrival clk]
  set index [lsearch -exact $arrival -reference_pin]
  if {$index < 0} {
    error "no reference pin: the clock tree gave no arrivals"
  }
  set stream [open $views_dir/logs/reference_$view.txt w]
  puts $stream [format "%-5s %s" $view [get_full_name [lindex $arrival [expr {$index + 1}]]]]
  close $stream
} else {
  error "VIEW must be abstract, slow, typ or fast, not $view"
}
