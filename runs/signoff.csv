name,figure,value
engine,bench_edges_per_cycle,6.883
engine,bench_idle_end_ns,20737.3
engine,bench_idle_start_ns,677.3
engine,bench_scatter_end_ns,4797.49
engine,bench_scatter_start_ns,697.3
engine,bench_two_scatter_end_ns,4308.28
engine,bench_two_scatter_start_ns,697.3
engine,cell_area_um2,9572.86
engine,core_area_um2,76698.3
engine,die_area_um2,77911.8
engine,excepted_endpoints,32956
engine,exceptions,19
engine,hold_slack_ns,0.006038
engine,max_delays_ns,11.176
engine,period_ns,1.176
engine,power_mw,130.333
engine,setup_slack_ns,0.090936
engine,synth_cells,40684
engine,timed_endpoints,92330
engine,wire_length_um,948094
tile,bench_edges_per_cycle,6.883
tile,bench_idle_end_ns,20737.3
tile,bench_idle_start_ns,677.3
tile,bench_scatter_end_ns,4797.49
tile,bench_scatter_start_ns,697.3
tile,bench_two_scatter_end_ns,4308.28
tile,bench_two_scatter_start_ns,697.3
tile,cell_area_um2,2643.21
tile,core_area_um2,3937.3
tile,die_area_um2,4213.04
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.008361
tile,period_ns,1.176
tile,power_mw,3.10419
tile,setup_slack_ns,0.044488
tile,synth_cells,15745
tile,timed_endpoints,15077
tile,wire_length_um,78524.8
