source flow/lib/openroad.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

read_db $::env(VIEW_SOURCE)
foreach file [kit_liberty $corner $vts] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty [kit_macro_liberty $macro]
}
source $kit_dir/setRC.tcl

# the clock alone, without drivers or port delays, because write_timing_model
# counts a clock driver into every arc and the top adds its own.
set sdc [open $sdc_func]
regexp -- {-period\s+([0-9.]+)} [read $sdc] -> period
close $sdc
create_clock -name clk -period $period [get_ports clk]

# the register files have a typical view only
foreach macro $macros {
  set_timing_derate -cell_delay -early 0.9 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.1 [get_lib_cells */$macro]
}

# wires by placement from 3_place on, the tree from 4_cts on, and the
# corner's extracted wires in the final database
regexp {(\d)_\w+\.odb$} $::env(VIEW_SOURCE) -> stage
if {$stage >= 6} {
  read_spef [file rootname $::env(VIEW_SOURCE)]_$corner.spef
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
