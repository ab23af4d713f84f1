name,figure,value
fdeq,bench_frame_cycles,64
fdeq,bench_out_latency_cycles,10
fdeq,bench_tap_latency_cycles,66
fdeq,cell_area_um2,4359.49
fdeq,core_area_um2,152011
fdeq,die_area_um2,152768
fdeq,excepted_endpoints,328
fdeq,exceptions,15
fdeq,hold_slack_ns,0.010021
fdeq,max_delays_ns,10.95
fdeq,period_ns,0.95
fdeq,power_mw,162.615
fdeq,setup_slack_ns,0.016981
fdeq,synth_cells,15741
fdeq,timed_endpoints,17743
fdeq,wire_length_um,533889
fdeq_eco,bench_frame_cycles,64
fdeq_eco,bench_out_latency_cycles,10
fdeq_eco,bench_tap_latency_cycles,66
fdeq_eco,cell_area_um2,4388.99
fdeq_eco,core_area_um2,152011
fdeq_eco,die_area_um2,152768
fdeq_eco,eco_changed_pct,0.747215
fdeq_eco,excepted_endpoints,328
fdeq_eco,exceptions,15
fdeq_eco,hold_slack_ns,0.011773
fdeq_eco,max_delays_ns,10.95
fdeq_eco,period_ns,0.95
fdeq_eco,power_mw,163.25
fdeq_eco,setup_slack_ns,0.009184
fdeq_eco,synth_cells,15741
fdeq_eco,timed_endpoints,17743
fdeq_eco,wire_length_um,535633
fdeq_part,bench_frame_cycles,64
fdeq_part,bench_out_latency_cycles,10
fdeq_part,bench_tap_latency_cycles,66
fdeq_part,cell_area_um2,4339.36
fdeq_part,core_area_um2,9218.29
fdeq_part,die_area_um2,9637.73
fdeq_part,excepted_endpoints,0
fdeq_part,exceptions,4
fdeq_part,hold_slack_ns,0.010636
fdeq_part,period_ns,0.95
fdeq_part,power_mw,19.2327
fdeq_part,setup_slack_ns,0.005746
fdeq_part,synth_cells,29215
fdeq_part,timed_endpoints,12746
fdeq_part,wire_length_um,185900
fdeq_part_eco,bench_frame_cycles,64
fdeq_part_eco,bench_out_latency_cycles,10
fdeq_part_eco,bench_tap_latency_cycles,66
fdeq_part_eco,cell_area_um2,4362.38
fdeq_part_eco,core_area_um2,9218.29
fdeq_part_eco,die_area_um2,9637.73
fdeq_part_eco,eco_changed_pct,2.12294
fdeq_part_eco,excepted_endpoints,0
fdeq_part_eco,exceptions,4
fdeq_part_eco,hold_slack_ns,0.010001
fdeq_part_eco,period_ns,0.95
fdeq_part_eco,power_mw,19.2928
fdeq_part_eco,setup_slack_ns,0.005031
fdeq_part_eco,synth_cells,29215
fdeq_part_eco,timed_endpoints,12746
fdeq_part_eco,wire_length_um,186321
