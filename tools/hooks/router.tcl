# Router commands and options that OpenROAD lacks; the layout scripts reach them only through these procedures

# skew bound of the tree builder, which otherwise spends skew on timing
proc clock_tree_skew_options {skew_ns} {
  return [list -max_skew $skew_ns]
}

# router's checker on the routed wires, one marker per violation in the report
proc check_routed_drc {report} {
  detailed_route -check_only -output_drc $report
}

# wires that join no pin or leave a net open
proc count_wiring_faults {} {
  return [check_wiring]
}

# shortest period that the layout meets, port delays scaled with it
proc report_min_period {file} {
  report_clock_min_period -scale_port_delays > $file
}

# GDS of the layout with the cells' layouts merged in
proc write_layout_gds {tech cell_gds empty_cells file} {
  write_gds -tech $tech -cells $cell_gds -allow_empty $empty_cells $file
}

# repair on extracted wires, routing the changed nets, with a round that makes timing worse taken back
proc repair_on_routed_wires {hold_margin rules args} {
  repair_routed_timing -hold_margin $hold_margin {*}$args -extract_args [list -ext_model_file $rules]
}
