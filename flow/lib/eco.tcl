# procedures of an ECO on a routed database, shared by the levels

proc read_name_list {file} {
  set names {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $handle
  if {![llength $names]} {
    utl::error FLW 60 "$file holds no names"
  }
  return $names
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc count_instances_of {masters} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $masters} {
      dict incr counts $master
    }
  }
  return $counts
}

# truth tables
# A function of n inputs is an integer of 2^n bits. Liberty functions as
# OpenSTA prints them use only !, *, +, ^ and parentheses.

proc input_columns {count} {
  set rows [expr {1 << $count}]
  set columns {}
  for {set index 0} {$index < $count} {incr index} {
    set column 0
    for {set row 0} {$row < $rows} {incr row} {
      if {($row >> $index) & 1} {
        set column [expr {$column | (1 << $row)}]
      }
    }
    lappend columns $column
  }
  return $columns
}

proc names_in {function} {
  return [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
}

proc difference {items others} {
  return [lmap item $items { if {$item in $others} continue; set item }]
}

proc compile_function {function} {
  set expression [string map {! ~ * & + |} $function]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $values &]} expression
  return $expression
}

proc evaluate {expression values mask} {
  return [expr "($expression) & $mask"]
}

# every cell that the ECO may place: combinational, one output, a
# function of its inputs alone, in the given flavour and not dont-use;
# one cell, the smallest, stands for each function and pin list
proc eco_cell_choices {suffix dont_use} {
  set choices {}
  set seen {}
  foreach cell [get_lib_cells *$suffix] {
    set name [get_name $cell]
    if {[dict exists $seen $name] || [matches_any $name $dont_use]} {
      continue
    }
    dict set seen $name 1
    set inputs {}
    set outputs {}
    set other 0
    foreach pin [get_lib_pins -of_objects $cell] {
      switch [get_property $pin direction] {
        input { lappend inputs [get_name $pin] }
        output { lappend outputs $pin }
        default { incr other }
      }
    }
    if {$other || [llength $outputs] != 1 || ![llength $inputs]} {
      continue
    }
    set function [[lindex $outputs 0] function]
    if {$function eq "" || [llength [difference [lsort -unique [names_in $function]] $inputs]]} {
      continue
    }
    if {[llength $inputs] == 1 && [evaluate [compile_function $function] [dict create $inputs 2] 3] == 2} {
      continue
    }
    set key [list $function $inputs]
    set area [get_property $cell area]
    if {[dict exists $choices $key] && [dict get $choices $key area] <= $area} {
      continue
    }
    dict set choices $key [dict create master $name inputs $inputs output [get_name [lindex $outputs 0]] \
      expression [compile_function $function] area $area stages [stage_count $function $inputs]]
  }
  return [dict values $choices]
}

# one stage if the function falls in every input, as a single CMOS gate does
proc stage_count {function inputs} {
  set count [llength $inputs]
  set mask [expr {(1 << (1 << $count)) - 1}]
  set columns [input_columns $count]
  set expression [compile_function $function]
  foreach pin $inputs column $columns {
    set values {}
    foreach other $inputs other_column $columns {
      dict set values $other [expr {$other eq $pin ? $mask : $other_column}]
    }
    set high [evaluate $expression $values $mask]
    dict set values $pin 0
    set low [evaluate $expression $values $mask]
    if {$high & ~$low & $mask} {
      return 2
    }
  }
  return 1
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set found {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend found [linsert $rest 0 $item]
    }
  }
  return $found
}

proc combinations {items count} {
  if {$count == 0} {
    return [list {}]
  }
  if {[llength $items] < $count} {
    return {}
  }
  set first [lindex $items 0]
  set found {}
  foreach rest [combinations [lrange $items 1 end] [expr {$count - 1}]] {
    lappend found [linsert $rest 0 $first]
  }
  return [concat $found [combinations [lrange $items 1 end] $count]]
}

proc like_pins {pin_map} {
  set count 0
  dict for {pin source} $pin_map {
    incr count [expr {$pin eq $source}]
  }
  return $count
}

# Replacements of a cell by one allowed cell, or by an outer cell with
# one input driven by an inner cell, found by comparing truth tables.
# Each is a dict: cells (outer first, then inner), with master and
# pin_map (cell pin to the replaced cell's pin, or "joint" for the net
# between the two), and the stages that each replaced pin passes.
proc eco_equivalents {inputs function choices} {
  set count [llength $inputs]
  set mask [expr {(1 << (1 << $count)) - 1}]
  set columns {}
  foreach pin $inputs column [input_columns $count] {
    dict set columns $pin $column
  }
  set target [evaluate [compile_function $function] $columns $mask]
  set found {}

  # a single cell
  foreach choice $choices {
    if {[llength [dict get $choice inputs]] != $count} {
      continue
    }
    foreach order [permutations $inputs] {
      set values {}
      set pin_map {}
      foreach pin [dict get $choice inputs] source $order {
        dict set values $pin [dict get $columns $source]
        dict set pin_map $pin $source
      }
      if {[evaluate [dict get $choice expression] $values $mask] == $target} {
        set stages {}
        foreach pin $inputs {
          dict set stages $pin [dict get $choice stages]
        }
        lappend found [dict create cells [list [list master [dict get $choice master] pin_map $pin_map]] \
          stages $stages like [like_pins $pin_map] area [dict get $choice area]]
      }
    }
  }
  if {[llength $found]} {
    return $found
  }

  # an outer and an inner cell
  foreach outer $choices {
    set outer_count [llength [dict get $outer inputs]]
    set inner_count [expr {$count - $outer_count + 1}]
    if {$inner_count < 1} {
      continue
    }
    foreach inner $choices {
      if {[llength [dict get $inner inputs]] != $inner_count} {
        continue
      }
      foreach inner_sources [combinations $inputs $inner_count] {
        set direct [difference $inputs $inner_sources]
        set best {}
        foreach inner_order [permutations $inner_sources] {
          set values {}
          set inner_map {}
          foreach pin [dict get $inner inputs] source $inner_order {
            dict set values $pin [dict get $columns $source]
            dict set inner_map $pin $source
          }
          set joint [evaluate [dict get $inner expression] $values $mask]
          foreach joint_pin [dict get $outer inputs] {
            set others [lsearch -all -inline -exact -not [dict get $outer inputs] $joint_pin]
            foreach order [permutations $direct] {
              set values [dict create $joint_pin $joint]
              set outer_map [dict create $joint_pin joint]
              foreach pin $others source $order {
                dict set values $pin [dict get $columns $source]
                dict set outer_map $pin $source
              }
              if {[evaluate [dict get $outer expression] $values $mask] != $target} {
                continue
              }
              set like [expr {[like_pins $outer_map] + [like_pins $inner_map]}]
              if {$best ne "" && [dict get $best like] >= $like} {
                continue
              }
              set stages {}
              foreach pin $inputs {
                dict set stages $pin [expr {[dict get $outer stages] + ($pin in $inner_sources ? [dict get $inner stages] : 0)}]
              }
              set best [dict create \
                cells [list [list master [dict get $outer master] pin_map $outer_map] \
                  [list master [dict get $inner master] pin_map $inner_map]] \
                stages $stages like $like area [expr {[dict get $outer area] + [dict get $inner area]}]]
            }
          }
        }
        if {$best ne ""} {
          lappend found $best
        }
      }
    }
  }
  return $found
}

# worst setup slack at each input of an instance, most critical first
proc input_slacks {inst} {
  set slacks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack]} {
        set slack 1e9
      }
      lappend slacks [list [[$iterm getMTerm] getName] $slack]
    }
  }
  return [lsort -real -index 1 $slacks]
}

# Near-critical cells take the replacement whose most critical inputs
# pass the fewest stages; the others keep the most like pins.
proc choose_replacement {candidates slacks critical} {
  set order [lmap entry $slacks { lindex $entry 0 }]
  set ranked {}
  foreach candidate $candidates {
    set stages [lmap pin $order { dict get $candidate stages $pin }]
    set like [expr {-[dict get $candidate like]}]
    set total [tcl::mathop::+ {*}$stages]
    if {[lindex $slacks 0 1] < $critical} {
      set key [list {*}$stages $like [dict get $candidate area]]
    } else {
      set key [list $like $total [dict get $candidate area]]
    }
    lappend ranked [list $key $candidate]
  }
  return [lindex [lsort -command compare_keys $ranked] 0 1]
}

proc compare_keys {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x < $y} {
      return -1
    } elseif {$x > $y} {
      return 1
    }
  }
  return 0
}

# The cell that keeps the replaced cell's name is the one with more like
# pins, the outer one when both have as many. The other one is named
# NAME_split and the net between them NAME_joint.
proc replace_with_cells {inst replacement} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 61 "$name/[[$iterm getMTerm] getName] is not connected"
    }
    dict set nets [[$iterm getMTerm] getName] $net
    if {[$iterm isOutputSignal]} {
      set output $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set cells [dict get $replacement cells]
  set keep 0
  if {[llength $cells] == 2 && [like_pins [dict get [lindex $cells 1] pin_map]] > [like_pins [dict get [lindex $cells 0] pin_map]]} {
    set keep 1
  }
  odb::dbInst_destroy $inst
  if {[llength $cells] == 2} {
    set joint [odb::dbNet_create $block ${name}_joint]
    dict set nets joint $joint
  }
  set index 0
  foreach cell $cells {
    set master [$db findMaster [dict get $cell master]]
    set new [odb::dbInst_create $block $master [expr {$index == $keep ? $name : "${name}_split"}]]
    dict for {pin source} [dict get $cell pin_map] {
      [$new findITerm $pin] connect [dict get $nets $source]
    }
    foreach iterm [$new getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect [expr {$index == 0 ? $output : $joint}]
      }
    }
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    incr index
  }
}

# every instance of a banned master replaced by allowed cells of its own
# flavour; writes one line for each replaced instance
proc replace_banned_cells {banned dont_use critical file} {
  set block [ord::get_db_block]
  set targets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
      lappend targets $inst
    }
  }
  set handle [open $file w]
  puts $handle [format "%-36s %-26s %8s  %s" instance banned "slack" replacement]
  set choices {}
  set found {}
  foreach inst [lsort -command compare_names $targets] {
    set master [[$inst getMaster] getName]
    regexp {_ASAP7_75t_[A-Z]+$} $master suffix
    if {![dict exists $found $master]} {
      if {![dict exists $choices $suffix]} {
        dict set choices $suffix [eco_cell_choices $suffix $dont_use]
      }
      set cell [lindex [get_lib_cells */$master] 0]
      set inputs {}
      foreach pin [get_lib_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input"} {
          lappend inputs [get_name $pin]
        } elseif {[get_property $pin direction] eq "output"} {
          set function [$pin function]
        }
      }
      set candidates [eco_equivalents $inputs $function [dict get $choices $suffix]]
      if {![llength $candidates]} {
        utl::error FLW 62 "no allowed cell or pair of cells does what $master does"
      }
      dict set found $master $candidates
    }
    set slacks [input_slacks $inst]
    set replacement [choose_replacement [dict get $found $master] $slacks $critical]
    set name [$inst getName]
    replace_with_cells $inst $replacement
    set text [join [lmap cell [dict get $replacement cells] {
      set pins [join [lmap {pin source} [dict get $cell pin_map] { string cat $pin=$source }] ,]
      string cat [dict get $cell master] ( $pins )
    }] " "]
    puts $handle [format "%-36s %-26s %8.1f  %s" $name $master [lindex $slacks 0 1] $text]
  }
  close $handle
  return [llength $targets]
}

# state before the edits

proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

# what a net's wiring depends on: its pins and their cells' places
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend found [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    dict set pins [$net getName] [lsort $found]
  }
  return $pins
}

# added, removed, resized and moved instances, fill and decap aside, as
# scripts/eco_changes.py counts them
proc instance_changes {before} {
  set after [instance_places]
  set changes [dict create added 0 removed 0 resized 0 moved 0]
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      dict incr changes removed
    } elseif {[lindex [dict get $after $name] 0] ne [lindex $place 0]} {
      dict incr changes resized
    } elseif {[dict get $after $name] ne $place} {
      dict incr changes moved
    }
  }
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      dict incr changes added
    }
  }
  return $changes
}

proc check_change_share {changes before limit} {
  set share [expr {100.0 * [tcl::mathop::+ {*}[dict values $changes]] / [dict size $before]}]
  if {$share > $limit} {
    utl::error FLW 65 [format "the ECO changes %.2f%% of the instances (%s), over %g%%" $share $changes $limit]
  }
  return $share
}

# Cells that the ECO left alone are LOCKED for the legalizer, so that
# only new and resized cells move, and are PLACED again afterwards.
proc lock_unchanged {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# nets whose pins changed or moved since the snapshot
proc touched_nets {before} {
  set found {}
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend found $name
    }
  }
  return $found
}

proc estimate_nets {names} {
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      utl::error FLW 67 "net $name is not known to the timer"
    }
    est::estimate_parasitic_net $net
  }
}

proc destroy_signal_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# decap where it fits and plain fill elsewhere, each gap in the flavour
# of its neighbours' implant, as in the route stage
proc place_fill {vts} {
  set fill {}
  foreach vt $vts {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill ${name}[kit_vt_suffix $vt]
    }
  }
  filler_placement -prefix FILL_ $fill
}

# every row filled, as the rule deck wants
proc check_rows_filled {} {
  set block [ord::get_db_block]
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  if {$cell_area < $row_area - 0.01} {
    utl::error FLW 63 [format "%.2f um2 of the rows are left empty" [expr {$row_area - $cell_area}]]
  }
}

# post-route repair by flavour

proc faster_master {master banned} {
  if {[$master isSequential] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base flavour]} {
    return NULL
  }
  set name $base[dict get {R L L SL} $flavour]
  if {$name in $banned} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}

proc worst_arrival {pin} {
  return [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
}

# On the worst path below the margin, the slowest cell that has a faster
# flavour moves one flavour up (RVT to LVT, LVT to SLVT), until every
# endpoint meets the margin. A swap that leaves its cell under the hold
# margin is undone. A flavour swap keeps footprint and pins, so wires and
# parasitics stay valid. Returns the swapped instances and their masters,
# and writes one line for each swap.
proc swap_flavours {banned setup_margin hold_margin limit file} {
  set handle [open $file w]
  puts $handle [format "%-40s %-26s %s" instance was "is"]
  set swaps {}
  set tried {}
  for {set step 0} {$step < $limit} {incr step} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends] || [sta::time_sta_ui [[lindex $ends 0] slack]] >= $setup_margin} {
      close $handle
      return $swaps
    }
    set best ""
    set best_delay 0
    set path [[lindex $ends 0] path]
    set pins [lreverse [$path pins]]
    set previous ""
    foreach pin [lrange $pins [lsearch -exact $pins [[$path start_path] pin]] end] {
      if {$previous ne "" && [$pin is_driver] && ![$pin is_top_level_port]} {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set delay [expr {[worst_arrival $pin] - [worst_arrival $previous]}]
        if {$delay > $best_delay && ![dict exists $tried [$inst getName]]
            && [faster_master [$inst getMaster] $banned] ne "NULL"} {
          set best $inst
          set best_delay $delay
          set best_pin $pin
        }
      }
      set previous $pin
    }
    if {$best eq ""} {
      close $handle
      utl::warn FLW 68 "no cell on the worst path has a faster flavour"
      return $swaps
    }
    set old [$best getMaster]
    $best swapMaster [faster_master $old $banned]
    if {[get_property $best_pin slack_min] < $hold_margin} {
      $best swapMaster $old
      dict set tried [$best getName] 1
      continue
    }
    dict set swaps [$best getName] [[$best getMaster] getName]
    puts $handle [format "%-40s %-26s %s" [$best getName] [$old getName] [[$best getMaster] getName]]
  }
  close $handle
  utl::warn FLW 69 "flavour repair stopped after $limit swaps"
  return $swaps
}

# The swaps go into a fresh copy of the saved database, whose wires keep
# the router's patches.
proc swap_in_saved {file def swaps} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  dict for {name master} $swaps {
    [$block findInst $name] swapMaster [$db findMaster $master]
  }
  odb::write_db $db $file
  odb::write_def $block $def
  odb::dbDatabase_destroy $db
}
