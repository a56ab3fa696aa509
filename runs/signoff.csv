name,figure,value
psa-120,bench_event_cycles,6000
psa-120,cell_area_um2,847642
psa-120,core_area_um2,3.46022e+06
psa-120,die_area_um2,3.54296e+06
psa-120,excepted_endpoints,0
psa-120,exceptions,2
psa-120,hold_slack_ns,0.051104
psa-120,period_ns,8.333
psa-120,power_mw,72.0673
psa-120,setup_slack_ns,0.992276
psa-120,synth_cells,38846
psa-120,timed_endpoints,31556
psa-120,wire_length_um,2.84961e+06
psa-140,bench_event_cycles,6000
psa-140,cell_area_um2,848631
psa-140,core_area_um2,3.46022e+06
psa-140,die_area_um2,3.54296e+06
psa-140,excepted_endpoints,0
psa-140,exceptions,2
psa-140,hold_slack_ns,0.050501
psa-140,period_ns,7.143
psa-140,power_mw,84.4787
psa-140,setup_slack_ns,0.372236
psa-140,synth_cells,38919
psa-140,timed_endpoints,31556
psa-140,wire_length_um,2.81485e+06
