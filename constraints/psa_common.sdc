# Uncertainty, derates, port drive and port load for every mode

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Kit fanout limit, for synthesis too
set_max_fanout 8 [current_design]

# Neighbour drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Neighbour loads, heavier toward the fetch block
set_load 0.020 [get_ports bas_tready]
set_load 0.010 [get_ports {evt_tready res_tdata* res_tvalid scan_out*}]
