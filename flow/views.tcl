# Hand-off views of the final layout
#
# VIEW selects what one session writes: abstract (LEF, netlist), or a corner
# (slow, fast) for its Liberty model. A timing model is written in a session
# with only that corner's libraries loaded, because with several corners the
# fast model takes the slow clock-to-output and hides hold misses at the top.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design psa
set build_dir [env_or LAYOUT_BUILD build/psa]
set final_dir $build_dir/6_final
set views_dir $build_dir/views
set view [env_or VIEW abstract]
file mkdir $views_dir
set_thread_count [env_or LAYOUT_THREADS 8]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

if {$view eq "abstract"} {
  read_db $final_dir/$design.odb
  write_abstract_lef $views_dir/$design.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views_dir/$design.v
} elseif {[dict exists $corner_files $view]} {
  lassign [dict get $corner_files $view] cell_lib sram_corner
  read_liberty $platform_dir/lib/$cell_lib.lib
  read_liberty $sram_dir/lib/${sram_master}_$sram_corner.lib
  read_db $final_dir/$design.odb

  # The model's SDC is the functional one without its driving cells, which
  # would add the port driver's delay to every arc of the model.
  set ::clock_tree_built 1
  read_sdc $views_dir/${design}_model.sdc
  set_propagated_clock [all_clocks]
  read_spef $views_dir/${design}_$view.spef
  write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
} else {
  error "VIEW must be abstract, slow or fast, not $view"
}
