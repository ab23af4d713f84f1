source flow/lib/openroad.tcl

# setup is repaired at the slow corner and hold at the fast one
load_stage 3_place {slow fast}
read_constraints $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing

# clock tree
# The kit estimates clock wires at 51 ohm/um, but the tree runs on M5
# with 19 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# The tree builder's dummy loads are looked up in the fast corner's
# library, where they have no layout, so they are left out.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# The port budgets count from the mean clock arrival at the registers,
# which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# timing repair
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_legal_placement 4_cts
global_connect
check_supplies
check_macros
estimate_parasitics -placement

# reports
set summary $reports/4_cts_summary.txt
check_constraints 4_cts
report_stage 4_cts
report_clock_skew > $reports/4_cts_skew.txt
report_clock_latency >> $reports/4_cts_skew.txt
report_cells $reports/4_cts_cells.txt
write_summary $summary
save_layout_image $reports/4_cts.png
save_stage 4_cts
