set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(TEST_LEVEL)
set out $::env(TEST_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
if { $level == "fdeq" } {
  read_lef $out/fdeq_part.lef
}
read_verilog $out/$level.v
link_design $level

# outline
if { $level == "fdeq_part" } {
  initialize_floorplan -site asap7sc7p5t -die_area {0 0 96 96} -core_area {1.08 1.08 94.92 94.92}
} else {
  initialize_floorplan -site asap7sc7p5t -die_area {0 0 616 248} -core_area {0 0 616 248}
}
source $platform/openRoad/make_tracks.tcl

# macros
if { $level == "fdeq_part" } {
  place_macro -macro_name u_bank.u_tap_0 -location {3 1.1} -orientation MY
  place_macro -macro_name u_bank.u_tap_1 -location {3 31.1} -orientation MY
  place_macro -macro_name u_input_store.u_ram -location {3 61.1} -orientation MY
  place_macro -macro_name u_bank.u_tap_2 -location {84 1.1} -orientation R0
  place_macro -macro_name u_bank.u_tap_3 -location {84 31.1} -orientation R0
  place_macro -macro_name u_error_store.u_ram -location {84 61.1} -orientation R0
  set halo 2
} else {
  for {set p 0} {$p < 5} {incr p} {
    place_macro -macro_name u_part_$p -location [list [expr 56 + 106 * $p] 16] -orientation R0
  }
  for {set p 5} {$p < 8} {incr p} {
    place_macro -macro_name u_part_$p -location [list [expr 105.5 * ($p - 5)] 124] -orientation R0
  }
  create_blockage -region {308 124 616 248}
  set halo 1
}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
# the notch of the top's outline has no rows
if { $level == "fdeq" } {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    if { [[$row getBBox] yMax] <= 124000 } {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL [expr (308000 - $x) / $pitch] $pitch
  }
}
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(MACRO_ROWS_HALO_X) $halo
set ::env(MACRO_ROWS_HALO_Y) $halo
source $platform/openRoad/tapcell.tcl
set_routing_layers -signal M2-[expr { $level == "fdeq" ? "M7" : "M6" }]

# pins
set signal_pins {}
foreach term [[ord::get_db_block] getBTerms] {
  lappend signal_pins [$term getName]
}
if { $level == "fdeq_part" } {
  set_io_pin_constraint -region bottom:* -pin_names $signal_pins
} else {
  set_io_pin_constraint -region left:0-123 -pin_names [concat [get_ports in_*] [get_ports err_*]]
  set_io_pin_constraint -region right:0-123 -pin_names [get_ports out_*]
  set_io_pin_constraint -region top:0-300 -pin_names [get_ports p*]
  set_io_pin_constraint -region bottom:* -pin_names [concat [get_ports scan_*] [get_ports clk] [get_ports rst_n] [get_ports test_mode]]
}
if { $level == "fdeq_part" } {
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
} else {
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks
}

# cells
global_placement -density 0.7 -skip_initial_place
detailed_placement
write_db $out/$level.odb
if { $level == "fdeq_part" } {
  write_abstract_lef $out/fdeq_part.lef
}
