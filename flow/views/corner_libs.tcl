# ASAP7 Liberty of one corner, for openroad and sta

# The kit names its corners SS, TT and FF in the files and WC, TC and BC in
# the platform. The SRAMs have a typical view only, which serves every corner
# with the 10% derate of the constraints.
proc read_corner_libs {corner} {
  if {$corner ni {SS TT FF}} {
    error "corner $corner is not one of SS, TT, FF"
  }
  set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {L R SL} {
    lappend files $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
      $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  lappend files $dir/fakeram_256x128.lib $dir/fakeram7_256x32.lib
  foreach file $files {
    if {![file exists $file]} {
      error "missing Liberty $file"
    }
    read_liberty $file
  }
}
