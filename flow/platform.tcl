set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
}

# SLOW CORNER
foreach flavor {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) { read_liberty $lib }
}
