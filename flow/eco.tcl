set corners {slow fast}
source [file dirname [info script]]/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source [file dirname [info script]]/levels/$level.tcl
source [file dirname [info script]]/procs.tcl

eco_open $build/5_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

if {!$eco_repair} {
  write_db $build/5_eco.odb
  puts "ECO no repair at this level"
  exit
}
# A level may leave the repair to the second round, which keeps the wires it does not change.
if {[info exists eco_first_round] && !$eco_first_round} {
  write_db $build/5_eco.odb
  puts "ECO no first round at this level: the second round repairs the routed database"
  exit
}

# EXTRACTED TIMING
eco_extract $build/5_eco_routed.spef
timing_summary ECO "routed"
report_checks -path_delay max -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -violators

eco_record $block
routing_layers $block
global_route -start_incremental -allow_congestion -congestion_iterations $eco_congestion_iterations

# SHIFT PATHS
# The functional constraints hold scan_en and test_mode at 0, and at the top the partitions'
# scan pins too, which leaves the scan links and the scan wires between partition pins and
# ports untimed here. In the seventeenth pass the top's worst hold at FF (-34.9 ps) was a link
# into the scan input of a hub register, and its worst slew (1.062 ns) the wire from a WAY's
# scan output to its port buffer. The repair sees both modes, as in the second round: the case
# analysis is taken off, and the setup of the scan ports and partition scan pins, judged in the
# shift mode at 10 ns, is not repaired here.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_en test_mode scan_in*}]
set_false_path -setup -to [get_ports scan_out*]
set partition_scan_pins [get_pins -quiet {u_way*/scan_out[*] u_lrn/scan_out[*] u_way*/scan_in[*] u_lrn/scan_in[*]}]
if {[llength $partition_scan_pins] > 0} {
  unset_case_analysis $partition_scan_pins
  set_false_path -setup -through $partition_scan_pins
}
timing_summary ECO "with the shift paths"

# REPAIR
# Hold repair comes last, so that setup repair cannot undo it. Unchanged cells are locked while
# the new and resized ones are legalized.
repair_design -max_utilization $eco_max_utilization
# Buffer removal needs the route tree of the net it would merge, which the incremental route of a
# routed database lacks: the LRN's repair stopped with RSZ-0074 on a fanout net whose route
# reached 1 of its 24 pins, and again with a crash in the same move.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $eco_max_utilization -skip_gate_cloning \
  -skip_buffer_removal

# LONG WIRES
# Drivers of nets longer than long_wire_length are sized up before the hold repair and again
# after it (size_long_wires, flow/procs.tcl).
set long_wire_drivers [size_long_wires $block]
puts "ECO $long_wire_drivers drivers of long wires sized up"

# The full reroute after the repair moves wires that the repair timed. In the third pass the LRN
# came out 17.7 ps short of hold at FF on the extractor's scan links after a repair to 6 ps, so
# a level may give the ECO a wider margin than the tree stage.
set eco_hold [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]
repair_timing -hold -hold_margin $eco_hold -max_utilization $eco_max_utilization -max_buffer_percent 40
# The hold repair's own buffers on long wires, and the halves of the nets it split, are sized up
# too, and the hold they then lose is repaired once more. In the seventeenth pass two BUFx2 hold
# buffers, one from the tree stage and one from this repair, drove 216.5 and 153.7 ps at SS into
# a pass-through register 170 um from the west edge (setup -234.8 ps at sign-off).
set long_wire_drivers [size_long_wires $block]
puts "ECO $long_wire_drivers drivers of long wires sized up after the hold repair"
if {$long_wire_drivers > 0} {
  repair_timing -hold -hold_margin $eco_hold -max_utilization $eco_max_utilization -max_buffer_percent 40
  puts "ECO [size_long_wires $block 1] drivers of long wires left small by the second hold repair"
}

set changed [eco_legalize $block]

# Every net on a new, resized or moved cell is routed again, and every net whose pins changed.
set touched [eco_touched $block $changed]
# Keeping the other nets' wires needs no more than the touched nets' detours, but new cells
# can land on them, and the router cannot route again a net that has no guide. On the WAY that
# left 1,049 nets open and 1.4 million violations, so a level can route every net again instead.
if {$eco_reroute eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO [llength $changed] cells new, resized or moved, [dict size $touched] nets routed again"

# With every net to route again, the incremental route's guides left the LRN's detailed router
# at 1,560 violations after 9 rounds, where the route stage's reached 79 after 4. Those nets
# get a whole global route with the route stage's overflow repair instead.
global_route -end_incremental -allow_congestion -congestion_iterations $eco_congestion_iterations \
  -congestion_report_file $build/5_eco_congestion.rpt
if {$eco_reroute eq "all"} {
  global_route -guide_file $build/5_eco.guide -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $build/5_eco_congestion.rpt
}

# The detailed router routes again every net that has a guide, so only the touched nets keep theirs.
set cleared 0
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    $net clearGuides
    incr cleared
  }
}
puts "ECO guides cleared on $cleared routed nets"

# DETAILED ROUTE
set detailed_started [clock seconds]
set violations [route_detailed $build/5_eco_drc.rpt $droute_end_iter]
puts "ECO detailed route took [expr {[clock seconds] - $detailed_started}] s"
puts "ECO $violations violations left by the detailed router"
puts "ECO took [expr {[clock seconds] - $started}] s"
write_db $build/5_eco.odb
