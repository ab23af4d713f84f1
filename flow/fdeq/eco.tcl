source flow/lib/openroad.tcl
source flow/lib/eco.tcl
source flow/fdeq/post_route.tcl
source flow/fdeq/keepouts.tcl
source flow/fdeq/test_nets.tcl

# the partitions after their own ECO
proc block_views {block} {
  return [file join [file dirname $::env(BUILD_DIR)] $block abstract_eco]
}

# Cells resized to a master of the same width (flavour swaps) stay where
# they are too. Left free, legalization moved two such swapped repeaters,
# wire12153 by 1.2 um and wire12404 by 0.5 um, in the ECO of commit
# 8015595, and the sign-off's frozen-placement check counts a move.
proc lock_same_width {before} {
  set locked {}
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] master x y orient
    set old [$db findMaster $master]
    if {$old ne "NULL" && [$old getWidth] == [[$inst getMaster] getWidth]
        && [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# routed database and updated kit
# ECO_START and ECO_KIT point the run at other copies.
set start $build/6_final.odb
if {[info exists ::env(ECO_START)]} {
  set start $::env(ECO_START)
}
set kit_eco [file dirname $build]/kit_eco
if {[info exists ::env(ECO_KIT)]} {
  set kit_eco $::env(ECO_KIT)
}
read_db $start
read_timing_views {slow fast}
read_block_liberty {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_func
set test_ports [get_ports {scan_en test_mode}]
set_routing

# updated kit
set_dont_use [kit_dont_use $vts]
source $kit_eco/dont_use.tcl
set banned [read_name_list $kit_eco/dont_use.txt]
source $kit_eco/setRC.tcl
set_wire_rc -clock -layer M5

# the signed-off layout with the updated kit's parasitics
extract_parasitics -ext_model_file $kit_eco/rcx_patterns.rules
write_spef $build/7_eco_start.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_eco_start.spef
}
report_corner_timing $reports/7_eco_start_corners.txt
report_path_summary $reports/7_eco_start_paths.txt 30
set places [instance_places]
set pins [net_pins]

# hold buffers on failing setup paths
# Hold repair before routing left chains of up to ten buffers on input
# paths that now have over 100 ps of hold slack at the fast corner and
# miss setup at the slow one. Buffers are removed where the hold margin
# allows, on the extracted layout and before the wires are taken off, as
# the incremental router cannot follow a removal (GRT-0703).
set trimmed [hold_buffers_to_trim 20 15 $reports/7_eco_trimmed.txt]
if {[llength $trimmed]} {
  remove_buffers {*}$trimmed
}

# ECO round
destroy_signal_wires
set dead [remove_dead_buffers]
remove_fillers

# banned cells
set replaced [replace_banned_cells $banned [concat [kit_dont_use $vts] $banned] 50 \
  $reports/7_eco_replaced.txt]
set left [count_instances_of $banned]
if {[dict size $left]} {
  utl::error FLW 64 "banned cells remain after the replacement: $left"
}

# slew and capacitance, with every net estimated at M2's resistance and
# capacitance, since the global route below lays out every net again, as in
# the repair round, whose comment gives the reasons and the margins. The
# test inputs are freed for it, since the repair leaves the nets that the
# constraints hold constant alone: in the first ECO of top-route-7's top the
# test_mode net net15624 was estimated at 306.7 ps at wire15622/A on M2's
# RC and left as it was, and after its route over 258 um it reached 349.8 ps
# at SS (limit 320). Freed, the repair found 7 such nets of test_mode and
# scan_en over the margin on that database.
set_wire_rc -signal -layer M2
estimate_parasitics -placement
unset_case_analysis $test_ports
repair_design -slew_margin 30 -cap_margin 20
# and the test nets once more with a wire-length limit, see test_nets.tcl
set test_net_buffers [repair_test_nets {test_mode scan_en} 100 $reports/7_eco_test_nets.txt]
set_case_analysis 0 $test_ports

# parasitics for the timing repair
source $kit_eco/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_eco_start.spef
}
estimate_nets [touched_nets $pins]

# repair
# The functional mode is repaired first with the test inputs held, as in
# the route stage, and the shift paths then for hold with setup
# violations allowed.
# margins as in the repair round, whose comment gives their reasons
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 17
unset_case_analysis $test_ports
repair_timing -hold -hold_margin 5 -allow_setup_violations
set_case_analysis 0 $test_ports

# legalization of new and resized cells
set locked [lock_unchanged $places]
set locked [concat $locked [lock_same_width $places]]
detailed_placement
unlock $locked
check_legal_placement 7_eco
set changes [instance_changes $places]
set share [check_change_share $changes $places 5.0]

# routing
set touched [llength [touched_nets $pins]]
# keep-outs for the two kinds of marker that eco-top-4's router could not
# clear: no via within spacing of the partitions' edge keep-outs, and no
# minimum-width wire on a track too close to an M5, M6 or M7 supply strap
set via_bands [close_via_bands_beside_partitions 0.064 $reports/7_eco_via_bands.txt]
set strap_tracks [close_tracks_beside_straps {M5 M6 M7} 1.0 $reports/7_eco_strap_tracks.txt]
# a full global route with the route stage's order and layers, as in the
# repair round; the M7 closures inside the partitions' edges and the clock
# nets' rule come with the database from the repair round
global_route_over_partitions -congestion_iterations 50 -resistance_aware -critical_nets_percentage 20 \
  -congestion_report_file $reports/7_eco_congestion.rpt -verbose
place_fill $vts
global_connect
set violations_file $reports/7_eco_drc.rpt
detailed_route -output_drc $violations_file \
  -save_guide_updates -droute_end_iter 30 -verbose 1
# no second routing of the markers' nets, as in the repair round
set rerouted {}
set violations [congestion_markers $violations_file]
if {$violations} {
  utl::warn FLW 66 "$violations routing violations remain, see $violations_file"
}
# the keep-outs come out again, see keepouts.tcl; the markers above were
# judged with them in place
set keepouts_removed [remove_keepouts]
check_antennas -report_file $reports/7_eco_antennas.rpt
check_legal_placement 7_eco
global_connect
check_supplies
check_macros
check_rows_filled

# database and DEF, written before extraction
save_stage 7_eco
write_def $build/7_eco.def

# parasitics
extract_parasitics -ext_model_file $kit_eco/rcx_patterns.rules
write_spef $build/7_eco_slow.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_eco_slow.spef
}
report_corner_timing $reports/7_eco_routed_corners.txt

# flavour repair
set swaps [swap_flavours $banned 5 10 500 $reports/7_eco_swaps.txt]
if {[dict size $swaps]} {
  swap_in_saved $build/7_eco.odb $build/7_eco.def $swaps
}
set changes [instance_changes $places]
set share [check_change_share $changes $places 5.0]

# netlist and parasitics of each corner
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical_only [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_only] $build/7_eco.v
foreach corner {slow typical fast} {
  write_spef $build/7_eco_$corner.spef
}

# reports
set summary $reports/7_eco_summary.txt
check_constraints 7_eco
report_stage 7_eco
report_corner_timing $reports/7_eco_corners.txt
report_clock_arrivals $reports/7_eco_clock.txt
report_cells $reports/7_eco_cells.txt
write_summary $summary
add_to_summary $summary "banned cells replaced" $replaced ""
add_to_summary $summary "flavour swaps after routing" [dict size $swaps] ""
add_to_summary $summary "banned cells left" [tcl::mathop::+ 0 {*}[dict values [count_instances_of $banned]]] ""
dict for {kind count} $changes {
  add_to_summary $summary "instances $kind" $count ""
}
add_to_summary $summary "instances changed" [format %.2f $share] "% (limit 5%)"
add_to_summary $summary "buffers driving nothing removed" $dead ""
add_to_summary $summary "hold buffers removed" [llength $trimmed] ""
add_to_summary $summary "test-net buffers (wire-length limit)" $test_net_buffers ""
add_to_summary $summary "nets routed again for markers" [llength $rerouted] ""
add_to_summary $summary "nets changed" $touched ""
add_to_summary $summary "via keep-outs beside partitions" $via_bands ""
add_to_summary $summary "tracks closed beside straps" $strap_tracks ""
add_to_summary $summary "keep-outs removed after routing" $keepouts_removed ""
add_to_summary $summary "routing violations (router, keep-outs in place)" $violations ""
save_layout_image $reports/7_eco.png

# GDS, with the partitions' ECO layouts
set lefs [list [kit_tech_lef] {*}[kit_cell_lefs $vts]]
foreach block $blocks {
  lappend lefs [file normalize [block_views $block]/$block.lef]
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $kit_dir/KLayout/asap7.lyt --output $build/7_eco.lyt \
  --lef-files {*}$lefs --reference-dir $build
set cell_gds {}
foreach vt $vts {
  lappend cell_gds $kit_dir/gds/asap7sc7p5t_28_[dict get $kit_vt_tag $vt]_220121a.gds
}
foreach block $blocks {
  lappend cell_gds [file normalize [file join [file dirname $build] $block 7_eco.gds]]
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/7_eco.def \
  -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=$build/7_eco.gds \
  -rd tech_file=$build/7_eco.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build/logs/7_eco_gds.log
