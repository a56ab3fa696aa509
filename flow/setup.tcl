# Layout settings

set flow_dir [file dirname [file normalize [info script]]]
set design psa

# inputs and outputs
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
# Each stage writes psa.odb, psa.def and psa.v into a folder of its own
# name under the design's build folder, with its reports beside them.
set build_dir [env_or LAYOUT_BUILD build/psa-120]
set netlist [env_or LAYOUT_NETLIST $build_dir/1_synth/psa.v]
set sdc_file [env_or LAYOUT_SDC constraints/psa_func_120.sdc]

# the router's own commands, behind procedures
source [env_or LAYOUT_HOOKS tools/hooks/router.tcl]
if {[info exists stage]} {
  set report_dir $build_dir/$stage/reports
  file mkdir $report_dir
}

set_thread_count 4

# kit
# Technology and cell LEF, RC and the GDS merge come from the flow's platform
# folder. Every timing step reads the standard-cell Liberty of the kit's own
# release (0.1.4), the same files as synthesis and the sign-off.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The SRAM that builds the memories (SRAM_MASTER from the Makefile): the two-port 512x32 unless the product
# is the single-port derivative
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "RM_IHPSG13_2P_512x32_c2_bm_bist"}]
set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/$sram_master.lef]

define_corners slow fast
read_liberty -corner slow $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib

# cells
set scan_flop sg13g2_sdfrbpq_1
set plain_flops {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}
set clock_gate sg13g2_slgcp_1
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# Memories and lanes are found by instance name. Flattened names keep the
# hierarchy, with the brackets of generate blocks escaped, and the first group
# of each pattern is the lane. A lane's cells are its psa_lane instance and
# the address copies beside its bank.
set trace_buffer_regexp {u_trace_buffer}
set bank_regexp {lane\\?\[(\d+)\\?\].*u_bank}
set lane_regexp {lane\\?\[(\d+)\\?\]\.u_lane}
set lane_cells_regexp {lane\\?\[(\d+)\\?\]\.}
set product [env_or PRODUCT psa]
set lanes [env_or LANES 6]
set scan_chains 6

# keep-out around each memory, in um
set halo 10.0

# Margins of the design repairs before routing. In psa-sp the single-port
# read data crosses the lane channel to its multiplexer, so the macro
# outputs (64 fF limit) and the lanes' long result wires come close to their
# limits on the estimates and over them at the sign-off's maximum RC, 12%
# above the nominal extraction.
set design_margins [expr {$product eq "psa-sp" ? {-cap_margin 15 -slew_margin 10} : {}}]

# layers
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
