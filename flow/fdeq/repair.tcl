source flow/lib/openroad.tcl
source flow/lib/eco.tcl
source flow/fdeq/post_route.tcl

# The route stage repairs on placement estimates, which miss the detours
# of the routed spines and the hold that the routed clock gives the
# input registers. This round repairs on the extracted layout and routes
# the changed nets again, as an ECO on the routed database does.
load_stage 5_route {slow fast}
read_block_liberty {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_func
set test_ports [get_ports {scan_en test_mode}]
set_routing
set_wire_rc -clock -layer M5

# the routed layout's parasitics
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/5_1_repair_start.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_1_repair_start.spef
}
report_corner_timing $reports/5_1_repair_start_corners.txt
report_path_summary $reports/5_1_repair_start_paths.txt 30
set places [instance_places]
set pins [net_pins]

# hold buffers on failing setup paths
set trimmed [hold_buffers_to_trim 20 15 $reports/5_1_repair_trimmed.txt]
if {[llength $trimmed]} {
  remove_buffers {*}$trimmed
}

# repair round
destroy_signal_wires
set dead [remove_dead_buffers]
remove_fillers
global_route_over_partitions -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_1_repair_start.spef
}
estimate_nets [touched_nets $pins]
# The slew margin covers the new routes: in top-route-4 the nets routed
# again after this repair grew up to 38% over their extracted length
# (test_mode's net from 180 to 261 um), and two repeater inputs ended at
# 354 and 326 ps (limit 320). The hold margin of the functional mode covers
# the input ports: with both corners loaded, the constraints' reference
# register for the port budgets is another than with the fast corner alone,
# and on top-route-4's final database its early arrival at the fast corner
# was 342.5 ps against 330.6 ps, so that this session read the ports' hold
# 12 ps better than sign-off does (scan_in[6]: +9.8 against -2.1 ps).
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 17
unset_case_analysis $test_ports
repair_timing -hold -hold_margin 5 -allow_setup_violations
set_case_analysis 0 $test_ports

# legalization of new and resized cells
set locked [lock_unchanged $places]
detailed_placement
unlock $locked
check_legal_placement 5_1_repair
set changes [instance_changes $places]

# routing
# Every net lost its wires above, so the incremental route lays out the
# whole top again. It takes the route stage's order and layers: the worst
# fifth of the nets first, on the layers of least resistance. Without them
# the round of top-route-5 routed a repeater net that it had added to the
# south spine's err_frame chain 128 of its 150 um on M2, the most resistive
# layer, and setup at SS fell from -8.4 ps before the round to -49.8 ps
# after it.
set touched [llength [touched_nets $pins]]
global_route_over_partitions -end_incremental -resistance_aware -critical_nets_percentage 20 \
  -congestion_report_file $reports/5_1_repair_congestion.rpt
place_fill $vts
global_connect
set violations_file $reports/5_1_repair_drc.rpt
detailed_route -output_drc $violations_file \
  -save_guide_updates -droute_end_iter 30 -verbose 1
set rerouted [route_marker_nets $violations_file]
set violations [congestion_markers $violations_file]
if {$violations} {
  utl::warn FLW 50 "$violations routing violations remain, see $violations_file"
}
check_antennas -report_file $reports/5_1_repair_antennas.rpt
check_legal_placement 5_1_repair
global_connect
check_supplies
check_macros
check_rows_filled
save_stage 5_1_repair

# timing with extracted parasitics
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/5_1_repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_1_repair.spef
}
set summary $reports/5_1_repair_summary.txt
check_constraints 5_1_repair
report_stage 5_1_repair
report_corner_timing $reports/5_1_repair_corners.txt
report_clock_arrivals $reports/5_1_repair_clock.txt
report_cells $reports/5_1_repair_cells.txt
write_summary $summary
dict for {kind count} $changes {
  add_to_summary $summary "instances $kind" $count ""
}
add_to_summary $summary "buffers driving nothing removed" $dead ""
add_to_summary $summary "hold buffers removed" [llength $trimmed] ""
add_to_summary $summary "nets routed again for markers" [llength $rerouted] ""
add_to_summary $summary "nets changed" $touched ""
add_to_summary $summary "routing violations" $violations ""
save_layout_image $reports/5_1_repair.png
