# Full scan by odb edits. Flip-flops become SDFH cells after the floorplan,
# and the chains are stitched by location once the cells are placed.

proc bare_name {name} {
  return [string map {\\ ""} $name]
}

proc scan_excluded {} {
  set names {}
  set handle [open $::build/1_synth_scan_exclude.txt]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
      dict set names [bare_name [string trim $line]] 1
    }
  }
  close $handle
  return $names
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 20 "no port $name"
  }
  return [$bterm getNet]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# replace an instance by one of another master under the same name,
# keeping its connections; extra pins are connected by the caller
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    set iterm [$new findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 21 "[$master getName] has no pin $pin for $name"
    }
    $iterm connect $net
  }
  if {$status ne "NONE"} {
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
  }
  return $new
}

# DFFHQNx<n> becomes SDFHx<n> of the same flavour; both have QN = !D
proc insert_scan_flops {enable} {
  set db [ord::get_db]
  set excluded [scan_excluded]
  set enable_net [port_net $enable]
  set swapped 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([0-9])(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size suffix]} {
      continue
    }
    if {[dict exists $excluded [bare_name $name]]} {
      incr kept
      continue
    }
    set master [$db findMaster SDFHx$size$suffix]
    if {$master eq "NULL"} {
      utl::error FLW 22 "no scan flip-flop SDFHx$size$suffix"
    }
    set new [replace_master $inst $master]
    [$new findITerm SE] connect $enable_net
    incr swapped
  }
  set other 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![dict exists $excluded [bare_name [$inst getName]]]} {
      utl::warn FLW 23 "[$inst getName] ($master) has no scan twin"
      incr other
    }
  }
  if {$other} {
    utl::error FLW 24 "$other flip-flops cannot be scanned"
  }
  utl::info FLW 25 "$swapped flip-flops replaced by scan flip-flops, $kept kept off scan"
  return $swapped
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are split by x into chains of equal length, and each chain runs
# up and down columns of equal count, so that it starts and ends at the
# south edge where its ports are.
proc order_scan_chains {count columns members} {
  set flops {}
  foreach inst $members {
    lappend flops [list {*}[instance_center $inst] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set order {}
    set size [llength $members]
    for {set column 0} {$column < $columns} {incr column} {
      set part [lrange $members [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
      if {$column % 2} {
        set part [lsort -integer -decreasing -index 1 $part]
      } else {
        set part [lsort -integer -index 1 $part]
      }
      foreach flop $part {
        lappend order [lindex $flop 2]
      }
    }
    lappend chains $order
  }
  return $chains
}

# Flops are split by y into bands of equal length, and each chain runs
# east through the south half of its band and back west through the north
# half, so that it starts and ends at the west edge where its ports are.
proc order_scan_loops {count columns members} {
  set flops {}
  foreach inst $members {
    lappend flops [list {*}[instance_center $inst] $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set order {}
    foreach members [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] \
            direction {-increasing -decreasing} {
      set members [lsort -integer $direction -index 0 $members]
      set size [llength $members]
      for {set column 0} {$column < $columns} {incr column} {
        set part [lrange $members [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
        set part [lsort -integer [expr {$column % 2 ? "-decreasing" : "-increasing"}] -index 1 $part]
        foreach flop $part {
          lappend order [lindex $flop 2]
        }
      }
    }
    lappend chains $order
  }
  return $chains
}

# the constant that drives an output port in the RTL is cut off, with any
# buffer between them
proc free_output_port {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dangling $driver
    }
  }
  return $net
}

proc remove_dangling {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
      lappend outputs $net
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && ![llength [$net getBTerms]]} {
      foreach driver $drivers {
        remove_dangling $driver
      }
    }
  }
}

# Each SDFH stores the inverse of its QN, so every hop inverts. A chain of
# odd length gets an inverter ahead of its scan output, so that every chain
# shifts its input out unchanged. The report gives each flip-flop's stored
# value relative to the bit shifted in. Without a list of flip-flops every
# scan flip-flop is stitched; a level with several clocks calls this once
# for each clock with its own flip-flops.
proc stitch_scan_chains {inputs outputs inverter file {flops {}} {order order_scan_chains}} {
  set block [ord::get_db_block]
  if {![llength $flops]} {
    foreach inst [$block getInsts] {
      if {[is_scan_flop $inst]} {
        lappend flops $inst
      }
    }
  }
  set chains [$order [llength $inputs] 8 $flops]
  set excluded [scan_excluded]
  set handle [open $file w]
  puts $handle [format "%-6s %-8s %-9s %s" chain position inverted instance]
  set index 0
  foreach chain $chains input $inputs output $outputs {
    set net [port_net $input]
    set tag [string map {[ _ ] ""} $output]
    set inverted 0
    set position 0
    foreach inst $chain {
      if {[dict exists $excluded [bare_name [$inst getName]]]} {
        utl::error FLW 26 "[$inst getName] is kept off scan but is on chain $index"
      }
      [$inst findITerm SI] connect $net
      puts $handle [format "%-6d %-8d %-9d %s" $index $position $inverted [bare_name [$inst getName]]]
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_chain_${tag}_$position]
        $qn connect $net
      }
      set inverted [expr {!$inverted}]
      incr position
    }
    set port [free_output_port $output]
    if {$inverted} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $inverter] scan_inverter_$tag]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $port
      $inst setLocation {*}[[lindex $chain end] getLocation]
      $inst setPlacementStatus PLACED
    } else {
      [$block findBTerm $output] connect $net
      odb::dbNet_destroy $port
    }
    puts $handle "# chain $index: $input to $output, $position flip-flops, [expr {$inverted ? {inverter ahead of the output} : {no inverter}}]"
    utl::info FLW 27 "scan chain $index: $input to $output, $position flip-flops"
    incr index
  }
  close $handle
}
