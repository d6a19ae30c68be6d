source [file dirname [info script]]/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)

read_db $build/3_place.odb
source $platform/setRC.tcl

# The model is written from the constraints without their port driver, because the driver would be
# counted into every arc of the model and the top would see every path 25 ps slower.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $build/$level.lef
write_timing_model -library_name ${level}_ss $build/${level}_ss.lib
