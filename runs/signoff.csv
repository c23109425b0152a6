name,figure,value
npe_tile,bench_cycles,2496
npe_tile,bench_dropped_vectors,0
npe_tile,bench_updates_per_cycle,0.25
npe_tile,bench_window_end_ns,2215.5
npe_tile,bench_window_start_ns,167.5
npe_tile,cell_area_um2,6409.69
npe_tile,core_area_um2,11133.6
npe_tile,die_area_um2,11594.1
npe_tile,excepted_endpoints,0
npe_tile,exceptions,2
npe_tile,hold_slack_ns,0.010245
npe_tile,period_ns,1
npe_tile,power_mw,16.4196
npe_tile,setup_slack_ns,0.036173
npe_tile,synth_cells,34885
npe_tile,timed_endpoints,28200
npe_tile,wire_length_um,163337
npe_top,bench_cycles,2600
npe_top,bench_dropped_vectors,0
npe_top,bench_updates_per_cycle,2
npe_top,bench_window_end_ns,4840.5
npe_top,bench_window_start_ns,2792.5
npe_top,cell_area_um2,1949.42
npe_top,core_area_um2,178478
npe_top,die_area_um2,182250
npe_top,excepted_endpoints,682
npe_top,exceptions,18
npe_top,hold_slack_ns,0.012707
npe_top,max_delays_ns,11
npe_top,period_ns,1
npe_top,power_mw,203.775
npe_top,setup_slack_ns,0.040166
npe_top,synth_cells,7043
npe_top,timed_endpoints,16140
npe_top,wire_length_um,351022
npe_top_eco1,bench_cycles,2600
npe_top_eco1,bench_dropped_vectors,0
npe_top_eco1,bench_updates_per_cycle,2
npe_top_eco1,bench_window_end_ns,4840.5
npe_top_eco1,bench_window_start_ns,2792.5
npe_top_eco1,cell_area_um2,1909.08
npe_top_eco1,core_area_um2,178478
npe_top_eco1,die_area_um2,182250
npe_top_eco1,excepted_endpoints,692
npe_top_eco1,exceptions,18
npe_top_eco1,hold_slack_ns,0.015084
npe_top_eco1,max_delays_ns,11
npe_top_eco1,period_ns,1
npe_top_eco1,power_mw,201.739
npe_top_eco1,setup_slack_ns,0.06201
npe_top_eco1,synth_cells,7026
npe_top_eco1,timed_endpoints,16144
npe_top_eco1,wire_length_um,349329
