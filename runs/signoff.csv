name,figure,value
canceller_lane,bench_code_throughput_pct,100
canceller_lane,bench_ripple_latency_cycles,16.48
canceller_lane,bench_swap_pause_cycles,6
canceller_lane,cell_area_um2,2766.98
canceller_lane,core_area_um2,4964.2
canceller_lane,die_area_um2,5106.03
canceller_lane,excepted_endpoints,176
canceller_lane,exceptions,10
canceller_lane,hold_slack_ns,0.000361
canceller_lane,max_delays_ns,1.9
canceller_lane,multicycles,-1
canceller_lane,period_ns,1
canceller_lane,power_mw,7.96074
canceller_lane,setup_slack_ns,0.003453
canceller_lane,synth_cells,18937
canceller_lane,timed_endpoints,7596
canceller_lane,wire_length_um,98174.8
