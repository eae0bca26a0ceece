name,figure,value
tile,bench_edges_per_cycle,6.816
tile,bench_idle_end_ns,20737.3
tile,bench_idle_start_ns,677.3
tile,bench_scatter_end_ns,4837.48
tile,bench_scatter_start_ns,697.3
tile,bench_two_scatter_end_ns,4308.28
tile,bench_two_scatter_start_ns,697.3
tile,cell_area_um2,2619.11
tile,core_area_um2,3950.83
tile,die_area_um2,4227.03
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.012401
tile,period_ns,1.176
tile,power_mw,3.37851
tile,setup_slack_ns,0.045474
tile,synth_cells,15781
tile,timed_endpoints,12174
tile,wire_length_um,81977.2
