name,figure,value
wrp,bench_band_cycles,35182
wrp,cell_area_um2,13939.7
wrp,core_area_um2,39508.8
wrp,die_area_um2,41292.4
wrp,excepted_endpoints,1784
wrp,exceptions,16
wrp,hold_slack_ns,-0.271478
wrp,max_delays_ns,0.8417
wrp,multicycles,-1
wrp,period_ns,0.8417
wrp,power_mw,166.14
wrp,setup_slack_ns,-0.073631
wrp,synth_cells,78032
wrp,timed_endpoints,62891
wrp,wire_length_um,692899
