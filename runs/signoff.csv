name,figure,value
multihull_dpc,bench_pixels_per_cycle,2
multihull_dpc,cell_area_um2,8394.38
multihull_dpc,core_area_um2,41990.4
multihull_dpc,die_area_um2,43828.6
multihull_dpc,excepted_endpoints,1196
multihull_dpc,exceptions,25
multihull_dpc,hold_slack_ns,0.005445
multihull_dpc,max_delays_ns,1.5
multihull_dpc,period_ns,1
multihull_dpc,power_mw,118.104
multihull_dpc,setup_slack_ns,0.025321
multihull_dpc,synth_cells,48970
multihull_dpc,timed_endpoints,41316
multihull_dpc,wire_length_um,584763
multihull_dpc-stray,bench_pixels_per_cycle,2
multihull_dpc-stray,cell_area_um2,8235.03
multihull_dpc-stray,core_area_um2,41990.4
multihull_dpc-stray,die_area_um2,43828.6
multihull_dpc-stray,excepted_endpoints,1196
multihull_dpc-stray,exceptions,25
multihull_dpc-stray,hold_slack_ns,0.002876
multihull_dpc-stray,max_delays_ns,1.5
multihull_dpc-stray,period_ns,1
multihull_dpc-stray,power_mw,117.776
multihull_dpc-stray,setup_slack_ns,-0.145785
multihull_dpc-stray,synth_cells,48114
multihull_dpc-stray,timed_endpoints,41312
multihull_dpc-stray,wire_length_um,583356
