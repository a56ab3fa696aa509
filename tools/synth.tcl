# Synthesis of psa at the slow corner: gatesyn tools/synth.tcl OUT SDC THREADS SOURCES..

lassign $argv out sdc threads
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The SRAM of the product (SRAM_MASTER from the Makefile), the two-port 512x32 by default
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "RM_IHPSG13_2P_512x32_c2_bm_bist"}]

set_thread_count $threads

# Slow corner, standard cells first since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib

# Without LEF the wire estimate falls back to the library's wire load model, which is far too heavy here.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef

# Barred cells
# The layout swaps every sg13g2_dfrbpq flop for its scan twin, so synthesis maps to neither scan flops nor flops
# with QN. Pads, latches, clock gates, delay cells and three-state drivers have no use in the logic. The RTL's own
# sg13g2_slgcp_1 gates stay, because instantiated cells are kept whatever this list says.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_dfrbp_*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dlygate*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
}

# Registers pair by name with the RTL
# The sign-off check against the RTL pairs registers by name, so no register may be dropped, joined or inverted,
# even where it is constant or equal to another from reset on (the per-unit reset flops are such copies).
set_reset_inputs rst_n
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Unit borders stay, so that every cell of the flat netlist carries its unit's instance name
set_keep_hierarchy {psa_lane psa_ingest psa_packet psa_loader psa_sequencer psa_reduce psa_result psa_stream_in}

# Macros of the product, as NAME=VALUE words in SYNTH_DEFINES (PSA_LANES=7 for the seven-lane derivative)
set define_args {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend define_args -define $define
  }
}
read_rtl -top psa {*}$define_args $sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# Netlist for the layout, register record and reports
write_netlist -flat -paths $out/psa.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
