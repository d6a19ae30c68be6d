# One corner a session: with both loaded, the fast view would get the slow clock-to-output and
# hide hold misses at the top.
set corners $::env(VIEW_CORNER)
source [file dirname [info script]]/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set suffix [dict get {slow ss fast ff} $corners]

read_db $build/$::env(ABSTRACT_SOURCE).odb
source $platform/setRC.tcl

# The model is written from the constraints without their port driver, because the driver would be
# counted into every arc of the model and the top would see every path 25 ps slower.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

estimate_parasitics -placement
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_timing_model -library_name ${level}_$suffix $build/${level}_$suffix.lib
