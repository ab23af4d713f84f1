source flow/lib/openroad.tcl
source flow/lib/eco.tcl
source flow/lib/clock.tcl
source flow/lib/swap.tcl

# closing on the routed database
# The route stage repairs on global-route estimates. With the tap bank's
# copy of word 0 in the frozen core, its timer read -13.5 ps after that
# repair and the extraction -3.5 ps, on gradient and filter paths. This
# stage mends such misses on the extracted layout by flavour swaps alone,
# which keep footprint and pins, so that the wires, the fill and the
# parasitics stay as routed.
load_stage 5_route {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
report_corner_timing $reports/5_2_close_start_corners.txt
report_path_summary $reports/5_2_close_start_paths.txt 30
set places [instance_places]

# setup to 5 ps above zero, then hold to 5 ps with the setup kept, then
# setup once more in case a hold swap took some
set setup_swaps [swap_flavours {} 5 5 500 $reports/5_2_close_setup_swaps.txt]
set hold_swaps [swap_flavours_for_hold 5 5 100 $reports/5_2_close_hold_swaps.txt]
set late_swaps [swap_flavours {} 5 5 500 $reports/5_2_close_setup_swaps_2.txt]
set changes [instance_changes $places]
check_legal_placement 5_2_close
save_stage 5_2_close

# reports, with the worst paths' slacks, since the timer's own worst slack
# is not to be trusted after swaps (see worst_path_slack)
set summary $reports/5_2_close_summary.txt
check_constraints 5_2_close
report_stage 5_2_close
report_corner_timing $reports/5_2_close_corners.txt
report_path_summary $reports/5_2_close_paths.txt 30
write_summary $summary
add_to_summary $summary "worst setup path slack" [format %.1f [worst_path_slack max]] ps
add_to_summary $summary "worst hold path slack" [format %.1f [worst_path_slack min]] ps
add_to_summary $summary "flavour swaps for setup" [expr {[dict size $setup_swaps] + [dict size $late_swaps]}] ""
add_to_summary $summary "flavour swaps for hold" [dict size $hold_swaps] ""
dict for {kind count} $changes {
  add_to_summary $summary "instances $kind" $count ""
}
