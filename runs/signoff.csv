name,figure,value
engine,bench_edges_per_cycle,6.883
engine,bench_idle_end_ns,20737.3
engine,bench_idle_start_ns,677.3
engine,bench_scatter_end_ns,4797.49
engine,bench_scatter_start_ns,697.3
engine,bench_two_scatter_end_ns,4308.28
engine,bench_two_scatter_start_ns,697.3
engine,cell_area_um2,9344.93
engine,core_area_um2,76698.3
engine,die_area_um2,77911.8
engine,excepted_endpoints,932
engine,exceptions,20
engine,hold_slack_ns,0.006441
engine,max_delays_ns,11.176
engine,period_ns,1.176
engine,power_mw,130.968
engine,setup_slack_ns,0.063598
engine,synth_cells,40222
engine,timed_endpoints,75990
engine,wire_length_um,945661
tile,bench_edges_per_cycle,6.883
tile,bench_idle_end_ns,20737.3
tile,bench_idle_start_ns,677.3
tile,bench_scatter_end_ns,4797.49
tile,bench_scatter_start_ns,697.3
tile,bench_two_scatter_end_ns,4308.28
tile,bench_two_scatter_start_ns,697.3
tile,cell_area_um2,2608.54
tile,core_area_um2,3940.68
tile,die_area_um2,4216.54
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.012036
tile,period_ns,1.176
tile,power_mw,3.20605
tile,setup_slack_ns,0.0437
tile,synth_cells,15766
tile,timed_endpoints,12206
tile,wire_length_um,77447.9
