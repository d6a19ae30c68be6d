# Second ECO round, on the database that the first round routed again in full.
#
# The first round repairs on the routed database, then routes every net again from a new global
# route, whose other detours move the wires it had timed: the WAY's repair reached +0.04 ps and
# came out at -200 ps, its hold repair reached +10 ps and came out at -48 ps. This round repairs on
# the new extraction, gives only the changed nets new guides, and routes every net again along its
# guide. Keeping the other nets' wires failed here: the detailed router's first round counted
# 450,000 violations on the LRN and 365,000 on the WAY with the kept wires, with or without their
# guides, where a whole route starts at about 15,000.
set corners {slow fast}
source [file dirname [info script]]/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source [file dirname [info script]]/levels/$level.tcl
source [file dirname [info script]]/procs.tcl

eco_open $build/5_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# A level may end its ECO with the first round (eco2_round 0).
if {!$eco_repair || ([info exists eco2_round] && !$eco2_round)} {
  write_db $build/5_eco2.odb
  puts "ECO2 no second round at this level"
  exit
}

# EXTRACTED TIMING
eco_extract $build/5_eco2_routed.spef
timing_summary ECO2 "routed"
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -violators

eco_record $block
routing_layers $block
global_route -start_incremental -allow_congestion -congestion_iterations $eco_congestion_iterations

# SCAN OUTPUT PORT BUFFERS
# The scan port gates are added after the ports are buffered, so each gated scan output is
# driven straight from its AND gate. A port buffer goes in between, as on every other output.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver ne "" && ![string match BUF* [$driver getName]]} {
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [$net getName] \
      -buffer_name [$bterm getName]_port_buffer -net_name [$bterm getName]_gated \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr port_buffers
  }
}
puts "ECO2 $port_buffers scan output port buffers"

# CLOCK GATES
# The tree stage sized each gate for 55 ps at SS on placement estimates, which keeps its flops
# under the 60 ps limit at TT; the routed wires are longer, so the sizes are checked again.
set resized [size_clock_gates $block 55]
puts "ECO2 $resized clock gate upsizing steps"

# REPAIR
repair_design -max_utilization $eco_max_utilization
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $eco_max_utilization -skip_gate_cloning \
  -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_utilization $eco_max_utilization -max_buffer_percent 20
timing_summary ECO2 "repaired (estimate)"

set changed [eco_legalize $block]

# NETS TO ROUTE AGAIN
# The incremental global route gives the new and changed nets their guides; every other net keeps
# the guide of the route that drew its wires. Then every wire goes, and the detailed router
# routes all nets along their guides.
set touched [dict size [eco_touched $block $changed]]
global_route -end_incremental -allow_congestion -congestion_iterations $eco_congestion_iterations \
  -congestion_report_file $build/5_eco2_congestion.rpt
set rerouted 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
puts "ECO2 [llength $changed] cells new, resized or moved, $touched of their nets\
  changed; $rerouted nets routed again along their guides, $unguided nets without a guide"

# DETAILED ROUTE
set detailed_started [clock seconds]
set violations [route_detailed $build/5_eco2_drc.rpt $droute_end_iter]
puts "ECO2 detailed route took [expr {[clock seconds] - $detailed_started}] s"
puts "ECO2 $violations violations left by the detailed router"
puts "ECO2 took [expr {[clock seconds] - $started}] s"
write_db $build/5_eco2.odb
