source flow/lib/openroad.tcl
source flow/fdeq/post_route.tcl
source flow/lib/scan.tcl

load_stage 2_floorplan
read_block_liberty
read_constraints $sdc_func
set_routing
set block [ord::get_db_block]

# global placement
# the placer and the legalizer both mishandle regions on a polygonal core:
# the placer counts the notch in every region and diverges, and the
# legalizer never finishes. The strips are therefore taken off, the design
# is placed freely, each strip's cells are drawn into its box, legalized and
# held while the rest is placed again from scratch, and legalization runs
# without regions. Routability mode is left off, because over the
# partitions only M7 is free and its inflation never settled.
set strips {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  dict set strips [$group getName] [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$group getInsts]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

global_placement -density 0.60

dict for {name strip} $strips {
  lassign $strip box members
  lassign $box x0 y0 x1 y1
  foreach inst $members {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
    set y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
    $inst setLocation $x $y
  }
}
detailed_placement
dict for {name strip} $strips {
  foreach inst [lindex $strip 1] {
    $inst setPlacementStatus FIRM
  }
}

global_placement -timing_driven -density 0.60

dict for {name strip} $strips {
  foreach inst [lindex $strip 1] {
    $inst setPlacementStatus PLACED
  }
}

# scan chains by location, two on clk and one on pclk
set on_pclk {}
foreach iterm [loads_of [[$block findBTerm pclk] getNet]] {
  dict set on_pclk [$iterm getInst] 1
}
set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    if {[dict exists $on_pclk $inst]} {
      lappend pclk_flops $inst
    } else {
      lappend clk_flops $inst
    }
  }
}
set inverter INVx2[kit_vt_suffix [lindex $vts 0]]
stitch_scan_chains {scan_in[16] scan_in[17]} {scan_out[16] scan_out[17]} $inverter \
  $reports/3_place_scan_chains_clk.txt $clk_flops order_scan_loops
stitch_scan_chains {scan_in[18]} {scan_out[18]} $inverter \
  $reports/3_place_scan_chains_pclk.txt $pclk_flops order_scan_loops
global_connect

# the scan controls are freed while their nets are buffered, because repair
# skips a net under case analysis, and held again for timing repair, which
# would otherwise work on shift paths at the functional period.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_tree [get_nets scan_en] BUFx4f[kit_vt_suffix [lindex $vts 0]] 16

# The core reset reaches about 3,700 registers across the die in one cycle.
# Synthesis strings its buffers by netlist order, so they are removed and
# each net with hundreds of loads gets a tree by location.
# Clock nets, gated ones too, are left to the tree builder.
remove_buffers
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL" || $name in {clk pclk scan_en} || [llength [$net getITerms]] <= 200} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  buffer_tree [sta::find_net $name] BUFx4f[kit_vt_suffix [lindex $vts 0]] 16
}

# electrical repair
buffer_ports
repair_design
set_case_analysis 0 $test_ports
estimate_parasitics -placement

# detailed placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# setup repair
repair_timing -setup -skip_last_gasp
detailed_placement
check_legal_placement 3_place
report_strips $strips $reports/3_place_strips.txt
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

# congestion and timing from a global route, which the saved database leaves
# out; ten rounds against overflow show where it stands
global_route_over_partitions -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $reports/3_place_congestion.rpt
estimate_parasitics -global_routing
add_to_summary $summary "worst setup slack, routed" [format %.1f [worst_slack -max]] ps
add_to_summary $summary "congested routing cells" [congestion_markers $reports/3_place_congestion.rpt] ""
