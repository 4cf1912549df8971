name,figure,value
pxi_channel,cell_area_um2,186067
pxi_channel,core_area_um2,706237
pxi_channel,die_area_um2,721224
pxi_channel,excepted_endpoints,0
pxi_channel,exceptions,4
pxi_channel,hold_slack_ns,0.058074
pxi_channel,period_ns,10
pxi_channel,power_mw,8.26202
pxi_channel,setup_slack_ns,0.236064
pxi_channel,synth_cells,12172
pxi_channel,timed_endpoints,5476
pxi_channel,wire_length_um,506888
pxi_top,bench_line_cycles,4121
pxi_top,cell_area_um2,343760
pxi_top,core_area_um2,6.02798e+06
pxi_top,die_area_um2,6.36201e+06
pxi_top,excepted_endpoints,6
pxi_top,exceptions,6
pxi_top,hold_slack_ns,0.031303
pxi_top,max_delays_ns,10
pxi_top,period_ns,10
pxi_top,power_mw,56.1557
pxi_top,setup_slack_ns,0.171275
pxi_top,synth_cells,9035
pxi_top,timed_endpoints,19200
pxi_top,wire_length_um,1.98106e+06
