# Slew of the nets that carry the test inputs.
#
# The ECO's repair frees the test inputs so that repair_design buffers the
# nets that the constraints hold constant. Without a wire-length limit it
# mended the test_mode net of top-route-7's top with one strong buffer,
# wire25026 (BUFx16f), at (78.4, 60.6) um over u_part_0, where wire15622/A
# came to 170.5 ps on M2's parasitics. Legalization moved it 24.6 um west
# into the channel at (53.8, 60.75), which left a branch of 132 um
# (Manhattan) to wire15622/A at (119.8, 127.2): 284.6 ps on M2's parasitics,
# and 326 ps at SS once routed in run make-signoff-1 (limit 320); those
# figures are from the ECO script of 3fb6c41. The procs below repair the
# test nets once more, with a wire-length limit, while every other net is
# held by dont_touch, so that only they get long-wire buffers and no single
# buffer carries a whole long net.

# nets from the ports through buffers and inverters
proc test_input_nets {ports} {
  set block [ord::get_db_block]
  set seen [dict create]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 80 "test input $port has no net"
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE" && [is_buffer $inst]} {
        set out [buffer_output $inst]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return [dict keys $seen]
}

# load pins of those nets with a slew over the target (ps), worst first,
# on the parasitics in force
proc test_net_slews_over {nets target} {
  set over {}
  foreach name $nets {
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
      if {[$pin is_load]} {
        set slew [get_property $pin slew_max]
        if {$slew > $target} {
          lappend over [list [get_full_name $pin] $slew $name]
        }
      }
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

# the test nets repaired with a wire-length limit (um); returns the number
# of cells that this added
proc repair_test_nets {ports max_length report_file} {
  set nets [test_input_nets $ports]
  set before [instance_places]
  set over_before [test_net_slews_over $nets 200]
  set others [get_nets -hierarchical *]
  set_dont_touch $others
  unset_dont_touch [get_nets $nets]
  repair_design -slew_margin 30 -cap_margin 20 -max_wire_length $max_length
  unset_dont_touch $others
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend added [format "%-24s %-24s %9.3f %9.3f" [$inst getName] \
        [[$inst getMaster] getName] [microns $x] [microns $y]]
    }
  }
  set all_nets [test_input_nets $ports]
  set out [open $report_file w]
  puts $out "test nets: [llength $nets] before, [llength $all_nets] after, from [join $ports {, }]"
  puts $out "repair_design -slew_margin 30 -cap_margin 20 -max_wire_length $max_length, other nets dont_touch"
  puts $out "\nload pins over 200 ps on M2's parasitics, before:"
  foreach item $over_before {
    puts $out [format "  %-48s %8.1f ps  %s" {*}$item]
  }
  puts $out "\ncells added ([llength $added]), name, master, x and y in um before legalization:"
  foreach line [lsort $added] {
    puts $out "  $line"
  }
  # No slews after the repair: queried in the same session they came out
  # as before it (wire15622/A at 284.6 ps on the 3fb6c41 ECO's legalized
  # placement, repaired there as a trial), and 80.3 ps only after a further
  # estimate at the top level. The routed slews are in the sign-off run's
  # electrical check.
  close $out
  return [llength $added]
}
