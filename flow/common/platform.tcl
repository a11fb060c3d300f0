set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x64 fakeram_256x128 fakeram7_64x28}
set macro_lefs {}
foreach name $macro_names {
  lappend macro_lefs $lef_dir/$name.lef
}

# corners
set corner_tags {slow SS fast FF typical TT}

# the SLVT sequential library is never read, so no flop, latch or clock gate can come out in SLVT
proc corner_libs {corner} {
  global lib_dir macro_names corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    if {$vt ne "SLVT"} {
      lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
  }

  # the macros ship a typical view only, used at every corner with its own derate
  foreach name $macro_names {
    lappend files $lib_dir/$name.lib
  }
  return $files
}

# cells kept out of mapping and repair
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

# flops are mapped to cells that have a scan twin, then swapped to it in the database
set synth_dont_use [concat $repair_dont_use SDF* DFFASRHQN*]
