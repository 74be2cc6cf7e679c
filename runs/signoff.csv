name,figure,value
agr,bench_arrivals_per_cycle,2.94
agr,bench_release_latency_cycles,7
agr,cell_area_um2,8812.71
agr,core_area_um2,35290.6
agr,die_area_um2,37035.5
agr,excepted_endpoints,388
agr,exceptions,24
agr,hold_slack_ns,-0.00365
agr,max_delays_ns,1.25
agr,period_ns,1.25
agr,power_mw,76.0195
agr,setup_slack_ns,0.092578
agr,synth_cells,53196
agr,timed_endpoints,47602
agr,wire_length_um,470117
