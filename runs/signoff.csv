name,figure,value
wrp,bench_band_cycles,35137
wrp,cell_area_um2,13029.8
wrp,core_area_um2,39508.8
wrp,die_area_um2,41292.4
wrp,excepted_endpoints,2468
wrp,exceptions,17
wrp,hold_slack_ns,0.001969
wrp,max_delays_ns,0.8417
wrp,multicycles,-1
wrp,period_ns,0.8417
wrp,power_mw,158.453
wrp,setup_slack_ns,0.002135
wrp,synth_cells,78524
wrp,timed_endpoints,63252
wrp,wire_length_um,699836
wrp-parity,bench_band_cycles,35174
wrp-parity,cell_area_um2,13053.2
wrp-parity,core_area_um2,39508.8
wrp-parity,die_area_um2,41292.4
wrp-parity,excepted_endpoints,2464
wrp-parity,exceptions,17
wrp-parity,hold_slack_ns,0.002077
wrp-parity,max_delays_ns,0.8417
wrp-parity,multicycles,-1
wrp-parity,period_ns,0.8417
wrp-parity,power_mw,158.37
wrp-parity,setup_slack_ns,0.000775
wrp-parity,synth_cells,78481
wrp-parity,timed_endpoints,63153
wrp-parity,wire_length_um,697782
