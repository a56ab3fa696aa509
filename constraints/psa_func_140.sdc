# Functional mode of the 140 MHz grade: the grade's clock, then the functional constraints that every
# grade shares. The port budgets are absolute (ns from the mean clock arrival) and the same in each grade.

create_clock -name clk -period 7.143 [get_ports clk]

source constraints/psa_func_body.sdc
