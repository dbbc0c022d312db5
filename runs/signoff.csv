name,figure,value
fxs_group,bench_blocks_per_instance_cycle,1
fxs_group,bench_cycles,79298
fxs_group,bench_window_end_ns,10795.2
fxs_group,bench_window_start_ns,8235.79
fxs_group,cell_area_um2,23629.8
fxs_group,core_area_um2,33469.1
fxs_group,die_area_um2,34264.2
fxs_group,excepted_endpoints,0
fxs_group,exceptions,2
fxs_group,hold_slack_ns,0.010921
fxs_group,period_ns,0.64
fxs_group,power_mw,140.838
fxs_group,setup_slack_ns,0.022296
fxs_group,synth_cells,109786
fxs_group,timed_endpoints,149390
fxs_group,wire_length_um,1.05038e+06
fxs_top,bench_blocks_per_instance_cycle,1
fxs_top,bench_cycles,79298
fxs_top,bench_window_end_ns,10795.2
fxs_top,bench_window_start_ns,8235.79
fxs_top,cell_area_um2,4533.07
fxs_top,core_area_um2,23803.5
fxs_top,die_area_um2,170305
fxs_top,excepted_endpoints,366
fxs_top,exceptions,9
fxs_top,hold_slack_ns,0.006051
fxs_top,max_delays_ns,0.64
fxs_top,period_ns,0.64
fxs_top,power_mw,600.3
fxs_top,setup_slack_ns,0.00965
fxs_top,synth_cells,19530
fxs_top,timed_endpoints,32004
fxs_top,wire_length_um,600164
