name,figure,value
sanya_rs,bench_cycles,1587
sanya_rs,bench_steady_end_ns,1692.6
sanya_rs,bench_steady_start_ns,73.9
sanya_rs,bench_uops_per_cycle,6
sanya_rs,cell_area_um2,7778.42
sanya_rs,core_area_um2,124540
sanya_rs,die_area_um2,125551
sanya_rs,excepted_endpoints,92
sanya_rs,exceptions,15
sanya_rs,hold_slack_ns,0.00367
sanya_rs,max_delays_ns,1.111
sanya_rs,period_ns,1.111
sanya_rs,power_mw,135.156
sanya_rs,setup_slack_ns,-0.234262
sanya_rs,synth_cells,40807
sanya_rs,timed_endpoints,24027
sanya_rs,wire_length_um,1.64037e+06
sanya_tile,bench_cycles,1587
sanya_tile,bench_steady_end_ns,1692.6
sanya_tile,bench_steady_start_ns,73.9
sanya_tile,bench_uops_per_cycle,6
sanya_tile,cell_area_um2,3688.13
sanya_tile,core_area_um2,7175.23
sanya_tile,die_area_um2,7387.16
sanya_tile,excepted_endpoints,36
sanya_tile,exceptions,10
sanya_tile,hold_slack_ns,0.008095
sanya_tile,max_delays_ns,1.111
sanya_tile,period_ns,1.111
sanya_tile,power_mw,10.6651
sanya_tile,setup_slack_ns,0.015137
sanya_tile,synth_cells,24041
sanya_tile,timed_endpoints,9262
sanya_tile,wire_length_um,209940
