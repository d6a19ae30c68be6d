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
# The views carry the shift paths too. With scan_en and test_mode held at 0, as the functional
# constraints hold them, the scan outputs behind their port gates had no arc at all, and the top
# left them unconstrained in both modes (fifth pass). The top's own modes hold the two pins.
unset_case_analysis [get_ports {scan_en test_mode}]

# VIEWS
# The top's tree reaches the clock pin early by the mean arrival at the registers inside, which
# is known once the block has its own tree.
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  # The obstructions cover the core only, which left the 2.16 um margin inside the block open:
  # the top's global router ran a pass-through bit 235 um on M2 in u_way2's margin ring. They
  # are widened to the whole block on every layer the block routes on. The threshold-implant
  # layers' obstructions follow the cells of each flavour, so every ECO that swaps a cell's
  # flavour changed them, and the top's database then held other masters than the final files
  # (macros check, fifth pass); they are widened to the whole block as well.
  source [file dirname [info script]]/levels/$level.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set full [format "RECT 0 0 %.3f %.3f ;" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set top_level [[[[ord::get_db] getTech] findLayer $max_routing_layer] getRoutingLevel]
  set stream [open $build/$level.lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set in_obs 0
  set layer ""
  set widened 0
  set out {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [string trim $line] eq "END"} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obs && [regexp {^(\s*)RECT } $line -> indent]} {
      set tech_layer [[[ord::get_db] getTech] findLayer $layer]
      if {$tech_layer ne "NULL" && [$tech_layer getRoutingLevel] <= $top_level} {
        set line "$indent$full"
        incr widened
      }
    }
    lappend out $line
  }
  set stream [open $build/$level.lef w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  puts "ABSTRACT $widened routing-layer and implant obstructions widened to the whole block"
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
