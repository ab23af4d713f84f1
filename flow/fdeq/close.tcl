source flow/lib/openroad.tcl
source flow/lib/eco.tcl
source flow/lib/clock.tcl
source flow/lib/swap.tcl
source flow/fdeq/post_route.tcl

# Closing on the routed database
# The repair round repairs on estimates and then lays out every net again,
# so that its routed timing is not the one it repaired: in top-route-7 its
# timer read +11.0 ps of setup before routing and -11.0 ps after it on a
# spine path of lane 4, whose repeater nets the router had laid on M2 and
# M4, and a register pair of the energy monitor missed hold at SS by 1.4 ps.
# This stage mends such misses on the extracted layout by flavour swaps
# alone, which keep footprint and pins, so that the wires, the fill and the
# parasitics stay as routed.
load_stage 5_1_repair {slow fast}
read_block_liberty {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_func
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_1_repair.spef
}
report_corner_timing $reports/5_2_close_start_corners.txt
report_path_summary $reports/5_2_close_start_paths.txt 30
set places [instance_places]

# Setup first, to 5 ps above zero, the timer of this stage having read the
# same worst slack as sign-off on top-route-7; then hold to 5 ps, with the
# setup kept; then setup once more, in case a hold swap took some.
set setup_swaps [swap_flavours {} 5 5 500 $reports/5_2_close_setup_swaps.txt]
set hold_swaps [swap_flavours_for_hold 5 5 100 $reports/5_2_close_hold_swaps.txt]
set late_swaps [swap_flavours {} 5 5 500 $reports/5_2_close_setup_swaps_2.txt]
set changes [instance_changes $places]
check_legal_placement 5_2_close
save_stage 5_2_close

# After the swaps the timer's own worst slack is not to be trusted (see
# worst_path_slack), so the summary adds the worst paths' slacks.
set summary $reports/5_2_close_summary.txt
check_constraints 5_2_close
report_stage 5_2_close
report_path_summary $reports/5_2_close_paths.txt 30
write_summary $summary
add_to_summary $summary "worst setup path slack" [format %.1f [worst_path_slack max]] ps
add_to_summary $summary "worst hold path slack" [format %.1f [worst_path_slack min]] ps
add_to_summary $summary "flavour swaps for setup" [expr {[dict size $setup_swaps] + [dict size $late_swaps]}] ""
add_to_summary $summary "flavour swaps for hold" [dict size $hold_swaps] ""
dict for {kind count} $changes {
  add_to_summary $summary "instances $kind" $count ""
}
