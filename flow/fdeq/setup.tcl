set design fdeq
set vts {LVT RVT SLVT}
set macros {}
set blocks {fdeq_part}
set sdc_func constraints/fdeq_func.sdc
set sdc_shift constraints/fdeq_shift.sdc
set top_routing_layer M7

# synthesis keeps 350 ps of the period for clock-to-output and setup (90),
# clock uncertainty (29) and the buffered wire of a 580 um spine leg
set synth_margin 350

# lane registers, synthesized apart from each other
set lane_modules {fdeq_spine_in fdeq_spine_out}

# kept off the scan chains
set scan_exclude_modules {fdeq_sync fdeq_reset_sync}

# views of the hardened blocks, written from their own databases
proc block_views {block} {
  return [file join [file dirname $::env(BUILD_DIR)] $block abstract]
}

proc read_block_lefs {} {
  foreach block $::blocks {
    read_lef [block_views $block]/$block.lef
  }
}

proc read_block_liberty {{corners slow}} {
  foreach corner $corners {
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach block $::blocks {
      read_liberty {*}$options [block_views $block]/${block}_$corner.lib
    }
  }
}

# netlist tracing for the floorplan and the scan chains
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the sinks of a net, through buffers and inverters
proc loads_of {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set found [concat $found [loads_of [buffer_output $inst]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# the driver of a net, back through buffers and inverters
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        return [driver_of [buffer_input $inst]]
      }
      return $iterm
    }
  }
  return NULL
}

# cells of each strip, those that legalization left outside it, and the
# utilization of its box by every cell placed there
proc report_strips {strips file} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock] && [$inst isPlaced]} {
      lappend cells [$inst getBBox]
    }
  }
  set handle [open $file w]
  puts $handle [format "%-8s %19s %7s %8s %9s %10s %6s" strip "box um" members outside "worst um" "area um2" util]
  dict for {name strip} $strips {
    lassign $strip box members
    lassign $box x0 y0 x1 y1
    set outside 0
    set worst 0
    foreach inst $members {
      set cell [$inst getBBox]
      set dx [expr {max($x0 - [$cell xMin], [$cell xMax] - $x1, 0)}]
      set dy [expr {max($y0 - [$cell yMin], [$cell yMax] - $y1, 0)}]
      if {$dx || $dy} {
        incr outside
        set worst [expr {max($worst, $dx + $dy)}]
      }
    }
    set area 0
    foreach cell $cells {
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set area [expr {$area + [microns [$cell getDX]] * [microns [$cell getDY]]}]
      }
    }
    set box_area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
    puts $handle [format "%-8s %9.1f x %7.1f %7d %8d %9.2f %10.1f %5.1f%%" $name \
      [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] [llength $members] $outside [microns $worst] \
      $area [expr {100 * $area / $box_area}]]
  }
  close $handle
}

# the insertion delay that a block's view gives its clock pin, rising, late
proc block_insertion {block corner} {
  set handle [open [block_views $block]/${block}_$corner.lib]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    utl::error FLW 60 "no insertion delay in the $corner view of $block"
  }
  return $delay
}

# Clock arrival at the partitions' registers (pin arrival and view
# insertion) and at the top's port registers, against the mean arrival
# at the top's registers, all late at the slow corner. The sign-off bar
# for port registers is 5% of the period.
proc report_partition_clocks {file} {
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set handle [open $file w]
  puts $handle [format "top registers: %d, mean arrival %.1f ps" [llength $times] $mean]
  puts $handle [format "%-12s %8s %10s %8s %8s" partition "pin ps" "insertion" "sum ps" "to mean"]
  foreach inst [lsort -command compare_names [block_instances]] {
    set pin [get_pins [$inst getName]/clk]
    set arrival [get_property $pin arrival_max_rise]
    set insertion [block_insertion [[$inst getMaster] getName] slow]
    set sum [expr {$arrival + $insertion}]
    puts $handle [format "%-12s %8.1f %10.1f %8.1f %8.1f" [$inst getName] $arrival $insertion $sum [expr {$sum - $mean}]]
  }

  set port_registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      set driver [driver_of [$bterm getNet]]
      if {$driver ne "NULL" && [is_register [$driver getInst]]} {
        dict set port_registers [[$driver getInst] getName] 1
      }
    } else {
      foreach iterm [loads_of [$bterm getNet]] {
        if {[is_register [$iterm getInst]]} {
          dict set port_registers [[$iterm getInst] getName] 1
        }
      }
    }
  }
  set worst 0
  set worst_name ""
  foreach name [dict keys $port_registers] {
    set pin [get_pins $name/CLK]
    set off [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_name $name
    }
  }
  puts $handle [format "port registers: %d, worst %.1f ps from the mean (%s)" [dict size $port_registers] $worst $worst_name]
  close $handle
}
