# Trial top holding the block's model, for make check-model-top

create_clock -name clk -period 8.333 [get_ports clk]

# The top derates the model's delays as it derates its own cells. Its check arcs already carry the block's derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

# Outputs need an output delay to be timed; its value does not enter the clock-to-output times compared.
set_output_delay 0 -clock clk [all_outputs]
