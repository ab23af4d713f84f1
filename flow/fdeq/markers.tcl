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
