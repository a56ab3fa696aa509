# Scan shift at 25 MHz

set period 40.0
create_clock -name clk -period $period [get_ports clk]

# Shift holds scan_en high, which also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

source constraints/psa_common.sdc

# Port budgets from the mean clock arrival, 40% of the test clock on every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]

set inputs [get_ports {evt_tdata* evt_tvalid evt_tlast bas_tdata* bas_tvalid bas_tlast res_tready rst_n scan_en scan_in*}]
set outputs [get_ports {evt_tready bas_tready res_tdata* res_tvalid scan_out*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
