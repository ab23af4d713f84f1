name,figure,value
fdeq,bench_frame_cycles,64
fdeq,bench_out_latency_cycles,10
fdeq,bench_tap_latency_cycles,66
fdeq,cell_area_um2,4353.3
fdeq,core_area_um2,152011
fdeq,die_area_um2,152768
fdeq,excepted_endpoints,328
fdeq,exceptions,15
fdeq,hold_slack_ns,0.005589
fdeq,max_delays_ns,10.95
fdeq,period_ns,0.95
fdeq,power_mw,160.348
fdeq,setup_slack_ns,0.005613
fdeq,synth_cells,15741
fdeq,timed_endpoints,17743
fdeq,wire_length_um,537631
fdeq_eco,bench_frame_cycles,64
fdeq_eco,bench_out_latency_cycles,10
fdeq_eco,bench_tap_latency_cycles,66
fdeq_eco,cell_area_um2,4384.22
fdeq_eco,core_area_um2,152011
fdeq_eco,die_area_um2,152768
fdeq_eco,eco_changed_pct,0.830748
fdeq_eco,excepted_endpoints,328
fdeq_eco,exceptions,15
fdeq_eco,hold_slack_ns,0.015114
fdeq_eco,max_delays_ns,10.95
fdeq_eco,period_ns,0.95
fdeq_eco,power_mw,160.946
fdeq_eco,setup_slack_ns,0.006004
fdeq_eco,synth_cells,15741
fdeq_eco,timed_endpoints,17743
fdeq_eco,wire_length_um,538490
fdeq_part,bench_frame_cycles,64
fdeq_part,bench_out_latency_cycles,10
fdeq_part,bench_tap_latency_cycles,66
fdeq_part,cell_area_um2,4021.82
fdeq_part,core_area_um2,9218.29
fdeq_part,die_area_um2,9637.73
fdeq_part,excepted_endpoints,0
fdeq_part,exceptions,4
fdeq_part,hold_slack_ns,0.012702
fdeq_part,period_ns,0.95
fdeq_part,power_mw,19.001
fdeq_part,setup_slack_ns,0.00263
fdeq_part,synth_cells,27643
fdeq_part,timed_endpoints,11618
fdeq_part,wire_length_um,169245
fdeq_part_eco,bench_frame_cycles,64
fdeq_part_eco,bench_out_latency_cycles,10
fdeq_part_eco,bench_tap_latency_cycles,66
fdeq_part_eco,cell_area_um2,4044.05
fdeq_part_eco,core_area_um2,9218.29
fdeq_part_eco,die_area_um2,9637.73
fdeq_part_eco,eco_changed_pct,2.15147
fdeq_part_eco,excepted_endpoints,0
fdeq_part_eco,exceptions,4
fdeq_part_eco,hold_slack_ns,0.014693
fdeq_part_eco,period_ns,0.95
fdeq_part_eco,power_mw,19.0581
fdeq_part_eco,setup_slack_ns,0.006622
fdeq_part_eco,synth_cells,27643
fdeq_part_eco,timed_endpoints,11618
fdeq_part_eco,wire_length_um,169633
