set kit(dir) $::env(FLOW_HOME)/platforms/asap7
set kit(tech_lef) $kit(dir)/lef/asap7_tech_1x_201209.lef
set kit(site) asap7sc7p5t
set kit(macros) {fakeram_256x128 fakeram_256x64}

# corner names as the Liberty files end
set kit(corner,slow) SS
set kit(corner,typical) TT
set kit(corner,fast) FF

proc kit_vt_tag {vt} {
  return [string map {VT ""} $vt]
}

proc kit_cell_lefs {vts} {
  global kit
  set lefs {}
  foreach vt $vts {
    lappend lefs $kit(dir)/lef/asap7sc7p5t_28_[kit_vt_tag $vt]_1x_220121a.lef
  }
  foreach macro $kit(macros) {
    lappend lefs $kit(dir)/lef/$macro.lef
  }
  return $lefs
}

# the fakeram macros ship one typical view, used at every corner
proc kit_libs {vts corner} {
  global kit
  set tag $kit(corner,$corner)
  set libs {}
  foreach vt $vts {
    set dir $kit(dir)/lib/NLDM
    lappend libs \
      $dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $kit(macros) {
    lappend libs $kit(dir)/lib/NLDM/$macro.lib
  }
  return $libs
}
