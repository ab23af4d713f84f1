yosys -import

source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
set build $::env(BUILD_DIR)
set primary_vt [lindex $vts 0]
set primary [kit_vt_suffix $primary_vt]

# the Liberty views, macros as black boxes
set liberty [kit_liberty slow $vts]
foreach macro $macros {
  lappend liberty [kit_macro_liberty $macro]
}
foreach file $liberty {
  read_liberty -lib $file
}
set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach cell [kit_dont_use $vts] {
  lappend dont_use_args -dont_use $cell
}

# hardened blocks of the level stay black boxes
set block_args {}
if {[info exists blocks]} {
  foreach block $blocks {
    lappend block_args --blackboxed-module $block
  }
}
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$block_args {*}$::env(RTL_FILES)
hierarchy -check -top $design
yosys proc

# lanes keep their own registers until mapping, since opt_merge joins equal
# registers of different lanes into one that drives the whole die
if {[info exists lane_modules]} {
  foreach module $lane_modules {
    setattr -mod -set keep_hierarchy 1 $module "${module}\$*"
  }
}

# registers that stay off the scan chains
foreach module $scan_exclude_modules {
  setattr -set scan_exclude 1 "$module/t:\$*dff*" "${module}\$*/t:\$*dff*"
}

# ABC's delay target is the period from the functional constraints less
# what the level keeps for flip-flops, uncertainty and wires
set sdc [open $sdc_func]
regexp -- {-period\s+([0-9.]+)} [read $sdc] -> period
close $sdc
set delay_target [expr {$period - $synth_margin}]

# Booth multipliers, and no generic ABC pass ahead of the mapping. State
# machines keep their RTL encoding: a one-hot recoding left unnamed copies
# of the old state bits, and the comparison with the RTL then paired none
# of the registers that the state decides.
synth -flatten -top $design -noabc -nofsm -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# register names survive mapping when each bit has its own wire
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_DLATCH*}

techmap -map $kit_dir/yoSys/cells_latch_[dict get $kit_vt_tag $primary_vt].v
dfflibmap -liberty [kit_sequential_liberty slow $primary_vt] {*}$dont_use_args
opt
setundef -zero

# ports driven by a small buffer and loaded by four buffer inputs
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2$primary"
puts $file "set_load 3.9"
close $file
abc -D $delay_target -constr $constraints {*}$liberty_args {*}$dont_use_args
setattr -mod -unset keep_hierarchy
flatten

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1$primary H -locell TIELOx1$primary L
insbuf -buf BUFx2$primary A Y
check -assert -mapped

# cell counts
proc cell_count {selection} {
  if {$selection eq ""} {
    return 0
  }
  set found [string trim [tee -q -s result.string select -list {*}$selection]]
  if {$found eq ""} {
    return 0
  }
  return [llength [split $found "\n"]]
}

set report [open $build/reports/1_synth_cells.txt w]
tee -q -o $build/reports/1_synth_stat.txt stat {*}$liberty_args
set stat [open $build/reports/1_synth_stat.txt]
set text [read $stat]
close $stat
regexp -- {Chip area for (?:top )?module '\\?[^']*':\s+([0-9.]+)} $text -> area
set macro_area 0
foreach macro $macros {
  if {[regexp -line -- "^\\s+\\d+\\s+(\\S+)\\s+$macro\$" $text -> part]} {
    set macro_area [expr {$macro_area + $part}]
  }
}

set macro_cells [lmap macro $macros { string cat t:$macro }]
if {[info exists blocks]} {
  lappend macro_cells {*}[lmap block $blocks { string cat t:$block }]
}
set sequential {t:DFF* t:SDF*}
set latches {t:DHL* t:DLL*}
set gates {t:ICG*}
set total [cell_count t:*_ASAP7_75t_*]
set logic [list t:*_ASAP7_75t_*]
foreach selection [concat $sequential $latches $gates] {
  lappend logic $selection %d
}
set logic [cell_count $logic]
puts $report [format "%-24s %8s" group cells]
puts $report [format "%-24s %8d" "standard cells" $total]
puts $report [format "%-24s %8d" "logic" $logic]
puts $report [format "%-24s %8d" "flip-flops" [cell_count $sequential]]
puts $report [format "%-24s %8d" "latches" [cell_count $latches]]
puts $report [format "%-24s %8d" "clock gates" [cell_count $gates]]
puts $report [format "%-24s %8d" "buffers and inverters" [cell_count {t:BUF* t:INV* t:HB*}]]
puts $report [format "%-24s %8d" "macros and blocks" [cell_count $macro_cells]]
foreach vt $vts {
  set count [cell_count t:*[kit_vt_suffix $vt]]
  puts $report [format "%-24s %8d  %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  foreach {name selection} [list flip-flops $sequential latches $latches "clock gates" $gates] {
    set count [cell_count [lmap s $selection { string cat $s [kit_vt_suffix $vt] }]]
    puts $report [format "%-24s %8d" "  $name" $count]
  }
}
puts $report [format "%-24s %8.1f" "standard cell area um2" [expr {$area - $macro_area}]]
puts $report [format "%-24s %8.1f" "macro area um2" $macro_area]
puts $report [format "%-24s %8d" "kept off scan" [cell_count a:scan_exclude]]
close $report

# the synchronizer stages by instance name
set file [open $build/1_synth_scan_exclude.txt w]
foreach line [split [string trim [tee -q -s result.string select -list a:scan_exclude]] "\n"] {
  puts $file [lindex [split $line /] end]
}
close $file

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# a hardened block's instances keep its parameters, which the timer
# cannot read: the defaults are the only values, so they are dropped
if {[info exists blocks]} {
  set netlist [open $build/1_synth.v]
  set text [read $netlist]
  close $netlist
  foreach block $blocks {
    set pattern [string map [list BLOCK $block] {\n( *)BLOCK #\(\n(?: *\.\w+\([^)]*\),?\n)+ *\)}]
    regsub -all $pattern $text "\n\\1$block" text
  }
  set netlist [open $build/1_synth.v w]
  puts -nonewline $netlist $text
  close $netlist
}
