source flow/lib/openroad.tcl
source flow/lib/scan.tcl

load_stage 2_floorplan
read_constraints $sdc_func
set_routing

# global placement
global_placement -timing_driven -routability_driven -density 0.60

# scan chains by location
stitch_scan_chains {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} \
  INVx2[kit_vt_suffix LVT] $reports/3_place_scan_chains.txt
global_connect

# From here the scan controls are free, so that the scan enable is buffered
# and the shift paths are timed and repaired with the rest. Placement ran
# with them held, or its timing repair strings the enable's 2,300 loads
# into one chain of buffers.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_tree [get_nets scan_en] BUFx4f[kit_vt_suffix LVT] 16

# electrical repair
buffer_ports
estimate_parasitics -placement
repair_design

# detailed placement
detailed_placement
optimize_mirroring
check_legal_placement 3_place
global_connect
check_supplies
check_macros
estimate_parasitics -placement

# reports
set summary $reports/3_place_summary.txt
check_constraints 3_place
report_stage 3_place
report_cells $reports/3_place_cells.txt
write_summary $summary
save_layout_image $reports/3_place.png
save_stage 3_place

# congestion and timing from a global route, which the saved database leaves out
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
estimate_parasitics -global_routing
add_to_summary $summary "worst setup slack, routed" [format %.1f [worst_slack -max]] ps
add_to_summary $summary "congested routing cells" [congestion_markers $reports/3_place_congestion.rpt] ""
