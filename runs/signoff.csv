name,figure,value
pxi_channel,cell_area_um2,186079
pxi_channel,core_area_um2,706237
pxi_channel,die_area_um2,721224
pxi_channel,excepted_endpoints,0
pxi_channel,exceptions,4
pxi_channel,hold_slack_ns,0.040311
pxi_channel,period_ns,10
pxi_channel,power_mw,8.20561
pxi_channel,setup_slack_ns,0.21483
pxi_channel,synth_cells,12172
pxi_channel,timed_endpoints,5476
pxi_channel,wire_length_um,506056
pxi_top,bench_line_cycles,4121
pxi_top,cell_area_um2,343101
pxi_top,core_area_um2,6.02798e+06
pxi_top,die_area_um2,6.36201e+06
pxi_top,excepted_endpoints,6
pxi_top,exceptions,6
pxi_top,hold_slack_ns,0.047259
pxi_top,max_delays_ns,10
pxi_top,period_ns,10
pxi_top,power_mw,55.8904
pxi_top,setup_slack_ns,0.234841
pxi_top,synth_cells,9035
pxi_top,timed_endpoints,19200
pxi_top,wire_length_um,1.98616e+06
pxi_top_eco,bench_line_cycles,4121
pxi_top_eco,cell_area_um2,343468
pxi_top_eco,core_area_um2,6.02798e+06
pxi_top_eco,die_area_um2,6.36201e+06
pxi_top_eco,excepted_endpoints,6
pxi_top_eco,exceptions,6
pxi_top_eco,hold_slack_ns,0.048149
pxi_top_eco,max_delays_ns,10
pxi_top_eco,period_ns,10
pxi_top_eco,power_mw,55.8975
pxi_top_eco,setup_slack_ns,0.226135
pxi_top_eco,synth_cells,9171
pxi_top_eco,timed_endpoints,19200
pxi_top_eco,wire_length_um,1.9898e+06
