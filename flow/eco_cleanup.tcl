# Router cleanup after the last ECO round. The third round's router can end with a few
# violations between kept wires and new ones (the LRN's ended with 2 after 30 rounds). Every cell
# on a net in those violations has its nets routed again, with all other wires kept and no timing
# repair, so the netlist stays as the round left it.
source [file dirname [info script]]/levels/$::env(LEVEL).tcl
source [file dirname [info script]]/procs.tcl
set build $::env(BUILD_DIR)

read_db $build/5_eco3.odb
set block [ord::get_db_block]

# CELLS ON THE VIOLATING NETS
set names {}
set report $build/5_eco3_drc.rpt
if {[file exists $report]} {
  set stream [open $report]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [lsearch -exact $names [$inst getName]] < 0} {
        lappend names [$inst getName]
      }
    }
  }
  close $stream
}
puts "CLEANUP [llength $names] cells on the nets in router violations"
if {![llength $names]} {
  write_db $build/5_clean.odb
  file delete -force $build/5_clean_drc.rpt
  puts "CLEANUP nothing to route again"
  exit
}

# DETAILED ROUTE
set started [clock seconds]
set violations [eco_route_retry $build/5_eco3.odb $build/5_clean.odb $build/5_clean_drc.rpt 3 $names]
puts "CLEANUP detailed route took [expr {[clock seconds] - $started}] s"
puts "CLEANUP $violations violations left by the detailed router"
