# Liberty files of one corner for the hand-off views and their checks

# The LVT and SLVT cells of the corner, then the SRAMs, whose typical view serves every corner.
# Needs lib_dir and macro_masters from flow/settings.tcl.
proc view_lib_files {corner} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {LVT SLVT} {
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $::macro_masters {
    lappend files $::lib_dir/$master.lib
  }
  return $files
}
