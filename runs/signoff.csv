name,figure,value
concentrator,bench_event_cycles,255.86
concentrator,cell_area_um2,1.05173e+06
concentrator,core_area_um2,6.72931e+06
concentrator,die_area_um2,6.84266e+06
concentrator,excepted_endpoints,662
concentrator,exceptions,18
concentrator,hold_slack_ns,0.035127
concentrator,max_delays_ns,68.928
concentrator,period_ns,8.928
concentrator,power_mw,67.2404
concentrator,setup_slack_ns,0.539861
concentrator,synth_cells,75709
concentrator,timed_endpoints,72879
concentrator,wire_length_um,4.39961e+06
concentrator_125,bench_event_cycles,255.86
concentrator_125,cell_area_um2,1.05474e+06
concentrator_125,core_area_um2,6.72931e+06
concentrator_125,die_area_um2,6.84266e+06
concentrator_125,excepted_endpoints,664
concentrator_125,exceptions,18
concentrator_125,hold_slack_ns,0.019231
concentrator_125,max_delays_ns,68
concentrator_125,period_ns,8
concentrator_125,power_mw,68.0133
concentrator_125,setup_slack_ns,0.158161
concentrator_125,synth_cells,76956
concentrator_125,timed_endpoints,72880
concentrator_125,wire_length_um,4.36432e+06
concentrator_eco,bench_event_cycles,255.86
concentrator_eco,cell_area_um2,1.05194e+06
concentrator_eco,cells_touched,37
concentrator_eco,core_area_um2,6.72931e+06
concentrator_eco,die_area_um2,6.84266e+06
concentrator_eco,excepted_endpoints,662
concentrator_eco,exceptions,18
concentrator_eco,hold_slack_ns,0.035129
concentrator_eco,max_delays_ns,68.928
concentrator_eco,period_ns,8.928
concentrator_eco,power_mw,67.2464
concentrator_eco,setup_slack_ns,0.183418
concentrator_eco,synth_cells,75709
concentrator_eco,timed_endpoints,72879
concentrator_eco,wire_length_um,4.4101e+06
concentrator_eco_flag,bench_event_cycles,255.86
concentrator_eco_flag,cell_area_um2,1.03321e+06
concentrator_eco_flag,cells_touched,0
concentrator_eco_flag,core_area_um2,6.72931e+06
concentrator_eco_flag,die_area_um2,6.84266e+06
concentrator_eco_flag,excepted_endpoints,660
concentrator_eco_flag,exceptions,18
concentrator_eco_flag,hold_slack_ns,0.052068
concentrator_eco_flag,max_delays_ns,68.928
concentrator_eco_flag,period_ns,8.928
concentrator_eco_flag,power_mw,66.4217
concentrator_eco_flag,setup_slack_ns,0.202282
concentrator_eco_flag,synth_cells,75818
concentrator_eco_flag,timed_endpoints,72686
concentrator_eco_flag,wire_length_um,4.32812e+06
concentrator_flag,bench_event_cycles,255.86
concentrator_flag,cell_area_um2,1.03309e+06
concentrator_flag,core_area_um2,6.72931e+06
concentrator_flag,die_area_um2,6.84266e+06
concentrator_flag,excepted_endpoints,660
concentrator_flag,exceptions,18
concentrator_flag,hold_slack_ns,0.051987
concentrator_flag,max_delays_ns,68.928
concentrator_flag,period_ns,8.928
concentrator_flag,power_mw,66.4187
concentrator_flag,setup_slack_ns,0.304479
concentrator_flag,synth_cells,75818
concentrator_flag,timed_endpoints,72686
concentrator_flag,wire_length_um,4.32019e+06
