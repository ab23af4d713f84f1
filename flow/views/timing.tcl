source flow/lib/openroad.tcl

set corner $::env(VIEW_CORNER)
set database $::env(VIEW_SOURCE)

read_db $database
source $kit_dir/liberty_suppressions.tcl
foreach file [kit_liberty $corner $vts] {
  read_liberty $file
}
foreach block $blocks {
  read_liberty $::env(VIEW_ABSTRACT)/${block}_$corner.lib
}
read_spef [file rootname $database]_$corner.spef

set ::clock_tree_built 1
read_constraints $::env(VIEW_MODEL_SDC)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_MODEL)

# Setup and hold of every input against each clock, with the on-chip
# variation of the constraints, because write_timing_model leaves derates
# out: late data and early clock for setup, early data and late clock for
# hold. Each counts from the port's input delay, as the model's own arcs.
set handle [open $::env(VIEW_CHECKS) w]
foreach port [all_inputs -no_clocks] {
  foreach edge {rise fall} {
    foreach {side check} {max setup min hold} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_check]} {
          continue
        }
        set path [$end path]
        set data [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[$path start_path] arrival]]}]
        set clock [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        set value [expr {$check eq "setup" ? $data + $margin - $clock : $clock + $margin - $data}]
        puts $handle [format "%s %s %s %s %.5f" [get_full_name $port] [get_name [$end target_clk]] $check $edge $value]
      }
    }
  }
}
close $handle

# The load of each input, smallest and largest: the model writes the
# largest alone, and the cells' pins have a range, whose smaller end the
# early paths see (the capturing clock for setup, the data for hold).
set handle [open $::env(VIEW_CAPACITANCES) w]
foreach port [all_inputs] {
  set name [get_full_name $port]
  sta::redirect_string_begin
  report_net -digits 4 $name
  set report [sta::redirect_string_end]
  if {[string first "\n $name input port" $report] < 0
      || ![regexp -line {^ Total capacitance: ([0-9.]+)(?:-([0-9.]+))?$} $report -> low high]} {
    utl::error FLW 71 "no load capacitance of input $name in: $report"
  }
  puts $handle [format "%s %.4f %.4f" $name $low [expr {$high eq "" ? $low : $high}]]
}
close $handle

# The model's output delays come from the late paths. The early paths
# are faster even without derates, because slews differ, so the offset of
# each output is written for the view that times hold.
unset_timing_derate
set handle [open $::env(VIEW_OUTPUTS) w]
foreach port [all_outputs] {
  foreach edge {rise fall} {
    set arrivals {}
    foreach side {max min} {
      foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        dict set arrivals $side [get_name [$end target_clk]] [sta::time_sta_ui [$end data_arrival_time]]
      }
    }
    if {![dict exists $arrivals max] || ![dict exists $arrivals min]} {
      continue
    }
    dict for {clock late} [dict get $arrivals max] {
      if {[dict exists $arrivals min $clock]} {
        puts $handle [format "%s %s %s %.5f" [get_full_name $port] $clock $edge [expr {$late - [dict get $arrivals min $clock]}]]
      }
    }
  }
}
close $handle

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
