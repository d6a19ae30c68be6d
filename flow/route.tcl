set corners {slow fast}
source [file dirname [info script]]/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source [file dirname [info script]]/levels/$level.tcl
source [file dirname [info script]]/procs.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set started [clock seconds]

# CELLS THAT FOLLOW THEIR REGISTER
# Buffers and inverters between a named register and its port buffer stand beside the register.
# The top's placement puts those of the pass-through in the hub, 150 um from both ends, since
# the hub's region claims every cell without a name of its own.
proc follow_driver {inst} {
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [$load isFixed] || [string match {output*} [$load getName]]
          || ![regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        continue
      }
      $load setLocation {*}[$inst getLocation]
      incr ::followers
      follow_driver $load
    }
  }
}
set followers 0
foreach pattern $follow_registers {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      follow_driver $inst
    }
  }
}
if {$followers > 0} {
  set_placement_padding -global -left 1 -right 1
  detailed_placement -max_displacement $legalize_displacement
  set_placement_padding -global -left 0 -right 0
  check_placement
}
puts "ROUTE $followers cells moved beside their register"

# CLOCK NETS WITHOUT THE TREE'S SPACING RULE
# The tree builder gives its root nets a non-default rule (double spacing on ASAP7). A level can
# name nets that route without it, where they cross crowded pin channels.
if {[info exists plain_clock_nets]} {
  foreach name $plain_clock_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ROUTE no net $name to route without its non-default rule"
    }
    $net setNonDefaultRule NULL
    puts "ROUTE $name routes without the tree's non-default rule"
  }
}

# GLOBAL ROUTE
# The macro row leaves M5 nearly unused in a partition, so it keeps more of its tracks.
routing_layers $block
global_route -guide_file $build/5_route.guide -congestion_iterations $congestion_iterations -verbose -allow_congestion \
  -congestion_report_file $build/5_route_congestion.rpt
puts "ROUTE global route took [expr {[clock seconds] - $started}] s"
write_db $build/5_1_grt.odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# REPAIR ON GLOBAL ROUTES
# Wires from the pin channels detour around the macro row, and wide select nets reach across
# it, which the placement estimate missed by up to 240 ps. Only the nets that the repair
# touches are routed again: a full second global route gave other detours, which undid the
# repair (-199 ps in the WAY). Hold is not repaired here, since each hold buffer reroutes its
# nets and 771 endpoints had not passed the first iteration in 15 minutes.
if {$repair_on_global_routes} {
  set repair_started [clock seconds]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
  set_placement_padding -global -left 1 -right 1
  detailed_placement -max_displacement $legalize_displacement
  set_placement_padding -global -left 0 -right 0
  check_placement
  global_route -end_incremental -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $build/5_route_congestion_repair.rpt
  puts "ROUTE repair on global routes took [expr {[clock seconds] - $repair_started}] s"
  estimate_parasitics -global_routing
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
timing_summary ROUTE "on global routes"

# DETAILED ROUTE
# The run stops early, at its iteration limit, rather than grind on a layout that does not converge.
set detailed_started [clock seconds]
set violations [route_detailed $build/5_route_drc.rpt $droute_end_iter]
puts "ROUTE detailed route took [expr {[clock seconds] - $detailed_started}] s"
puts "ROUTE $violations violations left by the detailed router"
puts "ROUTE took [expr {[clock seconds] - $started}] s"

write_db $build/5_route.odb
