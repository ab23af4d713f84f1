source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)

proc read_physical_views {} {
  read_lef [kit_tech_lef]
  foreach lef [kit_cell_lefs $::vts] {
    read_lef $lef
  }
  foreach macro $::macros {
    read_lef [kit_macro_lef $macro]
  }
}

# standard cells first, so that the SDC is read in their ps and fF; with
# several corners the register files' typical view serves each of them
proc read_timing_views {{corners slow}} {
  source $::kit_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach file [kit_liberty $corner $::vts] {
      read_liberty {*}$options $file
    }
    foreach macro $::macros {
      read_liberty {*}$options [kit_macro_liberty $macro]
    }
  }
}

proc prepare_repair {} {
  set_dont_use [kit_dont_use $::vts]
  source $::kit_dir/setRC.tcl
}

proc load_netlist {} {
  read_physical_views
  read_timing_views
  read_verilog $::build/1_synth.v
  link_design $::design
  prepare_repair
}

proc load_stage {name {corners slow}} {
  read_db $::build/$name.odb
  read_timing_views $corners
  prepare_repair
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

# signals up to the level's top layer, clocks from M4
proc set_routing {} {
  set_routing_layers -signal M2-$::top_routing_layer -clock M4-$::top_routing_layer
  set_global_routing_layer_adjustment M2-$::top_routing_layer 0.25
}

# an SDC query that matches nothing stops the run
set strict_queries 0
set strict_query_messages {335 349 351 353 354 355 356 357 359 361 363 366}
if {[info procs ::sta::sta_warn_lenient] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} {
    if {$::strict_queries && $id in $::strict_query_messages} {
      utl::error STA $id "$message (in the constraints)"
    }
    ::sta::sta_warn_lenient $id $message
  }
}

proc read_constraints {file} {
  set ::strict_queries 1
  try {
    read_sdc $file
  } finally {
    set ::strict_queries 0
  }
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# instances of a master, by name
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 1 "no instance of $master"
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# checks that stop the run

proc check_constraints {name} {
  set file $::reports/${name}_check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -multiple_clock -loops -generated_clocks > $file
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    utl::error FLW 2 "constraints are incomplete, see $file"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set errors 0
  set placed {}
  foreach inst [block_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      utl::warn FLW 3 "$name is not fixed"
      incr errors
    }
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$value % $grid} {
        utl::warn FLW 4 "$name is off the manufacturing grid"
        incr errors
        break
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 5 "$name lies outside the core"
      incr errors
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::warn FLW 6 "$name overlaps [$other getName]"
        incr errors
      }
    }
    lappend placed $inst
  }
  if {$errors} {
    utl::error FLW 7 "$errors macro placement errors"
  }
}

# before placement only the grid itself is checked, as cells are not on rows yet
proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        utl::warn FLW 8 "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    utl::error FLW 9 "$unconnected supply pins are unconnected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set options [expr {$stage eq "floorplan" ? {-floorplanning} : {}}]
      check_power_grid -net [$net getName] {*}$options -error_file $::reports/grid_[$net getName].rpt
    }
  }
}

proc check_legal_placement {name} {
  set file $::reports/${name}_placement.rpt
  if {[catch {check_placement -verbose -report_file_name $file} message]} {
    utl::error FLW 10 "illegal placement, see $file: $message"
  }
}

# reports

proc report_stage {name} {
  set file $::reports/${name}_timing.txt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_design_area >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $file
  report_path_summary $::reports/${name}_paths.txt 30
}

# worst and total negative slack at each corner
proc report_corner_timing {file} {
  set handle [open $file w]
  puts $handle [format "%-8s %10s %10s %8s %10s %10s %8s" corner "setup ps" "tns ps" failing "hold ps" "tns ps" failing]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set row [list $corner]
    foreach side {max min} {
      set failing [llength [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
      lappend row [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]] $failing
    }
    puts $handle [format "%-8s %10.1f %10.1f %8d %10.1f %10.1f %8d" {*}$row]
  }
  close $handle
}

# Rising clock arrival at the register and macro clock pins, late at the
# slowest corner loaded and early at the fastest. Clock gates are left
# out, as their pins run ahead of their branches by design.
proc report_clock_arrivals {file} {
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set group [expr {[[[sta::sta_to_db_pin $pin] getInst] isBlock] ? "macros" : "registers"}]
    dict lappend groups "$group late" [get_property $pin arrival_max_rise]
    dict lappend groups "$group early" [get_property $pin arrival_min_rise]
  }
  set handle [open $file w]
  puts $handle [format "%-18s %6s %8s %8s %8s %8s" pins count "min ps" "mean ps" "max ps" "spread"]
  dict for {group times} $groups {
    set min [tcl::mathfunc::min {*}$times]
    set max [tcl::mathfunc::max {*}$times]
    puts $handle [format "%-18s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $times] $min \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $max [expr {$max - $min}]]
  }
  close $handle
}

# one line for each of the worst endpoints: slack, cells on the path
# (the launching flip-flop included), start and end
proc report_path_summary {file count} {
  set handle [open $file w]
  puts $handle [format "%8s %6s  %-50s %s" slack cells startpoint endpoint]
  foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set path [$end path]
    set cells 0
    foreach pin [$path pins] {
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        incr cells
      }
    }
    puts $handle [format "%8.1f %6d  %-50s %s" [sta::time_sta_ui [$end slack]] $cells \
      [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]]]
  }
  close $handle
}

proc report_cells {file} {
  set counts {}
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    if {![$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set handle [open $file w]
  dict for {master count} [lsort -stride 2 -index 0 $counts] {
    puts $handle [format "%-32s %7d" $master $count]
  }
  puts $handle [format "%-32s %9.1f" "standard cell area um2" $area]
  close $handle
}

# the layout with or without the supply grid
proc save_layout_image {file {grid hidden}} {
  set options {}
  if {$grid eq "hidden"} {
    set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
  }
  save_image -resolution 0.1 {*}$options $file
}

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc write_summary {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0
  set macro_area 0
  set cells 0
  set spacers 0
  set flavours [dict create]
  foreach vt $::vts {
    dict set flavours $vt 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
      incr spacers
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      foreach vt $::vts {
        if {[string match *[kit_vt_suffix $vt] [$master getName]]} {
          dict incr flavours $vt
        }
      }
    }
  }
  set handle [open $file w]
  puts $handle [format "%-28s %10.1f ps" "worst setup slack" [worst_slack -max]]
  puts $handle [format "%-28s %10.1f ps" "total negative setup slack" [total_negative_slack -max]]
  puts $handle [format "%-28s %10.1f ps" "worst hold slack" [worst_slack -min]]
  puts $handle [format "%-28s %10d" "setup violations" [sta::endpoint_violation_count max]]
  puts $handle [format "%-28s %10d" "standard cells" $cells]
  puts $handle [format "%-28s %10d" "flip-flops" [expr {[count_masters DFF*] + [count_masters SDF*]}]]
  foreach vt $::vts {
    puts $handle [format "%-28s %10d" "  $vt cells" [dict get $flavours $vt]]
  }
  puts $handle [format "%-28s %10.1f um2" "standard cell area" $cell_area]
  puts $handle [format "%-28s %10.1f um2" "macro area" $macro_area]
  puts $handle [format "%-28s %10.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  if {$spacers} {
    puts $handle [format "%-28s %10d" "fill and decap cells" $spacers]
  }
  close $handle
}

proc add_to_summary {file label value unit} {
  set handle [open $file a]
  puts $handle [format "%-28s %10s %s" $label $value $unit]
  close $handle
}

proc congestion_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

# A net with thousands of loads gets a tree of buffers by location, as
# repair_design would string them into a chain. Loads are halved along
# the wider side until each group fits one buffer, level by level.
proc buffer_tree {net cell fanout} {
  set level 0
  while {1} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[$pin is_load]} {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list $x $y $pin]
      }
    }
    if {[llength $loads] <= $fanout} {
      break
    }
    foreach group [split_by_location $loads $fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      insert_buffer -buffer_cell $cell -load_pins [lmap load $group { lindex $load 2 }] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name [get_full_name $net]_buffer$level -net_name [get_full_name $net]_tree$level
    }
    incr level
  }
  utl::info FLW 40 "[get_full_name $net]: $level levels of $cell"
}

proc split_by_location {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_by_location [lrange $sorted $half end] $fanout]]
}
