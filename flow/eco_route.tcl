# Detailed route of an ECO round's database, in a process of its own, started by eco_route_retry.
#
# On a routed block whose kept wires stand beside new cells, the detailed router can stop some
# minutes in with DRT-1231 (a pin without an access point), on an unchanged cell next to a new
# one. The caller then names that cell in ECO_ROUTE_INSTS and starts this again from the same
# unrouted database: the wires of every net on the named cells are taken off, so that the router
# finds the pin's access again with those nets.
#
# Environment: LEVEL, ECO_ROUTE_IN (database before detailed route), ECO_ROUTE_OUT, ECO_ROUTE_DRC
# (router violation report), ECO_ROUTE_INSTS (cell names, one a line, in a file; may be empty).
source [file dirname [info script]]/levels/$::env(LEVEL).tcl
source [file dirname [info script]]/procs.tcl

read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
routing_layers $block

set freed 0
set stream [open $::env(ECO_ROUTE_INSTS)]
foreach name [split [string trim [read $stream]] "\n"] {
  if {$name eq ""} {
    continue
  }
  # The router names the cell as the database stores it, with its brackets escaped or not.
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
  }
  if {$inst eq "NULL"} {
    puts "ECO_ROUTE cell $name not found"
    exit 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
}
close $stream
puts "ECO_ROUTE wires taken off $freed nets on the cells named after DRT-1231"

# FRESH ROUTE
# With eco_route_mode fresh, every wire and guide is taken off and the block is routed as in the
# route stage. Kept wires left the WAY's router at 4,101 violations after seven rounds, and the
# ECO's own guides left the LRN's at 11,892 after two, where a fresh global route converges. The
# repair's wires move with it, so its timing is judged again at the final stage.
# The third and fourth rounds and the router cleanup change a few cells, so they keep the
# unchanged wires, unless a level sets eco3_route_mode for the third round.
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) >= 3} {
  set eco_route_mode kept
  if {$::env(ECO_ROUND) == 3 && [info exists eco3_route_mode]} {
    set eco_route_mode $eco3_route_mode
  }
}
if {[info exists ::env(ECO_ROUTE_MODE)]} {
  set eco_route_mode $::env(ECO_ROUTE_MODE)
}
if {[info exists eco_route_mode] && $eco_route_mode eq "fresh"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  set started [clock seconds]
  global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file [file rootname $::env(ECO_ROUTE_OUT)]_congestion.rpt
  puts "ECO_ROUTE fresh global route of $cleared nets took [expr {[clock seconds] - $started}] s"
}

set started [clock seconds]
set violations [route_detailed $::env(ECO_ROUTE_DRC) $droute_end_iter]
puts "ECO_ROUTE detailed route took [expr {[clock seconds] - $started}] s"
puts "ECO_ROUTE $violations violations left by the detailed router"
write_db $::env(ECO_ROUTE_OUT)
