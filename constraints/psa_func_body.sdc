# Functional mode, read by each speed grade's file (constraints/psa_func_GRADE.sdc) after its clock

# Every clock gate follows its unit enable in functional mode, so scan_en stays low.
set_case_analysis 0 [get_ports scan_en]

source constraints/psa_common.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Trigger block, west edge
# res_tready steers the result flops and rst_n clears the tready flops without a pin register. Both keep the full
# 3.3 ns budget with no exception, so the logic behind them must stay short.
set west_inputs [get_ports {evt_tdata* evt_tvalid evt_tlast res_tready rst_n scan_en scan_in*}]
set west_outputs [get_ports {evt_tready res_tdata* res_tvalid scan_out*}]
set_input_delay {*}$outside -max 3.3 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 3.7 $west_outputs
set_output_delay {*}$outside -min 0.0 $west_outputs

# Fetch block, north edge
set north_inputs [get_ports {bas_tdata* bas_tvalid bas_tlast}]
set north_outputs [get_ports bas_tready]
set_input_delay {*}$outside -max 4.5 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max 4.5 $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs
