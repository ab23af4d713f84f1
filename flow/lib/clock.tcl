# clock tree procedures shared by the levels

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc net_pin_locations {net} {
  return [lmap iterm [$net getITerms] { location $iterm }]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# nets of the ungated tree, reached from the root through buffers
proc free_clock_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_clock_buffer $inst] && [output_net $inst] ne "NULL"} {
      set found [concat $found [free_clock_nets [output_net $inst]]]
    }
  }
  return $found
}

# register and register file clock pins below a net, through buffers
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      if {[output_net $inst] ne "NULL"} {
        set found [concat $found [clock_sinks [output_net $inst]]]
      }
    } elseif {![is_clock_gate $inst]} {
      lappend found $iterm
    }
  }
  return $found
}

proc free_sinks {root} {
  set found {}
  foreach net [free_clock_nets $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_clock_buffer $inst] && ![is_clock_gate $inst]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc remove_unloaded_buffers {root} {
  set count 0
  set removed 1
  while {$removed} {
    set removed 0
    foreach net [free_clock_nets $root] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_clock_buffer $inst]} {
          continue
        }
        set out [output_net $inst]
        if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
          odb::dbInst_destroy $inst
          if {$out ne "NULL"} {
            odb::dbNet_destroy $out
          }
          incr count
          set removed 1
          break
        }
      }
      if {$removed} {
        break
      }
    }
  }
  return $count
}

# Each clock gate's branch is moved until its mean arrival lies within
# the tolerance of the ungated registers' mean, less the gate's lead if
# it has one: its clock pin goes to the
# net of the ungated tree, with up to four delay buffers in front, whose
# arrival fits best. Every um to the net's nearest pin costs as much as
# distance_cost ps of error, because a long branch slows the net's other
# sinks. Wire delay is fitted afresh in every round, and buffers left
# without loads are removed.
proc balance_clock_gates {root gates leads delay_cell step_delay tolerance distance_cost report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_cell]
  set wire_ps 0.3
  set offset 0.0
  set handle [open $report w]
  for {set round 1} {$round <= 5} {incr round} {
    set target [mean [lmap iterm [free_sinks $root] { arrival $iterm }]]
    set candidates {}
    foreach net [lrange [free_clock_nets $root] 1 end] {
      set driver [net_driver $net]
      if {$driver ne "NULL"} {
        lappend candidates [list $net [arrival $driver] [net_pin_locations $net]]
      }
    }
    set moves {}
    set worst 0
    foreach gate $gates {
      set clock_pin [$gate findITerm CLK]
      set branch [mean [lmap iterm [clock_sinks [output_net $gate]] { arrival $iterm }]]
      set lead [expr {[dict exists $leads [$gate getName]] ? [dict get $leads [$gate getName]] : 0}]
      set off [expr {$branch - ($target - $lead)}]
      set worst [expr {max($worst, abs($off))}]
      if {abs($off) <= $tolerance} {
        continue
      }
      set need [expr {$target - $lead - ($branch - [arrival $clock_pin])}]
      lassign [location $clock_pin] gate_x gate_y
      set best {}
      foreach candidate $candidates {
        lassign $candidate net at pins
        if {$net eq [$clock_pin getNet]} {
          set pins [lmap iterm [$net getITerms] { expr {$iterm eq $clock_pin ? [continue] : [location $iterm]} }]
        }
        set distance [tcl::mathfunc::min {*}[lmap xy $pins { expr {abs([lindex $xy 0] - $gate_x) + abs([lindex $xy 1] - $gate_y)} }]]
        for {set count 0} {$count <= 4} {incr count} {
          set estimate [expr {$at + $offset + $wire_ps * $distance + $count * $step_delay}]
          set cost [expr {abs($estimate - $need) + $distance_cost * $distance + 2 * $count}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $at $count $distance]
          }
        }
      }
      lappend moves [list $gate $need {*}[lrange $best 1 end]]
    }
    puts $handle [format "round %d: ungated mean %.1f ps, worst branch %.1f ps off, %d gates moved" \
      $round $target $worst [llength $moves]]
    if {![llength $moves]} {
      break
    }

    set index 0
    foreach move $moves {
      lassign $move gate need net at count distance
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      lassign [location $clock_pin] gate_x gate_y
      set feed $net
      for {set k 0} {$k < $count} {incr k} {
        set name clock_delay_${round}_$index
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [dbu [expr {$gate_x - 1.0 - $k}]] [dbu $gate_y]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $feed
        set feed [odb::dbNet_create $block ${name}_net]
        [$inst findITerm Y] connect $feed
        incr index
      }
      $clock_pin connect $feed
    }
    set removed [remove_unloaded_buffers $root]
    global_connect
    estimate_parasitics -placement

    set distances {}
    set delays {}
    foreach move $moves {
      lassign $move gate need net at count distance
      set got [arrival [$gate findITerm CLK]]
      lappend distances $distance
      lappend delays [expr {$got - $at - $count * $step_delay}]
      puts $handle [format "  %-44s on %-28s %d buffers %5.1f um, clock pin %6.1f ps for %6.1f" \
        [$gate getName] [$net getName] $count $distance $got $need]
    }
    puts $handle "  $removed unloaded buffers removed"
    if {[llength $distances] >= 3} {
      set mean_x [mean $distances]
      set mean_y [mean $delays]
      set sxx 0.0
      set sxy 0.0
      foreach x $distances y $delays {
        set sxx [expr {$sxx + ($x - $mean_x) ** 2}]
        set sxy [expr {$sxy + ($x - $mean_x) * ($y - $mean_y)}]
      }
      if {$sxx > 0} {
        set wire_ps [expr {max(0.0, $sxy / $sxx)}]
      }
      set offset [expr {$mean_y - $wire_ps * $mean_x}]
    }
  }
  set free [lmap iterm [free_sinks $root] { arrival $iterm }]
  puts $handle [format "ungated registers: %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] [mean $free]]
  foreach gate $gates {
    set times [lmap iterm [clock_sinks [output_net $gate]] { arrival $iterm }]
    puts $handle [format "%-44s %5d sinks %6.1f to %6.1f ps, mean %6.1f ps" [$gate getName] [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
  }
  close $handle
}

# the net of the ungated tree whose driver lies nearest a point
proc nearest_clock_net {root x y} {
  set best {}
  foreach net [lrange [free_clock_nets $root] 1 end] {
    lassign [location [net_driver $net]] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}
