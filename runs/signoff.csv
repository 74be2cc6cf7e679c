name,figure,value
agr,bench_arrivals_per_cycle,2.94
agr,bench_release_latency_cycles,7
agr,cell_area_um2,8749.85
agr,core_area_um2,35290.6
agr,die_area_um2,37035.5
agr,excepted_endpoints,388
agr,exceptions,24
agr,hold_slack_ns,0.001788
agr,max_delays_ns,1.25
agr,period_ns,1.25
agr,power_mw,76.1769
agr,setup_slack_ns,0.013178
agr,synth_cells,53214
agr,timed_endpoints,47602
agr,wire_length_um,476553
