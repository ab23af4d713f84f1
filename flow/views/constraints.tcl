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

# the mode's constraints as the sign-off reads them, on the clock tree
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUTPUT)
report_worst_slack -max

# clock arrival at every reference pin, late and early
set handle [open $::env(VIEW_OUTPUT)]
set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $handle]]]
close $handle
set handle [open $::env(VIEW_ARRIVALS) w]
foreach words $pins {
  regexp {\{([^\}]+)\}\]$} $words -> name
  set pin [get_pins $name]
  puts $handle [format "%s %.4f %.4f" $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $handle
utl::info FLW 70 "$corner: [llength $pins] reference pins"

# slew that each input's driving cell gives its port
set handle [open $::env(VIEW_SLEWS) w]
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  set slews {}
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend slews [format %.4f [get_property $pin $property]]
  }
  puts $handle "[get_full_name $port] [join $slews]"
}
close $handle
