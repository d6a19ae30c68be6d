# One corner a session: with both loaded, the fast view would get the slow clock-to-output and
# hide hold misses at the top.
set corners $::env(VIEW_CORNER)
source [file dirname [info script]]/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set suffix [dict get {slow ss typical tt fast ff} $corners]

read_db $build/$::env(ABSTRACT_SOURCE).odb
source $platform/setRC.tcl

# PARASITICS
# A routed block is timed from its extracted parasitics, an earlier stage from estimates. They
# come before the constraints, which place the port budgets at the registers' clock arrival.
if {$::env(ABSTRACT_SOURCE) eq "6_final"} {
  read_spef $build/6_final.spef
} else {
  estimate_parasitics -placement
}
if {$::env(ABSTRACT_SOURCE) ne "3_place"} {
  set ::clock_tree_built 1
}

# CONSTRAINTS
# The model is written from the constraints without their port driver, because the driver would be
# counted into every arc of the model and the top would see every path 25 ps slower.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# VIEWS
# The top's tree reaches the clock pin early by the mean arrival at the registers inside, which
# is known once the block has its own tree.
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
if {$corners eq "slow" && $::env(ABSTRACT_SOURCE) ne "3_place"} {
  set times {}
  dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict for {corner time} $by_corner {
      lappend times [expr {$time * 1e12}]
    }
  }
  set stream [open $build/${level}_latency.txt w]
  puts $stream "clk slow [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]"
  close $stream
}
write_timing_model -library_name ${level}_$suffix $build/${level}_$suffix.lib
