# post-route repair of hold by flavour, shared by the closing stages; it
# uses the ECO procedures of flow/lib/eco.tcl and net_driver of
# flow/lib/clock.tcl

proc slower_master {master} {
  if {[$master isSequential] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> base flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster $base[dict get {SL L L R} $flavour]]
}

# worst slack of the worst path, in ps; the timer's own worst slack read
# -1054.9 ps of setup with no failing path after flavour swaps in the
# closing stage of top-route-7, so the paths are asked instead
proc worst_path_slack {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return 1e30
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# the instance that drives a register's clock pin
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "NULL"} {
        return [$driver getInst]
      }
    }
  }
  return NULL
}

# On the worst hold path below the margin, a cell moves one flavour down
# (SLVT to LVT, LVT to RVT): the cells of the data path first, then the
# buffer that drives the launching register's clock, for paths that run
# from a register's output straight into the next one's scan input. A swap
# stays only if the worst hold slack of the design rises and the worst
# setup slack stays at or above the lesser of the setup margin and its
# value before. Returns the swapped instances and their masters, and writes
# one line for each swap.
proc swap_flavours_for_hold {setup_margin hold_margin limit file} {
  set handle [open $file w]
  puts $handle [format "%-40s %-26s %-26s %s" instance was "is" "hold ps before and after"]
  set swaps {}
  set tried {}
  for {set step 0} {$step < $limit} {incr step} {
    set ends [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    set hold [sta::time_sta_ui [[lindex $ends 0] slack]]
    if {$hold >= $hold_margin} {
      break
    }
    set setup [worst_path_slack max]
    set path [[lindex $ends 0] path]
    set start [[$path start_path] pin]
    set candidates {}
    set pins [lreverse [$path pins]]
    foreach pin [lrange $pins [expr {[lsearch -exact $pins $start] + 1}] end] {
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        lappend candidates [[sta::sta_to_db_pin $pin] getInst]
      }
    }
    if {![$start is_top_level_port]} {
      set launch [[sta::sta_to_db_pin $start] getInst]
      set driver [clock_driver $launch]
      if {$driver ne "NULL"} {
        lappend candidates $driver
      }
    }
    set swapped 0
    foreach inst $candidates {
      set old [$inst getMaster]
      set slower [slower_master $old]
      if {$slower eq "NULL" || [dict exists $tried [$inst getName]]} {
        continue
      }
      $inst swapMaster $slower
      set hold_after [worst_path_slack min]
      set setup_after [worst_path_slack max]
      if {$hold_after > $hold && $setup_after >= min($setup, $setup_margin)} {
        dict set swaps [$inst getName] [$slower getName]
        puts $handle [format "%-40s %-26s %-26s %.1f %.1f" [$inst getName] [$old getName] \
          [$slower getName] $hold $hold_after]
        set swapped 1
        break
      }
      $inst swapMaster $old
      dict set tried [$inst getName] 1
    }
    if {!$swapped} {
      close $handle
      utl::warn FLW 70 [format "no flavour swap raises the worst hold slack of %.1f ps" $hold]
      return $swaps
    }
  }
  close $handle
  return $swaps
}
