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

# CORNERS
# Floorplan and placement time SS alone. The stages from the clock tree on set corners to
# {slow fast} before this file, so that setup is repaired at SS and hold at FF in one session.
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavor {LVT RVT SLVT} {
    read_liberty {*}$option $lib_dir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
    read_liberty {*}$option $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
  }

  # The SRAMs have only a typical view, which stands for both corners.
  foreach macro {fakeram_256x128 fakeregfile_64x64} {
    read_liberty {*}$option $lib_dir/$macro.lib
  }

  # A partition's view of the corner is written beside its slow one.
  if {[info exists ::env(EXTRA_LIBS)]} {
    foreach lib $::env(EXTRA_LIBS) {
      set view [string map [list _ss.lib _[string tolower $tag].lib] $lib]
      if {![file exists $view]} {
        puts "PLATFORM no $corner view $view, taking $lib"
        set view $lib
      }
      read_liberty {*}$option $view
    }
  }
}
