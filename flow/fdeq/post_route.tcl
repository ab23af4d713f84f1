# procedures of the routing stages of the top and of a repair round on the
# routed top

# OpenROAD's global router gives a BLOCK master's area no capacity on M7,
# although the partition's abstract obstructs only M1 to M6. On the cells
# and floorplan of top-route-3 the router counted 969,007 M7 resources with
# the partitions typed BLOCK and 2,804,236 with them typed CORE, while M2 to
# M6 stayed within 1%; with no way across a partition, the global route sent
# every wire between the south spine, the middle channel and the north strip
# through the channels between partitions. The partition masters are
# therefore typed CORE for each call of the global router and BLOCK again
# before any other command, so that placement and the detailed router see
# the hard macro.
proc global_route_over_partitions {args} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && $master ni $masters} {
      lappend masters $master
    }
  }
  if {![llength $masters]} {
    utl::error FLW 70 "no partition master to open to the global router"
  }
  foreach master $masters {
    $master setType CORE
  }
  try {
    global_route {*}$args
  } finally {
    foreach master $masters {
      $master setType BLOCK
    }
  }
}

# Hold buffers on paths that fail setup, most delay first, each while the
# endpoint's hold slack less the fast-corner delays removed so far stays
# above the margin. Only buffers named hold* that drive one load are taken.
proc hold_buffers_to_trim {setup_margin hold_margin file} {
  # The path ends are read out first, as any timing query after
  # find_timing_paths frees them.
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $setup_margin -sort_by_slack] {
    set path [$end path]
    set stages {}
    set previous ""
    foreach pin [lreverse [$path pins]] {
      if {$previous ne "" && [$pin is_driver] && ![$pin is_top_level_port]} {
        lappend stages [list [get_full_name $pin] [get_full_name $previous]]
      }
      set previous $pin
    }
    lappend ends [list [get_full_name [$path pin]] [sta::time_sta_ui [$end slack]] $stages]
  }

  set handle [open $file w]
  puts $handle [format "%-48s %9s %9s  %s" endpoint "setup ps" "hold ps" "buffers removed"]
  set block [ord::get_db_block]
  set chosen {}
  foreach entry $ends {
    lassign $entry end_name setup stages
    set hold [get_property [get_pins $end_name] slack_min]
    if {![string is double -strict $hold]} {
      continue
    }
    set candidates {}
    foreach stage $stages {
      lassign $stage driver input
      set inst_name [get_name [get_cells -of_objects [get_pins $driver]]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || ![string match hold* $inst_name] || ![string match BUF* [[$inst getMaster] getName]]
          || [dict exists $chosen $inst_name]} {
        continue
      }
      if {[llength [[[$inst findITerm Y] getNet] getITerms]] != 2} {
        continue
      }
      set slow [expr {[worst_arrival [get_pins $driver]] - [worst_arrival [get_pins $input]]}]
      set fast [expr {[earliest_arrival [get_pins $driver]] - [earliest_arrival [get_pins $input]]}]
      lappend candidates [list $inst_name $slow $fast]
    }
    set removed {}
    set start_setup $setup
    set start_hold $hold
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      lassign $candidate name slow fast
      if {$setup >= $setup_margin || $hold - $fast < $hold_margin} {
        continue
      }
      set setup [expr {$setup + $slow}]
      set hold [expr {$hold - $fast}]
      dict set chosen $name 1
      lappend removed $name
    }
    if {[llength $removed]} {
      puts $handle [format "%-48s %9.1f %9.1f  %s" $end_name $start_setup $start_hold $removed]
    }
  }
  close $handle
  return [dict keys $chosen]
}

proc earliest_arrival {pin} {
  return [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
}

# nets named by the router's markers
proc marker_nets {file} {
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] "\n"] {
    foreach source [regexp -all -inline {net:\S+} $line] {
      set name [string range $source 4 end]
      if {$name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $handle
  return $names
}

# Buffers and inverters whose output reaches no pin, removed from the
# leaves back, with the nets that they leave empty.
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} {
      return $removed
    }
    foreach inst $dead {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
    }
  }
}

# The nets that the markers name lose their wires and get new guides
# and routes, once. Returns their names.
proc route_marker_nets {file} {
  set names [marker_nets $file]
  if {![llength $names]} {
    return {}
  }
  global_route_over_partitions -start_incremental
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route_over_partitions -end_incremental
  detailed_route -output_drc $file -save_guide_updates -droute_end_iter 30 -verbose 1
  return $names
}
