# markers that the detailed router leaves against an obstruction

# In top-route-4 and top-route-5 the same marker stayed after the nets
# were routed a second time: an M6 wire of a repeater net in the channel
# between u_part_1 and u_part_2 ended 17 nm short of the keep-out at
# u_part_2's west edge (x 272.04 um, y 21.9 um), a spacing and end-of-line
# miss that the router's second pass made again on the same track. Each
# marker whose sources include an obstruction therefore gets a routing
# blockage on its layer, its box widened by the margin on every side, before
# its nets are routed again, so that no wire of theirs can end there.
# Returns the number of blockages added.
proc block_obstruction_markers {file margin} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set added 0
  set pattern {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  set markers [regexp -all -inline $pattern $text]
  if {[llength $markers] / 7 != [regexp -all -line {^violation type} $text]} {
    utl::error FLW 81 "[regexp -all -line {^violation type} $text] markers in $file, of which\
      [expr {[llength $markers] / 7}] could be read"
  }
  foreach {match sources x1 y1 x2 y2 layer_name} $markers {
    if {![string match *obstruction:* $sources]} {
      continue
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 80 "marker on an unknown layer $layer_name in $file"
    }
    odb::dbObstruction_create $block $layer [dbu [expr {$x1 - $margin}]] [dbu [expr {$y1 - $margin}]] \
      [dbu [expr {$x2 + $margin}]] [dbu [expr {$y2 + $margin}]]
    incr added
  }
  return $added
}

# The markers that top-route-4 and top-route-5 left at u_part_2's west
# edge sat at vias from M6 to M7: M7 runs over the partitions and is not
# closed at their edges, and a via on an M7 track just outside or inside
# the M6 keep-out put its M6 pad 17 nm from the keep-out (spacing and end
# of line) or into it (short), at x 272.02 to 272.11 um. M7 is therefore
# closed over each partition's west and east keep-out and the given band
# outside it, for the partition's height, so that no such via lands there.
# Returns the number of blockages added.
proc close_m7_at_partition_edges {keepout band} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set die [$block getDieArea]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set reach [dbu [expr {$keepout + $band}]]
    foreach {x0 x1} [list [expr {max([$die xMin], [$box xMin] - $reach)}] [$box xMin] \
        [$box xMax] [expr {min([$die xMax], [$box xMax] + $reach)}]] {
      if {$x1 > $x0} {
        odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
        incr added
      }
    }
  }
  if {!$added} {
    utl::error FLW 82 "no partition edge to close on M7"
  }
  return $added
}
