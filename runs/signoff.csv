name,figure,value
ldm,bench_idle_end_ns,86419
ldm,bench_idle_start_ns,66418
ldm,bench_layer_cycles,5875
ldm,bench_load_end_ns,65889
ldm,bench_load_start_ns,575
ldm,bench_points_per_cycle,2
ldm,bench_symbol_cycles,23516
ldm,cell_area_um2,18420.1
ldm,core_area_um2,98883
ldm,die_area_um2,101642
ldm,excepted_endpoints,394
ldm,exceptions,28
ldm,hold_slack_ns,0.008656
ldm,layer_cycles_over_bound,-125
ldm,max_delays_ns,15.889
ldm,period_ns,0.889
ldm,power_mw,96.9479
ldm,setup_slack_ns,0.002036
ldm,synth_cells,110513
ldm,timed_endpoints,79874
ldm,wire_length_um,771921
