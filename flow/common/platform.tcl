set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# standard cells of one corner, RVT first
proc corner_libs {corner} {
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# the SRAMs have one typical view, used at every corner
proc macro_lib {name} { return $::platform_dir/lib/NLDM/$name.lib }
proc macro_lef {name} { return $::platform_dir/lef/$name.lef }

# layouts and the layer map of the GDS
set layer_technology $platform_dir/KLayout/asap7.lyt
set cell_layouts {}
foreach vt {R L SL} {
  lappend cell_layouts $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
proc macro_gds {name} { return $::platform_dir/gds/$name.gds }

# cells that synthesis and repair must not use: weak drives, flops and
# latches without a scan twin, scan flops and clock gates (the flow places
# its own)
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*
  SDF* ICG*
}

set tap_master TAPCELL_ASAP7_75t_R
set tie_low {TIELOx1_ASAP7_75t_R L}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set fill_masters {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
