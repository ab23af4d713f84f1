source flow/lib/openroad.tcl
source flow/lib/clock.tcl

# setup is repaired at the slow corner and hold at the fast one
load_stage 3_place {slow fast}
read_block_liberty {slow fast}
read_constraints $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# Each clock pin (a partition's or a clock gate's) gets a buffer beside it
# fed from the trunk.
proc attach_to_trunk {trunk pins master} {
  set block [ord::get_db_block]
  set buffers {}
  foreach pin $pins {
    set name [[$pin getInst] getName]_clock_buffer
    set buffer [odb::dbInst_create $block $master $name]
    lassign [location $pin] x y
    $buffer setLocation [dbu [expr {$x - 1.0}]] [dbu [expr {$y - 1.5}]]
    $buffer setPlacementStatus PLACED
    $pin disconnect
    [$buffer findITerm A] connect $trunk
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lappend buffers $buffer
  }
  return $buffers
}

# Delay buffers go in front of each pin's buffer until the arrival at its
# registers, the pin's arrival plus its offset, is within half a step of the
# target. A partition's offset is its view's insertion delay, a clock gate's
# the latency of its own branch. A pin that overshoots loses buffers again,
# because the trunk's load changes while the chains grow: one round of adding
# alone left the data gates of lanes 0 to 2 47 ps late.
proc delay_step {} {
  return 18.0
}

proc delay_chain_inst {input} {
  set driver [net_driver [$input getNet]]
  if {$driver eq "NULL" || ![string match *clock_delay_* [[$driver getInst] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

proc add_delay {input count prefix delay_master} {
  set block [ord::get_db_block]
  lassign [location $input] x y
  for {set k 0} {$k < $count} {incr k} {
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set name ${prefix}_$index
    set inst [odb::dbInst_create $block $delay_master $name]
    $inst setLocation [dbu [expr {$x - 1.0 - 1.2 * $k}]] [dbu [expr {$y - 0.54 * ($k % 2)}]]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$input getNet]
    $input disconnect
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $input connect $net
  }
}

proc remove_delay {input count} {
  set removed 0
  for {set k 0} {$k < $count} {incr k} {
    set inst [delay_chain_inst $input]
    if {$inst eq "NULL"} {
      break
    }
    set feed [[$inst findITerm A] getNet]
    set net [$input getNet]
    $input disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $input connect $feed
    incr removed
  }
  return $removed
}

# buffers to add (positive) or remove (negative) for an error in ps
proc delay_count {missing} {
  return [expr {int(round($missing / [delay_step]))}]
}

proc delay_to_target {pins buffers offsets target delay_master report} {
  set handle [open $report w]
  puts $handle [format "target %.1f ps, step %.1f ps" $target [delay_step]]
  for {set round 1} {$round <= 8} {incr round} {
    set added 0
    set removed 0
    foreach pin $pins buffer $buffers {
      set count [delay_count [expr {$target - [arrival $pin] - [{*}$offsets $pin]}]]
      set input [$buffer findITerm A]
      if {$count > 0} {
        add_delay $input $count [[$pin getInst] getName]_clock_delay $delay_master
        incr added $count
      } elseif {$count < 0} {
        incr removed [remove_delay $input [expr {-$count}]]
      }
    }
    estimate_parasitics -placement
    puts $handle [format "round %d: %d delay buffers added, %d removed" $round $added $removed]
    if {!$added && !$removed} {
      break
    }
  }
  foreach pin $pins {
    set offset [{*}$offsets $pin]
    puts $handle [format "%-48s pin %6.1f ps, offset %6.1f ps, sum %6.1f ps" [[$pin getInst] getName] \
      [arrival $pin] $offset [expr {[arrival $pin] + $offset}]]
  }
  close $handle
}

proc partition_offset {pin} {
  return [block_insertion [[[$pin getInst] getMaster] getName] slow]
}

proc gate_offset {pin} {
  set times [lmap iterm [clock_sinks [output_net [$pin getInst]]] { arrival $iterm }]
  return [expr {[mean $times] - [arrival $pin]}]
}

# Delay buffers go in front of each tap until the mean arrival at its
# strip's registers is within half a step of the latest strip's, or of the
# target if that is later.
proc balance_taps {taps delay_master report {target 0.0}} {
  set handle [open $report w]
  for {set round 1} {$round <= 8} {incr round} {
    set means {}
    dict for {strip tap} $taps {
      dict set means $strip [mean [lmap iterm [clock_sinks [output_net $tap]] { arrival $iterm }]]
    }
    set latest [tcl::mathfunc::max $target {*}[dict values $means]]
    puts $handle [format "round %d: %s" $round [join [lmap {strip at} $means { format "%s %.1f" $strip $at }] ", "]]
    set added 0
    set removed 0
    dict for {strip tap} $taps {
      set count [delay_count [expr {$latest - [dict get $means $strip]}]]
      set input [$tap findITerm A]
      if {$count > 0} {
        add_delay $input $count clock_delay_$strip $delay_master
        incr added $count
      } elseif {$count < 0} {
        incr removed [remove_delay $input [expr {-$count}]]
      }
    }
    estimate_parasitics -placement
    if {!$added && !$removed} {
      break
    }
  }
  dict for {strip tap} $taps {
    set times [lmap iterm [clock_sinks [output_net $tap]] { arrival $iterm }]
    puts $handle [format "%-8s %5d sinks %6.1f to %6.1f ps, mean %6.1f ps" $strip [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
  }
  close $handle
}

# partition clocks
# The tree builder put the partitions and the clock gates on a macro tree
# and padded the registers' tree to their insertion delay unevenly, so that
# the ungated registers spread from 360 to 885 ps. The partitions' clock
# pins are therefore taken off before the tree is built and hung on it
# afterwards.
set partition_pins {}
foreach inst [lsort -command compare_names [block_instances]] {
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend partition_pins $pin
}

# regional taps
# Even without the partitions the tree builder spread the ungated registers
# from 480 to 740 ps over the L, with the east strip 160 ps behind the
# middle channel. The clock sinks are therefore split into the five strips
# around the partitions, each strip gets a tap buffer at the centre of its
# sinks and its own tree, and the taps are balanced by hand below.
set root [[$block findBTerm clk] getNet]
set part_boxes [lmap inst [lsort -command compare_names [block_instances]] { $inst getBBox }]
set west_x [microns [[lindex $part_boxes 0] xMin]]
set east_x [microns [[lindex $part_boxes 4] xMax]]
set north_y [microns [[lindex $part_boxes 5] yMax]]
set middle_y [microns [expr {([[lindex $part_boxes 0] yMin] + [[lindex $part_boxes 0] yMax]) / 2}]]
set tap_sinks {}
set gate_pins {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[is_clock_gate [$iterm getInst]]} {
    $iterm disconnect
    lappend gate_pins $iterm
    continue
  }
  lassign [location $iterm] x y
  if {$x < $west_x} {
    set strip west
  } elseif {$x > $east_x} {
    set strip east
  } elseif {$y > $north_y} {
    set strip north
  } elseif {$y > $middle_y} {
    set strip middle
  } else {
    set strip south
  }
  dict lappend tap_sinks $strip $iterm
}
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set taps {}
dict for {strip sinks} $tap_sinks {
  set xs [lmap iterm $sinks { lindex [location $iterm] 0 }]
  set ys [lmap iterm $sinks { lindex [location $iterm] 1 }]
  set tap [odb::dbInst_create $block $tap_master clock_tap_$strip]
  $tap setLocation [dbu [mean $xs]] [dbu [mean $ys]]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $root
  set net [odb::dbNet_create $block clock_tap_${strip}_net]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  dict set taps $strip $tap
}
detailed_placement

# trees below the taps, pclk and the clock gates, which need a tree only if listed
set tree_nets [lmap strip [dict keys $taps] { string cat clock_tap_${strip}_net }]
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend tree_nets [[output_net $inst] getName]
  }
}
# Clusters are kept to 40 um, because the south strip's few free registers
# otherwise shared leaves 120 um long, whose routed slew reached 90 ps at the
# typical corner. Branches are buffered every 60 um: in top-route-3 two
# branch nets of the south tree drove 13 sinks each, registers among them,
# over 111 and 119 um of wire, and their registers' clock slew at the
# typical corner reached 72 ps.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -distance_between_buffers 60 \
  -repair_clock_nets -dont_use_dummy_load -clk_nets [join $tree_nets " "]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# long leaves
# The tree builder stops dividing a strip once a region holds fewer than
# 16 sinks, and the south strip's 91 registers, spread along 510 um of the
# spine, then hung on level-3 nets without leaf buffers: in top-route-4
# they drove 8 to 19 registers over up to 153 um, and after routing their
# registers' clock slew at the typical corner reached 71.7 ps (limit 60).
# The register and gate pins of every tree net whose pins span more than
# 60 um are therefore cut into groups of at most 40 um half perimeter, the
# tree builder's cluster diameter, and each group of two or more hangs on a
# buffer of its own at its centre, fed from the net. A single register stays
# on the net: on a buffer of its own, in_data_q[103]_reg, at the far west end
# of the south spine, came out 43.8 and 52.4 ps after the mean arrival in
# two routings of top-route-5 (budget 47.5 ps), as that buffer took the
# slow slew of the long net ahead of it.
proc half_perimeter_of {iterms} {
  set xs [lmap iterm $iterms { lindex [location $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [location $iterm] 1 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# cut at the widest gap along the longer side, until each group fits
proc sink_groups {iterms limit} {
  if {[llength $iterms] < 2 || [half_perimeter_of $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms { lindex [location $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [location $iterm] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $iterms { list $iterm [lindex [location $iterm] $axis] }]]
  set cut 1
  set widest -1.0
  for {set k 1} {$k < [llength $sorted]} {incr k} {
    set gap [expr {[lindex $sorted $k 1] - [lindex $sorted [expr {$k - 1}] 1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $k
    }
  }
  set low [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] { lindex $entry 0 }]
  set high [lmap entry [lrange $sorted $cut end] { lindex $entry 0 }]
  return [concat [sink_groups $low $limit] [sink_groups $high $limit]]
}

proc split_long_leaves {net_limit group_limit master report} {
  set block [ord::get_db_block]
  set handle [open $report w]
  puts $handle [format "%-48s %8s %5s %6s %6s  %s" net "span um" sinks groups single "spans of the buffered groups, um"]
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_register $inst] || [is_clock_gate $inst])} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2 || [half_perimeter_of [concat [list $driver] $sinks]] <= $net_limit} {
      continue
    }
    set groups [sink_groups $sinks $group_limit]
    set buffered {}
    foreach group $groups {
      if {[llength $group] > 1} {
        lappend buffered $group
      }
    }
    puts $handle [format "%-48s %8.1f %5d %6d %6d  %s" [$net getName] \
      [half_perimeter_of [concat [list $driver] $sinks]] [llength $sinks] [llength $buffered] \
      [expr {[llength $groups] - [llength $buffered]}] \
      [join [lmap group $buffered { format %.1f [half_perimeter_of $group] }]]]
    foreach group $buffered {
      while {[$block findInst clock_leaf_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master clock_leaf_$index]
      set x [mean [lmap iterm $group { lindex [location $iterm] 0 }]]
      set y [mean [lmap iterm $group { lindex [location $iterm] 1 }]]
      $buffer setLocation [dbu $x] [dbu $y]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set leaf [odb::dbNet_create $block clock_leaf_${index}_net]
      $leaf setSigType CLOCK
      [$buffer findITerm Y] connect $leaf
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf
      }
    }
  }
  close $handle
}
split_long_leaves 60.0 40.0 [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $reports/4_cts_leaves.txt
detailed_placement
estimate_parasitics -placement

# trunk from a buffer beside the port to the taps
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_buffer [odb::dbInst_create $block $tap_master clock_root_buffer]
$root_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [dbu 2.0]}]
$root_buffer setPlacementStatus PLACED
foreach iterm [$root getITerms] {
  $iterm disconnect
}
[$root_buffer findITerm A] connect $root
set trunk [odb::dbNet_create $block clock_trunk]
$trunk setSigType CLOCK
[$root_buffer findITerm Y] connect $trunk
dict for {strip tap} $taps {
  [$tap findITerm A] connect $trunk
}

# The clock gates were kept off the taps, as the tree builder gave them
# trees of their own that lost two of them. They and the partitions hang on
# the trunk through buffers of their own, the trunk's long branches get
# repeaters, and the taps, gates and partitions are then delayed to the
# latest arrival that any of them reaches without delay.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set gate_buffers [attach_to_trunk $trunk $gate_pins $buffer_master]
set partition_buffers [attach_to_trunk $trunk $partition_pins $buffer_master]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 150
estimate_parasitics -placement
set target 0.0
foreach pin [concat $gate_pins $partition_pins] offsets [concat [lmap pin $gate_pins { string cat gate_offset }] \
    [lmap pin $partition_pins { string cat partition_offset }]] {
  set target [expr {max($target, [arrival $pin] + [$offsets $pin])}]
}
balance_taps $taps $delay_master $reports/4_cts_taps.txt $target
set target [mean [lmap iterm [free_sinks $root] { arrival $iterm }]]
delay_to_target $gate_pins $gate_buffers gate_offset $target $delay_master $reports/4_cts_gates.txt
delay_to_target $partition_pins $partition_buffers partition_offset $target $delay_master \
  $reports/4_cts_partitions.txt
detailed_placement
estimate_parasitics -placement

# The port budgets count from the mean clock arrival at the registers,
# which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_partition_clocks $reports/4_cts_partition_clocks.txt

# timing repair
# Setup is repaired in the functional mode alone, because with the test
# inputs free the core reset and the scan enable form paths that no mode
# has. Hold is repaired in that mode, and then with the test inputs free
# and setup violations allowed, so that shift paths are covered too. The
# scan inputs' hold checks stand in every mode, and the chains cross
# branches of the tree, so they take about 6,000 buffers, more than the
# repair allows by default.
set test_ports [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
unset_case_analysis $test_ports
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 50
set_case_analysis 0 $test_ports
detailed_placement
optimize_mirroring
check_legal_placement 4_cts
global_connect
check_supplies
check_macros
estimate_parasitics -placement

# reports
set summary $reports/4_cts_summary.txt
check_constraints 4_cts
report_stage 4_cts
report_corner_timing $reports/4_cts_corners.txt
report_clock_arrivals $reports/4_cts_clock.txt
report_cells $reports/4_cts_cells.txt
write_summary $summary
save_layout_image $reports/4_cts.png
save_stage 4_cts
