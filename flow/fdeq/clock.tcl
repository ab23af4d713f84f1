source flow/lib/openroad.tcl
source flow/lib/clock.tcl

# setup is repaired at the slow corner and hold at the fast one
load_stage 3_place {slow fast}
read_block_liberty {slow fast}
read_constraints $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# clock tree
# The tree builder balances the partitions' clock pins against the
# registers with the insertion delay of their views.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
set root [[$block findBTerm clk] getNet]

# gated branches
set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gates $inst
  }
}
balance_clock_gates $root [lsort -command compare_names $gates] {} BUFx12_ASAP7_75t_L 24.0 8.0 0.6 \
  $reports/4_cts_balance.txt
detailed_placement
estimate_parasitics -placement

# The port budgets count from the mean clock arrival at the registers,
# which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_partition_clocks $reports/4_cts_partition_clocks.txt

# timing repair
repair_timing -setup -setup_margin 10 -skip_last_gasp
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
report_corner_timing $reports/4_cts_corners.txt
report_clock_arrivals $reports/4_cts_clock.txt
report_cells $reports/4_cts_cells.txt
write_summary $summary
save_layout_image $reports/4_cts.png
save_stage 4_cts
