source flow/lib/openroad.tcl

load_stage 5_2_close {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]

# every row filled, as the rule deck wants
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
  utl::error FLW 51 [format "%.2f um2 of the rows are left empty" [expr {$row_area - $cell_area}]]
}

global_connect
check_legal_placement 6_final
check_supplies
check_macros

# database, DEF and netlist, written before extraction
save_stage 6_final
write_def $build/6_final.def
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical_only [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_only] $build/6_final.v

# parasitics
# The kit has one set of extraction rules, so every corner gets the same
# SPEF. Each is written under its corner's name, for the views too.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $build/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}

# reports
set summary $reports/6_final_summary.txt
check_constraints 6_final
report_stage 6_final
report_corner_timing $reports/6_final_corners.txt
report_clock_arrivals $reports/6_final_clock.txt
report_cells $reports/6_final_cells.txt
write_summary $summary
save_layout_image $reports/6_final.png

# GDS
# KLayout reads the DEF with the LEFs named in a run-time technology
# file, whose paths count from the DEF's folder. The register files have
# no GDS and stay empty cells.
set lefs [list [kit_tech_lef] {*}[kit_cell_lefs $vts]]
foreach macro $macros {
  lappend lefs [kit_macro_lef $macro]
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $kit_dir/KLayout/asap7.lyt --output $build/6_final.lyt \
  --lef-files {*}$lefs --reference-dir $build
set cell_gds {}
foreach vt $vts {
  lappend cell_gds $kit_dir/gds/asap7sc7p5t_28_[dict get $kit_vt_tag $vt]_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def \
  -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/6_final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build/logs/6_final_gds.log
