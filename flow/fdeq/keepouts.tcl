# Routing keep-outs that the top's ECO adds before it routes again, for
# the two kinds of marker that its detailed router left through all of its
# iterations in eco-top-4 (runs/eco_top_4.rst).

# Supply shapes (wires and the shapes of their vias) by layer, in bins of
# 10 um, so that a keep-out can be cut back wherever it would overlap one:
# a keep-out stays clear of every supply shape.
set keepout_bin 10000
proc supply_shapes {layers} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} { set via [$wire getBlockVia] }
          lassign [$wire getViaXY] x y
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || $layer ni $layers} { continue }
            add_supply_shape shapes $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
          }
        } elseif {[$wire getTechLayer] in $layers} {
          add_supply_shape shapes [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        }
      }
    }
  }
  return $shapes
}

proc add_supply_shape {shapes_name layer x0 y0 x1 y1} {
  upvar $shapes_name shapes
  set bin $::keepout_bin
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict lappend shapes "$layer $i $j" [list $x0 $y0 $x1 $y1]
    }
  }
}

# a keep-out on a layer, less the supply shapes that it would overlap;
# returns the number of rectangles made
proc add_keepout {shapes layer x0 y0 x1 y1} {
  set bin $::keepout_bin
  set keep [odb::newSetFromRect $x0 $y0 $x1 $y1]
  set seen {}
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $shapes "$layer $i $j"]} { continue }
      foreach shape [dict get $shapes "$layer $i $j"] {
        lassign $shape a b c d
        if {$a >= $x1 || $c <= $x0 || $b >= $y1 || $d <= $y0 || $shape in $seen} { continue }
        lappend seen $shape
        set keep [odb::subtractSet $keep [odb::newSetFromRect $a $b $c $d]]
      }
    }
  }
  set made 0
  foreach rect [odb::getRectangles $keep] {
    lappend ::keepouts [odb::dbObstruction_create [ord::get_db_block] $layer \
      [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    incr made
  }
  return $made
}

# The keep-outs guide the router only and are taken out of the database once
# it has routed, so that the routed wires are judged against the design's
# own shapes. In the second run of eco-top-5 the router's one marker was a
# V6 cut of net _02384_ at x 55.968 to 55.996 um abutting the V6 band
# outside u_part_0's west keep-out (cut spacing to the band itself), and in
# make-signoff-1 all 5 markers were cuts inside the bands.
set keepouts {}
proc remove_keepouts {} {
  set removed 0
  foreach obstruction $::keepouts {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
  set ::keepouts {}
  return $removed
}

# Vias beside the partitions' keep-outs. The floorplan closes M1 to M6 for
# 0.1 um outside each partition's west, east and north edges. In eco-top-4 a
# VIA67 on the M7 track 0.044 um west of that keep-out at u_part_0 put its
# M6 enclosure 0.017 um from it (M6 spacing and end-of-line markers). The
# cut layers with an M6 enclosure, V5 and V6, are closed in a band of one M7
# pitch (0.064 um) outside the west and east keep-outs, so that no such via
# lands within spacing of them; wires still pass through the band. In
# make-signoff-1 the same bands on V2 to V6 and along the north edges as well
# left 5 markers of their own: the router put V2 and V4 cuts into them (4 cut
# shorts, 3 of them in the north bands, and a cut spacing), while no V5 or V6
# cut entered a band.
proc close_via_bands_beside_partitions {band_um report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set band [dbu $band_um]
  set m6 [$tech findLayer M6]
  set cuts [lmap name {V5 V6} {$tech findLayer $name}]
  if {"NULL" in $cuts} {
    utl::error FLW 81 "no cut layer V5 or V6"
  }
  set shapes [supply_shapes $cuts]
  set handle [open $report w]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    # the keep-out's extent: M6 obstructions of the block that touch the
    # partition's outline
    set x0 [$box xMin]; set x1 [$box xMax]; set y1 [$box yMax]
    foreach obstruction [$block getObstructions] {
      set rect [$obstruction getBBox]
      if {[$rect getTechLayer] ne $m6} { continue }
      if {[$rect xMax] < [$box xMin] - $band || [$rect xMin] > [$box xMax] + $band} { continue }
      if {[$rect yMax] < [$box yMin] || [$rect yMin] > [$box yMax] + $band} { continue }
      set x0 [expr {min($x0, [$rect xMin])}]
      set x1 [expr {max($x1, [$rect xMax])}]
      set y1 [expr {max($y1, [$rect yMax])}]
    }
    # an edge on the die's edge has no keep-out and no band
    if {$x1 == [$box xMax] || $y1 == [$box yMax]} {
      utl::error FLW 82 "no M6 keep-out outside the east or north edge of [$inst getName]"
    }
    set die [$block getDieArea]
    set y0 [$box yMin]
    set bands [list $x1 $y0 [expr {$x1 + $band}] $y1]
    if {$x0 < [$box xMin]} {
      lappend bands [expr {$x0 - $band}] $y0 $x0 $y1
    } elseif {$x0 != [$die xMin]} {
      utl::error FLW 84 "no M6 keep-out outside the west edge of [$inst getName]"
    }
    foreach cut $cuts {
      foreach {a b c d} $bands {
        incr added [add_keepout $shapes $cut $a $b $c $d]
      }
    }
    puts $handle [format "%-10s keep-out %10.3f %10.3f %10.3f, via bands %s" [$inst getName] \
      [microns $x0] [microns $x1] [microns $y1] [join [lmap cut $cuts {$cut getName}] ,]]
  }
  close $handle
  return $added
}

# Tracks beside supply straps. In eco-top-4 a signal net ran 101 um on the
# M7 track whose wire edge is 0.048 um from a 0.544 um VSS strap, where the
# kit's spacing table asks 0.072 um beside any wire wider than 0.032 um; the
# router kept it there through 30 iterations, as top-route-6's route stage
# had. On each layer named, every track whose minimum-width wire would sit
# closer to a supply strap than the table asks for the strap's width is
# closed along the strap with a keep-out of that wire's width, which itself
# needs only the minimum spacing.
proc close_tracks_beside_straps {layer_names min_length_um report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set shapes [supply_shapes [lmap name $layer_names {$tech findLayer $name}]]
  set handle [open $report w]
  set added 0
  foreach name $layer_names {
    set layer [$tech findLayer $name]
    set width [$layer getWidth]
    set half [expr {$width / 2}]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      utl::error FLW 83 "no track grid on $name"
    }
    set tracks [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
    set count 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} { continue }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $layer} { continue }
          if {$vertical} {
            set lo [$wire xMin]; set hi [$wire xMax]; set from [$wire yMin]; set to [$wire yMax]
          } else {
            set lo [$wire yMin]; set hi [$wire yMax]; set from [$wire xMin]; set to [$wire xMax]
          }
          set strap [expr {$hi - $lo}]
          if {$strap <= $width || $to - $from < [dbu $min_length_um]} { continue }
          set spacing [$layer getSpacing $strap [expr {$to - $from}]]
          foreach track $tracks {
            if {$track + $half <= $lo - $spacing} { continue }
            if {$track - $half >= $hi + $spacing} { break }
            set gap [expr {$track < $lo ? $lo - ($track + $half) : ($track - $half) - $hi}]
            if {$gap <= 0 || $gap >= $spacing} { continue }
            if {$vertical} {
              incr count [add_keepout $shapes $layer [expr {$track - $half}] $from [expr {$track + $half}] $to]
            } else {
              incr count [add_keepout $shapes $layer $from [expr {$track - $half}] $to [expr {$track + $half}]]
            }
          }
        }
      }
    }
    puts $handle [format "%-4s width %.3f um: %d keep-outs on tracks beside straps" $name [microns $width] $count]
    incr added $count
  }
  close $handle
  return $added
}
