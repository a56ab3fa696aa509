name,figure,value
psa,bench_event_cycles,6000
psa,cell_area_um2,847642
psa,core_area_um2,3.46022e+06
psa,die_area_um2,3.54296e+06
psa,excepted_endpoints,0
psa,exceptions,2
psa,hold_slack_ns,0.051104
psa,period_ns,8.333
psa,power_mw,72.0673
psa,setup_slack_ns,0.992276
psa,synth_cells,38846
psa,timed_endpoints,31556
psa,wire_length_um,2.84961e+06
