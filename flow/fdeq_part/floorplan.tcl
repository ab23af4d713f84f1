source flow/lib/openroad.tcl
source flow/lib/scan.tcl

load_netlist
read_constraints $sdc_func

# core size
# The outline was frozen at the RTL freeze, when the core held the
# synthesized cells and the six register files at 54% utilization on whole
# rows and sites. Later RTL keeps it, so the utilization below is reported.
set utilization 0.54
set cell_area 0
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width 95.904
set core_height 96.120
set margin [expr {4 * $kit_row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

set handle [open $reports/2_floorplan_size.txt w]
puts $handle [format "standard cells  %8.1f um2" $cell_area]
puts $handle [format "macros          %8.1f um2" $macro_area]
puts $handle [format "target          %8.2f" $utilization]
puts $handle [format "core            %8.3f x %.3f um" $core_width $core_height]
puts $handle [format "die             %8.3f x %.3f um" $die_width $die_height]
puts $handle [format "utilization     %8.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $handle

# macros
# Two columns along the west and east edges, pin edges toward the middle.
# The LEF pins are on the west edge, so the west column is mirrored. The
# stores stand at the north ends, the tap banks below them.
proc find_macro {master pattern} {
  foreach inst [instances_of $master] {
    if {[string match $pattern [bare_name [$inst getName]]]} {
      return $inst
    }
  }
  utl::error FLW 30 "no $master instance matching $pattern"
}

set west [list \
  [find_macro fakeregfile_64x64 u_tap_bank.u_tap_0.*] \
  [find_macro fakeregfile_64x64 u_tap_bank.u_tap_1.*] \
  [find_macro fakeregfile_128x64 u_input_store.*]]
set east [list \
  [find_macro fakeregfile_64x64 u_tap_bank.u_tap_2.*] \
  [find_macro fakeregfile_64x64 u_tap_bank.u_tap_3.*] \
  [find_macro fakeregfile_64x64 u_error_store.*]]

# equal gaps in each column, the bottom macro on the core's south edge and
# the top one on its north edge; y on the M4 pitch puts the pins on track
proc place_column {column side orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set pitch 0.048
  set bottom [expr {ceil([microns [$core yMin]] / $pitch) * $pitch}]
  set top [microns [$core yMax]]
  set heights [lmap inst $column { microns [[$inst getMaster] getHeight] }]
  set gap [expr {($top - $bottom - [tcl::mathop::+ {*}$heights]) / ([llength $column] - 1)}]
  set y $bottom
  foreach inst $column height $heights {
    set width [microns [[$inst getMaster] getWidth]]
    set left [expr {$side eq "west" ? [microns [$core xMin]] : [microns [$core xMax]] - $width}]
    set y_track [expr {floor(min($y, $top - $height) / $pitch) * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $left $y_track] -orientation $orientation
    set y [expr {$y + $height + $gap}]
  }
}
place_column $west west MY
place_column $east east R0
check_macros

# rows and taps
# Rows stop a halo short of each macro. The kit's tap reaches 30 um, and
# a tap every 25 um in each row with end caps covers every cell.
set halo 1.08
tapcell -distance 25 \
  -tapcell_master TAPCELL[kit_vt_suffix LVT] \
  -endcap_master TAPCELL[kit_vt_suffix LVT] \
  -halo_width_x $halo -halo_width_y $halo

# pins
# Every signal pin is on the south edge in the order of the top's spines,
# one group after the other and buses in bit order, between the macro
# columns. Groups are kept four pitches apart.
set pin_groups {
  {in_valid in_first in_frame in_shift in_data}
  {err_valid err_first err_buffer err_frame err_shift err_group err_data err_drop}
  {out_valid out_data}
  {tap_valid tap_write tap_preset tap_index tap_wdata tap_done tap_rdata}
  {cfg_step}
  {scan_en test_mode scan_in scan_out}
  {clk rst_n}
}

proc port_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list -1 $name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem bit] && $stem eq $base} {
      lappend bits [list $bit $name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 31 "no port $base"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

set slots {}
set placed {}
foreach group $pin_groups {
  if {[llength $slots]} {
    lappend slots {} {} {} {}
  }
  foreach base $group {
    foreach name [port_bits $base] {
      lappend slots $name
      dict set placed $name 1
    }
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    utl::error FLW 32 "port [$bterm getName] has no place in the pin order"
  }
}

set first_x [expr {[microns [[[lindex $west 0] getBBox] xMax]] + 2 * $halo}]
set last_x [expr {[microns [[[lindex $east 0] getBBox] xMin]] - 2 * $halo}]
set pitch 0.048
set offset 0.012
set step [expr {floor(($last_x - $first_x) / ([llength $slots] - 1) / $pitch)}]
if {$step < 2} {
  utl::error FLW 33 "[llength $slots] pin slots do not fit on the south edge"
}
set center [expr {($first_x + $last_x) / 2}]
set start [expr {$center - ([llength $slots] - 1) * $step * $pitch / 2}]
set start [expr {$offset + round(($start - $offset) / $pitch) * $pitch}]
set handle [open $reports/2_floorplan_pins.txt w]
puts $handle [format "%-16s %10s %s" pin x layer]
set x $start
foreach name $slots {
  if {$name ne ""} {
    place_pin -pin_name $name -layer M5 -location [list $x 0.192] -pin_size {0.024 0.384} -force_to_die_boundary
    puts $handle [format "%-16s %10.3f M5" $name $x]
  }
  set x [expr {$x + $step * $pitch}]
}
close $handle

# ties near their loads
repair_tie_fanout */TIELOx1[kit_vt_suffix LVT]/L
repair_tie_fanout */TIEHIx1[kit_vt_suffix LVT]/H

# scan flip-flops
insert_scan_flops scan_en

# power grid
# Rails on M1 and M2 under M5 and M6 straps; the M6 straps are the block's
# supply pins, which the top joins from M7. Each register file draws about
# 8.3 mA (5.8 mW at 0.7 V) through its M4 pins, so a finer M5 grid covers
# the macros, with straps on every 1.08 um.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

check_supplies floorplan
check_macros
report_cells $reports/2_floorplan_cells.txt
report_design_area
save_layout_image $reports/2_floorplan.png shown
save_stage 2_floorplan
