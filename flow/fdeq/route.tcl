source flow/lib/openroad.tcl
source flow/fdeq/post_route.tcl

load_stage 4_cts {slow fast}
read_block_liberty {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_func
set test_ports [get_ports {scan_en test_mode}]
set_routing
set_wire_rc -clock -layer M5
set summary $reports/5_route_summary.txt

# repair
# Repair on the global route's parasitics stopped in its incremental route
# with a heap underflow (GRT-0183), and an incremental route around the
# legalization crashed. The top is therefore repaired on placement
# parasitics at M3's resistance, which the trial global routes gave its long
# wires, legalized, and then routed globally once. The margins are the
# partition's, whose extracted parasitics cost up to 10 ps of hold at the
# fast corner and 6% of slew on long nets.
set_wire_rc -signal -layer M3
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 20 -max_buffer_percent 50

# With the test inputs free, the core reset and the scan enable form setup
# paths that no mode has and that reach almost every register, so hold repair
# would refuse them all. The shift paths are therefore repaired for hold with
# setup violations allowed, after the functional mode is repaired.
unset_case_analysis $test_ports
repair_timing -hold -hold_margin 20 -allow_setup_violations -max_buffer_percent 50
set_case_analysis 0 $test_ports
detailed_placement

# global route
# The spines and the reset cross the die in one cycle, so the worst fifth
# of the nets go first and take the layers of least resistance.
global_route_over_partitions -congestion_iterations 50 -resistance_aware -critical_nets_percentage 20 \
  -congestion_report_file $reports/5_route_congestion.rpt -verbose
check_legal_placement 5_route
estimate_parasitics -global_routing
report_corner_timing $reports/5_route_repaired_corners.txt

# decap and fill
# Both go in ahead of detailed routing, as the decaps' M1 shapes would
# otherwise break spacing to wires laid beside them. Every gap takes the
# flavour of its neighbours' implant, and the plain fillers close the
# gaps too narrow for a decap.
set fill {}
foreach vt $vts {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${name}[kit_vt_suffix $vt]
  }
}
filler_placement -prefix FILL_ $fill
global_connect

# detailed route
set violations_file $reports/5_route_drc.rpt
detailed_route -output_drc $violations_file \
  -save_guide_updates -droute_end_iter 30 -verbose 1
# A few markers left after the last iteration are kept and reported, so
# that the database reaches sign-off, which judges them.
set violations [congestion_markers $violations_file]
if {$violations} {
  utl::warn FLW 50 "$violations routing violations remain, see $violations_file"
}
check_antennas -report_file $reports/5_route_antennas.rpt
check_legal_placement 5_route
global_connect
check_supplies
save_stage 5_route

# timing with extracted parasitics, read for each corner
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
check_constraints 5_route
report_stage 5_route
report_corner_timing $reports/5_route_corners.txt
report_clock_arrivals $reports/5_route_clock.txt
report_cells $reports/5_route_cells.txt
write_summary $summary
add_to_summary $summary "routing violations" $violations ""
save_layout_image $reports/5_route.png
