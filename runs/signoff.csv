name,figure,value
agr,bench_arrivals_per_cycle,2.94
agr,bench_release_latency_cycles,7
agr,cell_area_um2,8749.85
agr,core_area_um2,35290.6
agr,die_area_um2,37035.5
agr,excepted_endpoints,388
agr,exceptions,24
agr,hold_slack_ns,0.008062
agr,max_delays_ns,1.25
agr,period_ns,1.25
agr,power_mw,76.1765
agr,setup_slack_ns,0.013178
agr,synth_cells,53214
agr,timed_endpoints,47602
agr,wire_length_um,476553
agr_eco,bench_arrivals_per_cycle,2.94
agr_eco,bench_release_latency_cycles,7
agr_eco,cell_area_um2,9159.37
agr_eco,core_area_um2,35290.6
agr_eco,die_area_um2,37035.5
agr_eco,excepted_endpoints,1516
agr_eco,exceptions,26
agr_eco,hold_slack_ns,0.008016
agr_eco,max_delays_ns,1.25
agr_eco,multicycles,3
agr_eco,period_ns,1.25
agr_eco,power_mw,76.3432
agr_eco,setup_slack_ns,0.010401
agr_eco,synth_cells,53998
agr_eco,timed_endpoints,47934
agr_eco,wire_length_um,632096
