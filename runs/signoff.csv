name,figure,value
engine,bench_edges_per_cycle,6.883
engine,bench_idle_end_ns,20737.3
engine,bench_idle_start_ns,677.3
engine,bench_scatter_end_ns,4797.49
engine,bench_scatter_start_ns,697.3
engine,bench_two_scatter_end_ns,4308.28
engine,bench_two_scatter_start_ns,697.3
engine,cell_area_um2,9602.07
engine,core_area_um2,76698.3
engine,die_area_um2,77911.8
engine,excepted_endpoints,32792
engine,exceptions,19
engine,hold_slack_ns,0.005552
engine,max_delays_ns,11.176
engine,period_ns,1.176
engine,power_mw,131.323
engine,setup_slack_ns,0.129686
engine,synth_cells,40534
engine,timed_endpoints,92080
engine,wire_length_um,930642
tile,bench_edges_per_cycle,6.883
tile,bench_idle_end_ns,20737.3
tile,bench_idle_start_ns,677.3
tile,bench_scatter_end_ns,4797.49
tile,bench_scatter_start_ns,697.3
tile,bench_two_scatter_end_ns,4308.28
tile,bench_two_scatter_start_ns,697.3
tile,cell_area_um2,2610.16
tile,core_area_um2,3947.45
tile,die_area_um2,4223.53
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.013203
tile,period_ns,1.176
tile,power_mw,3.1571
tile,setup_slack_ns,0.043079
tile,synth_cells,15798
tile,timed_endpoints,15077
tile,wire_length_um,78391.5
