source flow/lib/openroad.tcl
source flow/lib/eco.tcl
source flow/fdeq/post_route.tcl
source flow/lib/clock.tcl

# M7 is closed inside each partition's west and east edges up to the first
# global-route cell boundary. The top's signals end at M7, which runs north
# and south, so an M7 track over a partition can be reached only at the
# partition's north or south edge. A global-route cell at a west or east
# edge that held M7 tracks over the partition and open M2 to M6 outside it
# gave guides that changed layers on those tracks: 11 of top-route-6's 12
# markers stood there, at the west edges of u_part_0 and u_part_2.
proc close_m7_inside_partition_edges {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set grid [$block getGCellGrid]
  set xs [lsort -integer [$grid getGridX]]
  set pitch 80
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set west ""
    foreach x $xs { if {$x > [$box xMin] + $pitch} { set west $x; break } }
    set east ""
    foreach x [lreverse $xs] { if {$x < [$box xMax] - $pitch} { set east $x; break } }
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] $west [$box yMax]
    odb::dbObstruction_create $block $layer $east [$box yMin] [$box xMax] [$box yMax]
    puts "M7 closed in [$inst getName]: [expr {[$box xMin]/1000.0}] to [expr {$west/1000.0}] and [expr {$east/1000.0}] to [expr {[$box xMax]/1000.0}] um"
    incr added 2
  }
  return $added
}

# A register that hangs on a clock net far from the net's driver takes
# the slew of the whole wire ahead of it. In_data_q[103]_reg, 84 um west of
# its driver on a 141 um net that also feeds two leaf buffers, reached
# 56.5 ps at the typical corner in top-route-6 and 67.1 ps (limit 60) after
# a full global route of the same placement laid the same net again, on the
# same layers (M6 for 134 um in both). Registers stay on such nets, since on
# a buffer of their own they came out late against the port budget (see the
# clock stage). The nets' drivers become the kit's strongest buffer, which
# took the pin from 77.7 to 67.3 ps at SS on the trial's parasitics, and the
# nets keep twice the spacing on M4 to M7 from their neighbours. A rule of
# twice the width broke the kit's rectangle-only rule on M4 to M6 in
# eco-top-3 (runs/eco_top_3.rst), so the width stays.
proc strengthen_far_register_clock_nets {distance master_name report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  create_ndr -name clock_far_register -spacing {M4:M7 *2}
  set rule [$block findNonDefaultRule clock_far_register]
  set handle [open $report w]
  puts $handle [format "%-48s %-40s %12s  %s" net driver "farthest um" register]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [location $driver] dx dy
    set farthest 0.0
    set far ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} {
        continue
      }
      lassign [location $iterm] x y
      set length [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$length > $farthest} {
        set farthest $length
        set far [[$iterm getInst] getName]
      }
    }
    if {$farthest <= $distance} {
      continue
    }
    $net setNonDefaultRule $rule
    set inst [$driver getInst]
    if {[is_clock_buffer $inst] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster $master
    }
    puts $handle [format "%-48s %-40s %12.1f  %s" [$net getName] \
      "[$inst getName] [[$inst getMaster] getName]" $farthest $far]
    incr count
  }
  close $handle
  return $count
}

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
set closed [close_m7_inside_partition_edges]
set strengthened [strengthen_far_register_clock_nets 60.0 BUFx24_ASAP7_75t_L $reports/5_1_repair_far_registers.txt]

# slew and capacitance
# The global route below lays out every net again and may put any long net
# on M2, the most resistive layer: after a full route of top-route-6's
# repaired placement, net13068 (159 of its 183 um on M6 in top-route-6) ran
# 158 of its 174 um on M2, and its far register's D pin reached 391 ps at
# SS (limit 320).
# Slew and capacitance are therefore repaired with every net estimated at
# M2's resistance and capacitance. The slew margin covers the detours:
# in top-route-4 the nets routed again after this repair grew up to 38% over
# their extracted length (test_mode's net from 180 to 261 um), and two
# repeater inputs ended at 354 and 326 ps.
set_wire_rc -signal -layer M2
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20

# setup and hold, on the extracted parasitics of the nets that the repair
# left alone and the kit's estimate for the others
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_1_repair_start.spef
}
estimate_nets [touched_nets $pins]
# The hold margin of the functional mode covers the input ports: with both
# corners loaded, the constraints' reference register for the port budgets
# is another than with the fast corner alone, and on top-route-4's final
# database its early arrival at the fast corner was 342.5 ps against 330.6
# ps, so that this session read the ports' hold 12 ps better than sign-off
# does (scan_in[6]: +9.8 against -2.1 ps).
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
# Every net lost its wires above, so the global route lays out the whole
# top again. It takes the route stage's order and layers: the worst
# fifth of the nets first, on the layers of least resistance. Without them
# the round of top-route-5 routed a repeater net that it had added to the
# south spine's err_frame chain 128 of its 150 um on M2, the most resistive
# layer, and setup at SS fell from -8.4 ps before the round to -49.8 ps
# after it.
set touched [llength [touched_nets $pins]]
# It is a full global route, as in the route stage, not an incremental
# one. On top-route-6's routed database the incremental route left 12
# markers, a full route 6, and a full route with M7 closed inside the
# partitions' edges none (trials recorded in runs/top_route_6.rst).
global_route_over_partitions -congestion_iterations 50 -resistance_aware -critical_nets_percentage 20 \
  -congestion_report_file $reports/5_1_repair_congestion.rpt -verbose
place_fill $vts
global_connect
set violations_file $reports/5_1_repair_drc.rpt
detailed_route -output_drc $violations_file \
  -save_guide_updates -droute_end_iter 30 -verbose 1
# No second routing of the marker nets: in top-route-5b and top-route-6 it
# took up to 45 minutes and left as many markers or more.
set rerouted {}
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
add_to_summary $summary "clock nets to far registers strengthened" $strengthened ""
add_to_summary $summary "nets changed" $touched ""
add_to_summary $summary "routing violations" $violations ""
save_layout_image $reports/5_1_repair.png
