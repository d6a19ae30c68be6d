# Second ECO round, on the database that the first round routed again in full, or on the routed
# database itself where a level has no first round (eco_first_round 0).
#
# The first round repairs on the routed database, then routes every net again from a new global
# route, whose other detours move the wires it had timed: the WAY's repair reached +0.04 ps and
# came out at -200 ps, its hold repair reached +10 ps and came out at -48 ps. This round repairs on
# the new extraction and keeps the wire of every net it does not change, so the timing it repaired
# is the timing that the router leaves.
#
# Routed again are the nets on new, resized or moved cells, the nets whose pins changed, the nets
# named in the first round's router violations, and the nets that the incremental global route
# gave a new guide. On the fourth-pass databases with no change at all, keeping the other wires
# started the detailed router at 177 violations (WAY) and 202 (LRN); routing every net again
# along its guide started at 18,839 and 8,816 and had not converged after 16 rounds.
set corners {slow fast}
source [file dirname [info script]]/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source [file dirname [info script]]/levels/$level.tcl
source [file dirname [info script]]/procs.tcl

# The third round (ECO_ROUND 3) runs this again on the second round's database, with the
# unchanged wires kept, for the few misses that the second round's fresh route leaves.
# The fourth (ECO_ROUND 4) runs on the router cleanup's database, with small margins over the
# misses that the extraction still finds: the LRN's third round left -0.5 ps of setup on one
# endpoint, -2.8 ps of hold at FF on two scan links and two pins at 0.334 and 0.354 ns of slew
# against 0.32, which the round's repair, without margins, had left as it found them.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 2}]
set tag ECO$round
set input [dict get {2 5_eco 3 5_eco2 4 5_clean} $round]
set setup_margin [expr {$round == 4 ? 2 : 0}]
set slew_margin [expr {$round == 4 ? 10 : 0}]
# The fourth round's hold margin is 6 ps: on the LRN's cleanup database (extracted, FF) 799
# endpoints lay under 10 ps and 46 under 6, and the 809 buffers of a 10 ps margin slowed the
# kept-wire route to 284 violations after 23 rounds (three hours at 8 threads). Hold inside a
# partition reads 4 to 6 ps worse in flat timing than alone, so the margin is kept at that.
set eco4_hold_margin 6
set round_hold_margin [expr {$round == 4 ? $eco4_hold_margin : $hold_margin}]
set output 5_eco$round
eco_open $build/$input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# A level may end its ECO with the first round (eco2_round 0).
if {!$eco_repair || ([info exists eco2_round] && !$eco2_round)} {
  write_db $build/$output.odb
  file delete -force $build/${output}_drc.rpt
  puts "$tag no round $round at this level"
  exit
}

# EXTRACTED TIMING
eco_extract $build/${output}_routed.spef
timing_summary $tag "routed"
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -violators

eco_record $block
set guides_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set guides_before [$net getName] [guide_signature $net]
  }
}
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
puts "$tag $port_buffers scan output port buffers"

# CLOCK GATES
# The tree stage sized each gate for 55 ps at SS on placement estimates, which keeps its flops
# under the 60 ps limit at TT; the routed wires are longer, so the sizes are checked again.
set resized [size_clock_gates $block 55]
puts "$tag $resized clock gate upsizing steps"

# SHIFT PATHS
# The functional constraints hold scan_en and test_mode at 0, which leaves the scan links between
# flops untimed, and the shift mode found hold misses on them. The repair sees both modes: the two
# inputs are left free, and their setup, judged in the shift mode at 10 ns, is not repaired here.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_en test_mode}]

# REPAIR
repair_design -max_utilization $eco_max_utilization -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $eco_max_utilization -skip_gate_cloning \
  -skip_buffer_removal

# HOLD AT THE INPUT PORTS
# A port register whose clock comes late against the registers' mean, to which the port budgets
# count, misses hold on its input, whose only cell is the port's input buffer. Each such buffer
# becomes a delay cell of its footprint (HB2xp67, regular Vt), whose pins lie where the buffer's
# did, so no cell is added or moved. On the LRN's routed database of the eighteenth pass, 984 of
# the 1,008 hold misses at TT were such inputs (rb_data_q, ao_key_q, cpu_data_q and more), and the
# hold repair's 1,651 buffers beside the east-edge ports left its fresh route congested (35,832
# router violations, 28,425 after two rounds, stopped). Read alone at each corner, the swap took
# that database from -29.9 to -2.6 ps at SS, -36.0 to -16.2 at TT and -25.1 to -14.8 at FF.
set port_delay_cells 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $round_hold_margin] {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_property $path endpoint]] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set cell [get_cells -of_objects $drivers]
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || ![string match BUFx2_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [llength [$input getBTerms]] == 0} {
    continue
  }
  replace_cell [$inst getName] HB2xp67_ASAP7_75t_R
  incr port_delay_cells
}
puts "$tag $port_delay_cells input port buffers made delay cells"
timing_summary $tag "with the port delay cells (estimate)"
# The rest is repaired with buffers, among which the delay cells, which the platform's bars
# (*xp*) keep out of every other repair: one delay cell carries the hold delay of several small
# buffers, so fewer cells stand beside the ports.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $round_hold_margin -max_utilization $eco_max_utilization -max_buffer_percent 20
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
timing_summary $tag "repaired (estimate)"

set changed [eco_legalize $block]

# NETS TO ROUTE AGAIN
set touched [eco_touched $block $changed]
set by_cells [expr {[dict size $touched] - $::eco_by_pins}]
set by_violations 0
# The router violations of the database this round starts from: the first round's, or the route
# stage's where a level has no first round.
set drc_report [expr {$round == 4 ? "$build/5_clean_drc.rpt" : $round == 3 ? "$build/5_eco2_drc.rpt" :
  [file exists $build/5_eco_drc.rpt] ? "$build/5_eco_drc.rpt" : "$build/5_route_drc.rpt"}]
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
      incr by_violations
    }
  }
  close $stream
}
global_route -end_incremental -allow_congestion -congestion_iterations $eco_congestion_iterations \
  -congestion_report_file $build/${output}_congestion.rpt
set by_guides 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $guides_before $name] || [dict get $guides_before $name] ne [guide_signature $net]} {
    dict set touched $name $net
    incr by_guides
  }
}
# NEIGHBOURS
# A new or moved cell can take the access point of a pin beside it: the WAY's router stopped
# with DRT-1231 on a flop's SI pin whose net was not touched. So the nets of every unchanged
# cell within eco_neighbour_reach of a changed one in its row are routed again too. A reach of 0
# takes none, and leaves DRT-1231 to eco_route_retry.
set reach [expr {round($eco_neighbour_reach * $dbu)}]
set by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set by_neighbours 0
foreach inst [expr {$eco_neighbour_reach > 0 ? $changed : {}}] {
  set box [$inst getBBox]
  if {![dict exists $by_row [$box yMin]]} {
    continue
  }
  foreach entry [dict get $by_row [$box yMin]] {
    lassign $entry x0 x1 other
    if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach || [eco_is_changed $other]} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr by_neighbours
      }
    }
  }
}

# The incremental global route has already taken the wires off some of the nets it routed again.
set without_wire 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  } else {
    incr without_wire
  }
}
puts "$tag [llength $changed] cells new, resized or moved; nets routed again: [dict size $touched]\
  ($by_cells on changed cells, $::eco_by_pins with changed pins, $by_violations in router violations,\
  $by_guides with a new guide, $by_neighbours beside changed cells; $without_wire of them had lost their\
  wire to the global route)"
write_db $build/${output}_unrouted.odb

# DETAILED ROUTE
# In processes of their own, which start again from the unrouted database when the router stops
# with DRT-1231 (flow/eco_route.tcl). In the second round, a level with eco_route_mode fresh
# routes the whole block again there instead of keeping the unchanged wires.
set detailed_started [clock seconds]
set violations [eco_route_retry $build/${output}_unrouted.odb $build/$output.odb $build/${output}_drc.rpt 6]
puts "$tag detailed route took [expr {[clock seconds] - $detailed_started}] s"
puts "$tag $violations violations left by the detailed router"
puts "$tag took [expr {[clock seconds] - $started}] s"
