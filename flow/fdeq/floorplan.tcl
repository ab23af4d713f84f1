source flow/lib/openroad.tcl
source flow/lib/scan.tcl

read_physical_views
read_block_lefs
read_timing_views
read_block_liberty slow

# the black boxes keep their elaboration parameters in the netlist, which the
# reader refuses, so they are dropped in a copy.
set handle [open $build/1_synth.v]
set netlist [read $handle]
close $handle
foreach name $blocks {
  regsub -all "$name #\\(\\s*(\\.\\w+\\(\[^)\]*\\),?\\s*)*\\)" $netlist $name netlist
}
set handle [open $build/1_synth_blocks.v w]
puts -nonewline $handle $netlist
close $handle
read_verilog $build/1_synth_blocks.v
link_design $design
read_constraints $sdc_func

# outline
# an L in a 616 x 248 um box whose north-east quarter belongs to the
# neighboring block. The core keeps two rows off the south and north edges
# and off the notch's floor, and runs up to the west and east edges and the
# notch wall, so that the partitions of the upper row can fill the leg.
set width 616
set height 248
set notch_x 308
set notch_y 124
set margin [expr {2 * $kit_row_height}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list 0 $margin $width $margin $width [expr {$notch_y - $margin}] \
    $notch_x [expr {$notch_y - $margin}] $notch_x [expr {$height - $margin}] 0 [expr {$height - $margin}]]
source $kit_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# partitions
# five on the lower leg from x = 56 with 10 um channels, three on the upper
# leg from x = 0 between the west edge and the notch wall. The rows are 12 um
# apart. Pins are on the south edges, so both rows are unrotated. Origins are
# on the pin layers' pitch and the site, which puts every pin on a top-level
# track.
#
# The south spine carries every horizontal wire of the lower row: the input
# and error spectra of the lanes east of a point and the output spectra of
# those west of it. With the upper row on the notch's floor the spine was
# 13.5 um high (375 M2, 281 M4 and 210 M6 tracks), and the first global route
# of top-route-3 crossed x = 280 um there with 512 nets, 211 of them on M4,
# whose 208 tracks left after the 25% adjustment were full. Both rows
# therefore stand 4.32 um higher, which gives the spine 17.82 um. The middle
# channel keeps its 11.88 um west of the notch; east of it, where only the
# upper row's output spectra run (155 nets at x = 400 to 580 um in the same
# route), it narrows to 6.82 um, and the north strip, whose cells fill 5% of
# it, to 20.66 um.
proc lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}

set parts [lsort -command compare_names [instances_of fdeq_part]]
set part_master [[lindex $parts 0] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]

set x_grid [dbu $kit_site_width]
set y_grid [dbu $kit_row_height]
set pin_layers {}
foreach mterm [$part_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set pin_layers [$layer getName] $layer
      }
    }
  }
}
dict for {name layer} $pin_layers {
  if {[$layer getDirection] eq "VERTICAL"} {
    set x_grid [lcm $x_grid [$layer getPitchX]]
  } else {
    set y_grid [lcm $y_grid [$layer getPitchY]]
  }
}

proc snap {microns grid {mode round}} {
  set steps [tcl::mathfunc::$mode [expr {double([dbu $microns]) / $grid}]]
  return [microns [expr {int($steps) * $grid}]]
}

set lower_channel 10.0
set south_spine 17.82
set middle_channel [snap 12.0 $y_grid floor]
set lower_y [snap [expr {$margin + $south_spine}] $y_grid ceil]
set lower_top [expr {$lower_y + $part_height}]
set upper_y [expr {$lower_top + $middle_channel}]
if {$upper_y < $notch_y || $lower_top > $notch_y - $margin - 5.0 || $upper_y + $part_height > $height - $margin} {
  utl::error FLW 104 "rows at y = $lower_y and $upper_y um do not fit the outline"
}
set upper_channel [snap [expr {min($lower_channel, ($notch_x - 3 * $part_width) / 2)}] $x_grid floor]
if {$upper_channel < 0} {
  utl::error FLW 100 "three partitions of $part_width um do not fit west of the notch"
}

set part_x {}
set x [snap 56.0 $x_grid]
for {set index 0} {$index < 5} {incr index} {
  lappend part_x $x
  set x [snap [expr {$x + $part_width + $lower_channel}] $x_grid]
}
set x 0.0
for {set index 5} {$index < 8} {incr index} {
  lappend part_x $x
  set x [snap [expr {$x + $part_width + $upper_channel}] $x_grid floor]
}

foreach inst $parts x $part_x {
  regexp {_([0-9]+)$} [$inst getName] -> index
  set y [expr {$index < 5 ? $lower_y : $upper_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
check_macros

if {[lindex $part_x 7] + $part_width > $notch_x || [lindex $part_x 4] + $part_width > $width} {
  utl::error FLW 101 "a partition reaches past the outline"
}

set handle [open $reports/2_floorplan_partitions.txt w]
puts $handle [format "partition %.3f x %.3f um, origins on %.3f x %.3f um" $part_width $part_height [microns $x_grid] [microns $y_grid]]
puts $handle [format "%-10s %9s %9s %9s %9s" instance x y east north]
foreach inst $parts {
  set box [$inst getBBox]
  puts $handle [format "%-10s %9.3f %9.3f %9.3f %9.3f" [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# channels as placed
proc gap {left right} {
  return [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
}
set core [$block getCoreArea]
set lower [lrange $parts 0 4]
set upper [lrange $parts 5 7]
puts $handle ""
puts $handle [format "%-34s %8s" channel um]
foreach left [lrange $lower 0 end-1] right [lrange $lower 1 end] {
  puts $handle [format "%-34s %8.3f" "[$left getName] to [$right getName]" [gap $left $right]]
}
foreach left [lrange $upper 0 end-1] right [lrange $upper 1 end] {
  puts $handle [format "%-34s %8.3f" "[$left getName] to [$right getName]" [gap $left $right]]
}
set lower_box [[lindex $lower 0] getBBox]
set upper_box [[lindex $upper 0] getBBox]
puts $handle [format "%-34s %8.3f" "middle channel" [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]]
puts $handle [format "%-34s %8.3f" "south spine, core to lower row" [microns [expr {[$lower_box yMin] - [$core yMin]}]]]
puts $handle [format "%-34s %8.3f" "north strip, upper row to core" [expr {$height - $margin - [microns [$upper_box yMax]]}]]
puts $handle [format "%-34s %8.3f" "west strip, edge to u_part_0" [microns [$lower_box xMin]]]
puts $handle [format "%-34s %8.3f" "east strip, u_part_4 to edge" [expr {$width - [microns [[[lindex $lower end] getBBox] xMax]]}]]
puts $handle [format "%-34s %8.3f" "u_part_7 to the notch wall" [expr {$notch_x - [microns [[[lindex $upper end] getBBox] xMax]]}]]
close $handle

# rows and taps
# rows stop a halo short of each partition
set halo 1.08
tapcell -distance 25 \
  -tapcell_master TAPCELL[kit_vt_suffix [lindex $vts 0]] \
  -endcap_master TAPCELL[kit_vt_suffix [lindex $vts 0]] \
  -halo_width_x $halo -halo_width_y $halo

# routing keep-outs
# only M7 crosses a partition. The abstract obstructs M1 to M6 over the
# partition's core, so the rest of its outline is obstructed here, leaving
# its pins and a short way into them open. A further 0.1 um outside the
# west, east and north edges is closed as well: in top-route-3 the detailed
# router left M2 and M4 wire ends 0.06 um from u_part_0's west edge, where
# the west strip's vertical wires run in the halo, and the markers stayed
# through the repair round and the ECO.
set pin_reach 0.5
set edge_keepout 0.1
foreach inst $parts {
  set box [$inst getBBox]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  foreach name {M1 M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $name]
    set open [odb::newSetFromRect 0 0 0 0]
    foreach obstruction [$part_master getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        set open [odb::orSet $open [odb::newSetFromRect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]]
      }
    }
    foreach mterm [$part_master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach pin_box [$mpin getGeometry] {
          if {[$pin_box getTechLayer] eq $layer} {
            set keep [odb::newSetFromRect [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
            set open [odb::orSet $open [odb::bloatSet $keep [dbu $pin_reach]]]
          }
        }
      }
    }
    set closed [odb::subtractSet [odb::newSetFromRect 0 0 [$part_master getWidth] [$part_master getHeight]] $open]
    set margin_dbu [dbu $edge_keepout]
    set die [$block getDieArea]
    set west [expr {max(0, $margin_dbu - $origin_x + [$die xMin])}]
    set east [expr {max(0, $margin_dbu - ([$die xMax] - $origin_x - [$part_master getWidth]))}]
    set width_dbu [$part_master getWidth]
    set height_dbu [$part_master getHeight]
    foreach {x0 y0 x1 y1} [list \
        [expr {-$margin_dbu + $west}] 0 0 $height_dbu \
        $width_dbu 0 [expr {$width_dbu + $margin_dbu - $east}] $height_dbu \
        [expr {-$margin_dbu + $west}] $height_dbu [expr {$width_dbu + $margin_dbu - $east}] [expr {$height_dbu + $margin_dbu}]] {
      if {$x1 > $x0} {
        set closed [odb::orSet $closed [odb::newSetFromRect $x0 $y0 $x1 $y1]]
      }
    }
    foreach rect [odb::getRectangles $closed] {
      odb::dbObstruction_create $block $layer \
        [expr {$origin_x + [$rect xMin]}] [expr {$origin_y + [$rect yMin]}] \
        [expr {$origin_x + [$rect xMax]}] [expr {$origin_y + [$rect yMax]}]
    }
  }
}

# pins
# spectra enter and leave on the lower leg, grouped by lane. Lanes of the
# lower row sit at the south end of an edge and those of the upper row at its
# north end, so that each lane faces the channel of its partition. Within a
# channel the lane that turns off first lies nearest the partitions, which
# keeps the lanes from crossing. APB is on the north edge of the west half,
# and clk and rst_n enter the south edge in the channel between P1 and P2,
# near the middle of all their sinks and below the trunk that feeds the
# middle channel.
proc port_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list -1 $name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem bit] && $stem eq $base} {
      lappend bits [list $bit $name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 102 "no port $base"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc bits {base first count} {
  return [lrange [port_bits $base] $first [expr {$first + $count - 1}]]
}

proc west_lane {lane} {
  return [concat [bits in_data [expr {32 * $lane}] 32] [bits err_data [expr {32 * $lane}] 32]]
}

proc scan_lane {lane} {
  return [concat [bits scan_in [expr {2 * $lane}] 2] [bits scan_out [expr {2 * $lane}] 2]]
}

proc east_lane {lane} {
  return [bits out_data [expr {40 * $lane}] 40]
}

set placed_pins {}
set pin_report [open $reports/2_floorplan_pins.txt w]
puts $pin_report [format "%-16s %-6s %-6s %5s %9s %9s %-16s %s" group edge layer pins from to first last]
proc place_row {group names edge start pitch} {
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set size [expr {$edge in {west east} ? {0.3 0.024} : {0.024 0.3}}]
  set position $start
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $::width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict set ::placed_pins $name $edge
    set position [expr {$position + $pitch}]
  }
  puts $::pin_report [format "%-16s %-6s %-6s %5d %9.3f %9.3f %-16s %s" $group $edge $layer [llength $names] \
    $start [expr {$position - $pitch}] [lindex $names 0] [lindex $names end]]
}

set pitch 0.144
set lower_west {}
foreach lane {4 3 2 1 0} {
  set lower_west [concat $lower_west [west_lane $lane]]
}
set control_west [concat in_valid in_first [port_bits in_exponent] err_valid err_first [port_bits err_frame] \
  scan_en test_mode [bits scan_in 16 3] [bits scan_out 16 3]]
set upper_west {}
foreach lane {7 6 5} {
  set upper_west [concat $upper_west [west_lane $lane]]
}
place_row "lanes 4 to 0" $lower_west west [expr {$margin + 1}] $pitch
place_row "control, test" $control_west west [expr {($lower_top + $margin) / 2}] $pitch
place_row "lanes 7 to 5" $upper_west west [expr {$notch_y - $margin - 1 - [llength $upper_west] * $pitch}] $pitch

set lower_east {}
foreach lane {0 1 2 3 4} {
  set lower_east [concat $lower_east [east_lane $lane]]
}
set control_east [concat out_valid out_first [port_bits out_frame]]
set upper_east {}
foreach lane {5 6 7} {
  set upper_east [concat $upper_east [east_lane $lane]]
}
place_row "lanes 0 to 4" $lower_east east [expr {$margin + 1}] $pitch
place_row "control" $control_east east [expr {($lower_top + $margin) / 2}] $pitch
place_row "lanes 5 to 7" $upper_east east [expr {$notch_y - $margin - 1 - [llength $upper_east] * $pitch}] $pitch

set apb [concat pclk presetn psel penable pwrite [port_bits paddr] [port_bits pwdata] [port_bits prdata] pready pslverr]
set apb_pitch 0.384
place_row "apb" $apb north [expr {$notch_x / 2 - [llength $apb] * $apb_pitch / 2}] $apb_pitch

# Each partition's chains pass through the top on pins straight below the
# partition's own scan pins, or above them for the upper row, because a
# functional-mode budget of 380 ps on those ports does not reach across the
# die.
set scan_mterm [$part_master findMTerm {scan_in[0]}]
set scan_box [lindex [[lindex [$scan_mterm getMPins] 0] getGeometry] 0]
set scan_offset [microns [expr {([$scan_box xMin] + [$scan_box xMax]) / 2}]]
set scan_pitch 0.288
foreach lane {0 1 2 3 4 5 6 7} x $part_x {
  place_row "scan, lane $lane" [scan_lane $lane] [expr {$lane < 5 ? "south" : "north"}] \
    [expr {$x + $scan_offset}] $scan_pitch
}

set clock_channel [expr {([lindex $part_x 1] + $part_width + [lindex $part_x 2]) / 2}]
place_row "clock, reset" {clk rst_n} south [expr {$clock_channel - 0.5}] 1.0
close $pin_report

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed_pins [$bterm getName]]} {
    utl::error FLW 103 "port [$bterm getName] has no place"
  }
}

# ties near their loads
repair_tie_fanout */TIELOx1[kit_vt_suffix [lindex $vts 0]]/L
repair_tie_fanout */TIEHIx1[kit_vt_suffix [lindex $vts 0]]/H

# a tie for a partition pin lands inside the partition, so the placer takes it
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach part $parts {
    set part_box [$part getBBox]
    if {[$box xMax] > [$part_box xMin] && [$box xMin] < [$part_box xMax]
        && [$box yMax] > [$part_box yMin] && [$box yMin] < [$part_box yMax]} {
      $inst setPlacementStatus NONE
    }
  }
}

# scan flip-flops
insert_scan_flops scan_en

# power grid
# rails on M1 and M2 and the stock M5 and M6 straps serve the top's own
# cells. M7 straps cross everything and join the partitions' M6 supply pins.
# M8 and M9 carry the supply from the chip's feed points, which lie on the M9
# straps: each rail has a strap every 40 um, VDD at x = 20 + 40 i and VSS
# 20 um east of it.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pdngen's offset places the centre of the first strap. M8 and M9 straps
# are at the kit's widest, 2.0 um; each rail has an M8 strap every 10 um and
# two M9 straps in each 40 um, the second 10 um east of the first. At 1.6 um
# with one M8 strap in 20 um and one M9 strap in 40 um, top-repair-1 showed
# 11.3 mV (1.62%) static drop on VDD at the clock root's delay cells on the
# south strip; the same database with its M8 and M9 straps widened to twice
# and two and a half times their width showed 6.8 mV (0.97%). No signal
# routes above M7, so the straps cost no routing tracks.
set strap_width 2.0
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {5 - $strap_width}] -pitch 10 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {20 - $strap_width}] -pitch 40 -offset 20 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {20 - $strap_width}] -pitch 40 -offset 30 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck's V6 and V8 spacing needs wider cut pitches than pdngen's own
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $blocks -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}
pdngen

# placement strips
# registers and clock gates are held to their strips by connection and by
# module: port registers by the ports they touch, spine registers by the
# partition pins they drive, and the other registers of a module with its
# strip. Combinational cells lose their module names in synthesis and stay
# free, like the core reset synchronizer, the registers that sample partition
# outputs and every buffer added later.
set strip {}
proc assign {inst name} {
  if {![dict exists $::strip $inst]} {
    dict set ::strip $inst $name
  }
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [driver_of [$bterm getNet]]
    if {$driver ne "NULL" && [is_register [$driver getInst]]} {
      assign [$driver getInst] [expr {[string match p* $name] ? "north" : "east"}]
    }
  } elseif {[regexp {^(in|err)_} $name]} {
    foreach iterm [loads_of [$bterm getNet]] {
      if {[is_register [$iterm getInst]]} {
        assign [$iterm getInst] west
      }
    }
  }
}

# a register that feeds partition pins of one lane; one that synthesis
# shares between lanes stays free
set lanes_of {}
foreach inst $parts {
  regexp {_([0-9]+)$} [$inst getName] -> lane
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin in {clk scan_en test_mode} || [string match scan_* $pin]} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "NULL" && [is_register [$driver getInst]]} {
      dict set lanes_of [$driver getInst] $lane 1
    }
  }
}
dict for {inst lanes} $lanes_of {
  if {[dict size $lanes] == 1} {
    assign $inst lane[dict keys $lanes]
  } else {
    dict set strip $inst free
  }
}

# A register that samples a partition's outputs stands under its pins. Left
# free, the tap read registers of lanes 2 to 4 were pulled 75 to 290 um west
# towards the return tree, and the router took their inputs round the
# partition through the channels.
foreach inst $parts {
  regexp {_([0-9]+)$} [$inst getName] -> lane
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [string match scan_* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach load [loads_of [$iterm getNet]] {
      if {[is_register [$load getInst]]} {
        assign [$load getInst] lane$lane
      }
    }
  }
}

foreach iterm [loads_of [[$block findBTerm pclk] getNet]] {
  assign [$iterm getInst] north
}

set modules {
  u_port_west west u_sequencer west u_energy west
  u_regfile north u_apb_bridge north u_apb_reset north
  u_out_delay east
}
foreach inst [$block getInsts] {
  set name [bare_name [$inst getName]]
  if {[$inst isBlock] || [$inst getPlacementStatus] ne "NONE"} {
    continue
  }
  foreach {prefix name_of_strip} $modules {
    if {[string match $prefix.* $name]} {
      assign $inst $name_of_strip
    }
  }
}

# The register file's relay and listen registers take the names of the
# top's nets. Their outputs reach every lane, so they stand at the middle of
# the lanes, under the notch's west corner. From the north strip the path to
# lane 4 crossed about 600 um and missed setup by 72 ps.
foreach inst [$block getInsts] {
  if {[is_register $inst] && [regexp {^(relay_|tap_listen)} [bare_name [$inst getName]]]} {
    assign $inst relay
  }
}

# a clock gate goes with most of the registers it clocks
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set votes {}
  foreach iterm [loads_of [buffer_output $inst]] {
    set load [$iterm getInst]
    if {[dict exists $strip $load]} {
      dict incr votes [dict get $strip $load]
    }
  }
  if {[dict size $votes]} {
    assign $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  }
}

# strips, in microns
set spine_top [expr {$lower_y - $halo}]
set middle_bottom [expr {$lower_top + $halo}]
set middle_top [expr {$upper_y - $halo}]
set east_x [expr {[lindex $part_x 4] + $part_width + $halo}]
set north_y [expr {$upper_y + $part_height + $halo}]
set core_top [expr {$height - $margin}]
set boxes [dict create \
  west [list 0 $margin [expr {[lindex $part_x 0] - $halo}] $lower_top] \
  east [list $east_x $margin $width [expr {$notch_y - $margin}]] \
  north [list 0 $north_y $notch_x $core_top] \
  relay [list [expr {$notch_x - 8.0}] $middle_bottom [expr {$notch_x + 22.0}] [expr {$notch_y - $margin}]]]

# each lane's spine registers stand under its partition's pins
set pin_first [$part_master getWidth]
set pin_last 0
foreach mterm [$part_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    set box [$mpin getBBox]
    set pin_first [expr {min($pin_first, [$box xMin])}]
    set pin_last [expr {max($pin_last, [$box xMax])}]
  }
}
set reach 5.0
foreach inst $parts x $part_x {
  regexp {_([0-9]+)$} [$inst getName] -> lane
  set left [expr {max(0, $x + [microns $pin_first] - $reach)}]
  set right [expr {$x + [microns $pin_last] + $reach}]
  if {$lane < 5} {
    dict set boxes lane$lane [list $left $margin $right $spine_top]
  } else {
    dict set boxes lane$lane [list $left $middle_bottom $right $middle_top]
  }
}

set handle [open $reports/2_floorplan_strips.txt w]
puts $handle [format "%-8s %9s %9s %9s %9s %7s" strip x0 y0 x1 y1 cells]
set grouped 0
dict for {name box} $boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  dict for {inst strip_name} $strip {
    if {$strip_name eq $name} {
      $group addInst $inst
      incr count
      incr grouped
    }
  }
  puts $handle [format "%-8s %9.3f %9.3f %9.3f %9.3f %7d" $name $x0 $y0 $x1 $y1 $count]
}
puts $handle [format "%-8s %47d" free [expr {[llength [$block getInsts]] - $grouped}]]
close $handle

check_supplies
report_cells $reports/2_floorplan_cells.txt
report_design_area
save_layout_image $reports/2_floorplan.png shown
save_stage 2_floorplan
