name,figure,value
bharani,bench_loop_latency_cycles,13
bharani,bench_stream_symbols_per_cycle,1
bharani,cell_area_um2,1.67773e+06
bharani,core_area_um2,4.20296e+06
bharani,die_area_um2,4.29899e+06
bharani,excepted_endpoints,72326
bharani,exceptions,37
bharani,hold_slack_ns,0.078883
bharani,max_delays_ns,77.5238
bharani,period_ns,9.5238
bharani,power_mw,104.761
bharani,setup_slack_ns,0.252007
bharani,synth_cells,144837
bharani,timed_endpoints,53024
bharani,wire_length_um,5.2343e+06
