set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_site asap7sc7p5t
set kit_row_height 0.27
set kit_site_width 0.054

# cell suffix of each threshold flavour
set kit_vt_tag [dict create LVT L RVT R SLVT SL]

# the corners as the Liberty file names spell them
set kit_corner_name [dict create slow SS typical TT fast FF]

proc kit_vt_suffix {vt} {
  return _ASAP7_75t_[dict get $::kit_vt_tag $vt]
}

# the large groups come first, because ABC drops a leading library with
# too few cell classes from its merged view
proc kit_liberty {corner vts} {
  set name [dict get $::kit_corner_name $corner]
  set files {}
  foreach vt $vts {
    foreach {group date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
      lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${name}_nldm_${date}.lib.gz
    }
    lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
  }
  return $files
}

proc kit_sequential_liberty {corner vt} {
  set name [dict get $::kit_corner_name $corner]
  return $::kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
}

proc kit_tech_lef {} {
  return $::kit_dir/lef/asap7_tech_1x_201209.lef
}

proc kit_cell_lefs {vts} {
  set files {}
  foreach vt $vts {
    lappend files $::kit_dir/lef/asap7sc7p5t_28_[dict get $::kit_vt_tag $vt]_1x_220121a.lef
  }
  return $files
}

# the kit's register files have a typical view only
proc kit_macro_lef {macro} {
  return $::kit_dir/lef/$macro.lef
}

proc kit_macro_liberty {macro} {
  return $::kit_dir/lib/NLDM/$macro.lib
}

# cells kept out of mapping and repair: the small xp sizes crowd pin access,
# DFFHQx4 has no scan twin, and the scan step places SDFH and ICG itself
proc kit_dont_use {vts} {
  set cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}
  if {"SLVT" in $vts} {
    foreach family {DFF DHL DLL} {
      lappend cells ${family}*[kit_vt_suffix SLVT]
    }
  }
  return $cells
}
