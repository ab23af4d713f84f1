source flow/lib/openroad.tcl
source flow/lib/clock.tcl

# setup is repaired at the slow corner and hold at the fast one
load_stage 3_place {slow fast}
read_constraints $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing

# The kit estimates clock wires at 51 ohm/um, but the tree runs on M5
# with 19 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# register file clocks
# The tree builder gives the clock gates a tree of their own and balances
# it coarsely against the registers' tree. The register files' port gates
# (one sink each) are therefore taken off the clock before the tree is
# built and hung on the register tree afterwards, as are the other gates.
set block [ord::get_db_block]
set memory_gates {}
foreach inst [block_instances] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
      lappend memory_gates [list [$driver getInst] $iterm]
    }
  }
}
foreach pair $memory_gates {
  [[lindex $pair 0] findITerm CLK] disconnect
}

# clock tree
# The tree builder's dummy loads are looked up in the fast corner's
# library, where they have no layout, so they are left out.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
set root [[$block findBTerm clk] getNet]

# A register file clock pin takes 25 fF, which an ICGx1 drives with a
# 300 ps edge, so each gets a buffer beside the pin and the gate is
# moved next to it. Until it is balanced each gate hangs on the nearest
# net of the tree.
set index 0
foreach pair $memory_gates {
  lassign $pair gate pin
  lassign [location $pin] pin_x pin_y
  set side [expr {$pin_x < [microns [[$block getCoreArea] xCenter]] ? 1.0 : -1.0}]
  $gate setLocation [dbu [expr {$pin_x + 2.5 * $side}]] [dbu $pin_y]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
    -load_pins [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] \
    -location [list [expr {$pin_x + 1.0 * $side}] $pin_y] \
    -buffer_name memory_clock_buffer_$index -net_name memory_clock_$index
  [$gate findITerm CLK] connect [nearest_clock_net $root $pin_x $pin_y]
  incr index
}
estimate_parasitics -placement

# gated branches
# The register files are clocked 25 ps ahead of the registers. Their
# 50 ps of hold binds at the fast corner, while their write paths keep
# over 90 ps of setup slack and their read paths over 400.
set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gates $inst
  }
}
set leads {}
foreach pair $memory_gates {
  dict set leads [[lindex $pair 0] getName] 25.0
}
balance_clock_gates $root [lsort -command compare_names $gates] $leads BUFx12_ASAP7_75t_L 24.0 8.0 0.6 \
  $reports/4_cts_balance.txt
detailed_placement
estimate_parasitics -placement

# The port budgets count from the mean clock arrival at the registers,
# which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# timing repair
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_legal_placement 4_cts
global_connect
check_supplies
check_macros
estimate_parasitics -placement

# reports
set summary $reports/4_cts_summary.txt
check_constraints 4_cts
report_stage 4_cts
report_corner_timing $reports/4_cts_corners.txt
report_clock_arrivals $reports/4_cts_clock.txt
report_cells $reports/4_cts_cells.txt
write_summary $summary
save_layout_image $reports/4_cts.png
save_stage 4_cts
