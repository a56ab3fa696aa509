name,figure,value
psa-120,bench_event_cycles,6000
psa-120,cell_area_um2,867980
psa-120,core_area_um2,3.46022e+06
psa-120,die_area_um2,3.54296e+06
psa-120,energy_per_cycle_pj,423.063
psa-120,excepted_endpoints,0
psa-120,exceptions,2
psa-120,hold_slack_ns,0.027556
psa-120,period_ns,8.333
psa-120,power_mw,50.7696
psa-120,setup_slack_ns,1.06438
psa-120,synth_cells,39049
psa-120,timed_endpoints,31952
psa-120,wire_length_um,2.90625e+06
psa-120-single_event,bench_event_cycles,6000
psa-120-single_event,cell_area_um2,867980
psa-120-single_event,core_area_um2,3.46022e+06
psa-120-single_event,die_area_um2,3.54296e+06
psa-120-single_event,energy_per_cycle_pj,423.064
psa-120-single_event,excepted_endpoints,0
psa-120-single_event,exceptions,2
psa-120-single_event,hold_slack_ns,0.027556
psa-120-single_event,period_ns,8.333
psa-120-single_event,power_mw,50.7698
psa-120-single_event,setup_slack_ns,1.06438
psa-120-single_event,synth_cells,39052
psa-120-single_event,timed_endpoints,31954
psa-120-single_event,wire_length_um,2.9086e+06
psa-140,bench_event_cycles,6000
psa-140,cell_area_um2,867124
psa-140,core_area_um2,3.46022e+06
psa-140,die_area_um2,3.54296e+06
psa-140,energy_per_cycle_pj,426.428
psa-140,excepted_endpoints,0
psa-140,exceptions,2
psa-140,hold_slack_ns,0.053765
psa-140,period_ns,7.143
psa-140,power_mw,59.6987
psa-140,setup_slack_ns,0.303756
psa-140,synth_cells,39078
psa-140,timed_endpoints,31952
psa-140,wire_length_um,2.86735e+06
psa-sp,bench_event_cycles,6000
psa-sp,cell_area_um2,877538
psa-sp,core_area_um2,2.79684e+06
psa-sp,die_area_um2,2.8713e+06
psa-sp,energy_per_cycle_pj,394.742
psa-sp,excepted_endpoints,0
psa-sp,exceptions,2
psa-sp,hold_slack_ns,0.057654
psa-sp,period_ns,8.333
psa-sp,power_mw,47.3709
psa-sp,setup_slack_ns,0.92373
psa-sp,synth_cells,39794
psa-sp,timed_endpoints,32428
psa-sp,wire_length_um,3.12943e+06
psa-sp-single_event,bench_event_cycles,6000
psa-sp-single_event,cell_area_um2,877538
psa-sp-single_event,core_area_um2,2.79684e+06
psa-sp-single_event,die_area_um2,2.8713e+06
psa-sp-single_event,energy_per_cycle_pj,394.749
psa-sp-single_event,excepted_endpoints,0
psa-sp-single_event,exceptions,2
psa-sp-single_event,hold_slack_ns,0.057654
psa-sp-single_event,period_ns,8.333
psa-sp-single_event,power_mw,47.3718
psa-sp-single_event,setup_slack_ns,0.92373
psa-sp-single_event,synth_cells,39809
psa-sp-single_event,timed_endpoints,32430
psa-sp-single_event,wire_length_um,3.13167e+06
psa7,bench_event_cycles,5280
psa7,cell_area_um2,931172
psa7,core_area_um2,3.83746e+06
psa7,die_area_um2,3.92458e+06
psa7,energy_per_cycle_pj,474.138
psa7,excepted_endpoints,0
psa7,exceptions,2
psa7,hold_slack_ns,0.034535
psa7,period_ns,8.333
psa7,power_mw,56.8988
psa7,setup_slack_ns,0.515749
psa7,synth_cells,42099
psa7,timed_endpoints,34140
psa7,wire_length_um,3.34102e+06
psa7-single_event,bench_event_cycles,5280
psa7-single_event,cell_area_um2,931172
psa7-single_event,core_area_um2,3.83746e+06
psa7-single_event,die_area_um2,3.92458e+06
psa7-single_event,energy_per_cycle_pj,474.144
psa7-single_event,excepted_endpoints,0
psa7-single_event,exceptions,2
psa7-single_event,hold_slack_ns,0.034523
psa7-single_event,period_ns,8.333
psa7-single_event,power_mw,56.8996
psa7-single_event,setup_slack_ns,0.515607
psa7-single_event,synth_cells,42131
psa7-single_event,timed_endpoints,34142
psa7-single_event,wire_length_um,3.34346e+06
