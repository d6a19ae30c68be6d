set corners {slow fast}
source [file dirname [info script]]/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source [file dirname [info script]]/levels/$level.tcl
source [file dirname [info script]]/procs.tcl

read_db $build/3_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

# The top's long nets run over the partitions on M6 and M7, not on the platform's average layer.
if {[info exists signal_wire_layer]} {
  set_wire_rc -signal -layer $signal_wire_layer
}

# The platform estimates clock wire at 51 ohm/um. The tree is routed on M5 and above, at 19.
set_wire_rc -clock -layer M5

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ* SDFL* ICGx*DC*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# SRAM AND CLOCK GATE PINS
# The tree builder puts SRAMs and clock gates on a macro tree of their own, which clocks them
# and the gated flops well ahead of the other registers. Their clock pins are taken off before
# the tree and hung on the register tree after it.
set sram_clocks {}
set gate_clocks {}
set partition_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fake* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        lappend sram_clocks $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  } elseif {[$master isBlock]} {
    set iterm [$inst findITerm clk]
    lappend partition_clocks $iterm [$iterm getNet]
    $iterm disconnect
  } elseif {[string match ICG* [$master getName]]} {
    set iterm [$inst findITerm CLK]
    lappend gate_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "CTS [expr {[llength $sram_clocks] / 2}] SRAM, [expr {[llength $gate_clocks] / 2}] clock gate and [expr {[llength $partition_clocks] / 2}] partition pins taken off the tree"

# TREE
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets
# TREE BUFFERS TO THEIR LOADS
# The tree builder places a branch where its loads balance, and the legalizer then moves it off a
# partition to the nearest row. At the top, level-4 buffers of the east stage strip stood at
# x = 239 um, west of the LRN, and fed their leaf buffers across 136 um of M4 and M5: one leaf
# came 243 ps after its level-4 buffer and its neighbour 96 ps, and hold on the strip's scan
# links read -126.1 ps at global route. A level with tree_buffer_reach moves every tree buffer
# that stands farther than that (um, Manhattan) from the middle of its loads to that middle, so
# the long wire feeds one buffer input and not a leaf net. On the trial top: hold -42.7 ps,
# setup -171.3 ps (tns -4.6 ns against -7.2), 67 overflows against 82 (ninth pass).
if {[info exists tree_buffer_reach]} {
  set reach [expr {round($tree_buffer_reach * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_[0-9]+_} [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [[$iterm getInst] getLocation]
      }
    }
    if {![llength $loads]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    lassign [$inst getLocation] x0 y0
    if {abs($x - $x0) + abs($y - $y0) > $reach} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "CTS $moved tree buffers moved to the middle of their loads"
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $legalize_displacement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# SRAMS AND GATES ON THE REGISTER TREE
# Each SRAM gets a strong buffer of its own beside its clock pin. Clock gates are
# grouped by place, a few to a buffer, because hundreds of them on the nets that feed the leaf
# buffers made those nets so heavy that gated flops came 300 ps late. Every new buffer starts
# on the net that feeds the nearest leaf buffer and is moved to another tree net below, once
# the arrivals are known.
proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 0
  foreach buffer $leaves {
    set location [$buffer getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# A level with two clocks keeps each gate, SRAM and balancing move on the tree of its own clock,
# so every net is traced back through the tree to its clock port.
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set input NULL
    foreach pin {A CLK} {
      if {$driver ne "" && [$driver findITerm $pin] ne "NULL"} {
        set input [$driver findITerm $pin]
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      dict lappend leaves [clock_source [[$inst findITerm A] getNet]] $inst
      break
    }
  }
}
puts "CTS register leaves: [join [lmap {source list} $leaves {expr {"[llength $list] on $source"}}] {, }]"

set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set count 0
foreach {iterm old_net} $sram_clocks {
  set pin [$iterm getBBox]
  set source [clock_source $old_net]
  set candidates [expr {[dict exists $leaves $source] ? [dict get $leaves $source] : {}}]
  lassign [nearest_leaf $candidates [$pin xCenter] [$pin yCenter]] leaf distance
  if {$leaf eq ""} {
    puts "CTS no register leaf for [[$iterm getInst] getName], kept on [$old_net getName]"
    $iterm connect $old_net
    continue
  }
  set feed [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # The buffer stands just outside the macro's pin edge, level with the clock pin, so that the
  # wire from the tree runs to it as a net that feeds buffers only. The global router gives the
  # clock layers (min_clock_routing_layer and up) only to such nets: a net that drives a
  # register's or an SRAM's clock pin routes on the signal layers (GlobalRouter::isNonLeafClock
  # in OpenROAD). From the macro's south edge, the LRN's west map macro's clock wire ran 85 um
  # on M3 to its pin at the north end (seventeenth pass, 88.8 ps at FF, hold -45.2 ps at FF at
  # its data inputs).
  set macro_box [[$iterm getInst] getBBox]
  set clearance [expr {round((2.0 + $macro_halo + ([info exists hold_buffer_room] ? $hold_buffer_room : 0)) * $dbu)}]
  set edges [list \
    [expr {[$pin xCenter] - [$macro_box xMin]}] [list [expr {[$macro_box xMin] - $clearance}] [$pin yCenter]] \
    [expr {[$macro_box xMax] - [$pin xCenter]}] [list [expr {[$macro_box xMax] + $clearance}] [$pin yCenter]] \
    [expr {[$pin yCenter] - [$macro_box yMin]}] [list [$pin xCenter] [expr {[$macro_box yMin] - $clearance}]] \
    [expr {[$macro_box yMax] - [$pin yCenter]}] [list [$pin xCenter] [expr {[$macro_box yMax] + $clearance}]]]
  set place [lindex $edges 1]
  set nearest [lindex $edges 0]
  foreach {gap point} $edges {
    if {$gap < $nearest} {
      set nearest $gap
      set place $point
    }
  }
  # A point off the core is brought back inside it; the legalizer then finds the nearest row.
  set core [$block getCoreArea]
  lassign $place x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$sram_buffer getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$sram_buffer getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "CTS [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on its own buffer from [$feed getName], [format %.1f [expr {double($distance) / $dbu}]] um from the leaf buffer"
  incr count
}

set gate_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set gates_per_buffer 6
set buffers_per_feed 3           ;# a dozen on one net made every gated flop on it 100 ps late
set feed_loads {}
set gate_reach [expr {round(20 * $dbu)}]
set gates {}
set gate_source {}
foreach {iterm old_net} $gate_clocks {
  lappend gates $iterm
  dict set gate_source $iterm [clock_source $old_net]
}
set gate_groups 0
while {[llength $gates] > 0} {
  set first [lindex $gates 0]
  set source [dict get $gate_source $first]
  lassign [[$first getInst] getLocation] first_x first_y
  set group {}
  set rest {}
  foreach iterm $gates {
    lassign [[$iterm getInst] getLocation] x y
    if {[llength $group] < $gates_per_buffer && [dict get $gate_source $iterm] eq $source
        && abs($x - $first_x) + abs($y - $first_y) <= $gate_reach} {
      lappend group $iterm
    } else {
      lappend rest $iterm
    }
  }
  set gates $rest

  set sum_x 0
  set sum_y 0
  foreach iterm $group {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set open_leaves {}
  foreach leaf [expr {[dict exists $leaves $source] ? [dict get $leaves $source] : [concat {*}[dict values $leaves]]}] {
    set feed [[$leaf findITerm A] getNet]
    if {![dict exists $feed_loads $feed] || [dict get $feed_loads $feed] < $buffers_per_feed} {
      lappend open_leaves $leaf
    }
  }
  set leaf [lindex [nearest_leaf $open_leaves $x $y] 0]
  set feed [[$leaf findITerm A] getNet]
  dict incr feed_loads $feed
  set buffer [odb::dbInst_create $block $gate_buffer clkbuf_gate_$gate_groups]
  set net [odb::dbNet_create $block clknet_gate_$gate_groups]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $group {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr gate_groups
}
puts "CTS [expr {[llength $gate_clocks] / 2}] clock gates on $gate_groups buffers of their own"
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $legalize_displacement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# TIMING WITH THE BUILT TREE
# The port budgets count from the registers' mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CLOCK GATES
# Each gate drives its flops directly, so it is upsized until they see 55 ps at SS, which keeps
# them under the 60 ps limit at TT.
set resized [size_clock_gates $block 55]
puts "CTS $resized clock gate upsizing steps"
estimate_parasitics -placement

# SRAM AND GATE CLOCK ARRIVAL
# The wire to a pin channel delays an SRAM against the registers, and a gate adds its own delay
# to its flops. Each of their buffers is moved to the tree net nearby, above the leaf buffers,
# whose arrival plus the delay measured from the first net brings the SRAM or a gated flop
# closest to the registers' mean arrival at SS, and back if that came out worse.
proc slow_arrival {pin_names} {
  set total 0.0
  foreach pin_name $pin_names {
    set total [expr {$total + [get_property [lindex [get_pins $pin_name] 0] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pin_names]}]
}

if {![info exists gate_sample]} {
  set gate_sample all
}
set balanced {}
for {set index 0} {$index < $count} {incr index} {
  set buffer [$block findInst clkbuf_sram_$index]
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend balanced $buffer [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
for {set index 0} {$index < $gate_groups} {incr index} {
  set buffer [$block findInst clkbuf_gate_$index]
  # A group stands for the mean arrival of all the registers behind its gates (gate_sample all).
  # With gate_sample first, it stands for the first sequential pin on a gated net, as in the
  # third pass, and that pin can be the gate's own output.
  set gated_sinks {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $buffer || ($gate_sample eq "first" && [llength $gated_sinks] > 0)} {
      continue
    }
    foreach sink [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
      set master [[$sink getInst] getMaster]
      if {$gate_sample eq "first"} {
        if {[$master isSequential] && [llength $gated_sinks] == 0} {
          lappend gated_sinks [[$sink getInst] getName]/[[$sink getMTerm] getName]
        }
      } elseif {[$sink isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend gated_sinks [[$sink getInst] getName]/[[$sink getMTerm] getName]
      }
    }
  }
  if {[llength $gated_sinks] > 0} {
    lappend balanced $buffer $gated_sinks
  }
}

set means {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set slow_times {}
  dict for {pin times} $pins {
    lappend slow_times [expr {[dict get $times slow] * 1e12}]
  }
  dict set means $clock [expr {[tcl::mathop::+ {*}$slow_times] / [llength $slow_times]}]
}
set all_leaves [concat {*}[dict values $leaves]]
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && ![string match clkbuf_sram* [$inst getName]]
      && ![string match clkbuf_gate* [$inst getName]] && [lsearch -exact $all_leaves $inst] < 0} {
    set net [[$inst findITerm Y] getNet]
    lappend tree_nets $net $inst [clock_source $net]
  }
}
set reach [expr {round($clock_balance_reach * $dbu)}]
foreach {buffer pin} $balanced {
  set input [$buffer findITerm A]
  set feed [$input getNet]
  set feed_driver ""
  foreach {net driver source} $tree_nets {
    if {$net eq $feed} {
      set feed_driver $driver
      set feed_source $source
    }
  }
  if {$feed_driver eq ""} {
    continue
  }
  set mean [dict get $means [expr {[dict exists $means $feed_source] ? $feed_source : "clk"}]]
  lassign [$buffer getLocation] buffer_x buffer_y
  set offset [expr {[slow_arrival $pin] - [slow_arrival [$feed_driver getName]/Y]}]
  set best $feed
  set best_error 1e9
  foreach {net driver source} $tree_nets {
    lassign [$driver getLocation] x y
    if {$source ne $feed_source || abs($x - $buffer_x) + abs($y - $buffer_y) > $reach} {
      continue
    }
    set error [expr {abs([slow_arrival [$driver getName]/Y] + $offset - $mean)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  set before [slow_arrival $pin]
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  if {abs([slow_arrival $pin] - $mean) > abs($before - $mean)} {
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    set best $feed
  }
  puts "CTS [$buffer getName] for [lindex $pin 0] and [expr {[llength $pin] - 1}] more from [$best getName], [format %.1f [slow_arrival $pin]] ps against the registers' mean of [format %.1f $mean] ps at SS"
}

if {[llength $partition_clocks] > 0} {
  source [file dirname [info script]]/cts_top.tcl
}

# SETUP REPAIR
repair_timing -setup -setup_margin 0 -repair_tns 50 -max_utilization 70
if {[info exists sweep_channels] && $sweep_channels} {
  channel_sweep [ord::get_db_block]
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $legalize_displacement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# HOLD REPAIR AT FF
# The strips beside the SRAM pin edges were kept free for the hold buffers of the macro inputs.
set released 0
if {[info exists hold_buffer_room]} {
  set hold_room [expr {round($hold_buffer_room * $dbu)}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box getDX] == $hold_room} {
      odb::dbBlockage_destroy $blockage
      incr released
    }
  }
}
puts "CTS $released hold buffer strips released"
# Port registers behind clock gates in the LRN arrive late, and their inputs need thousands of
# hold buffers, more than the default share of a fifth of the instances.
repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -max_buffer_percent 40
# Hold buffers that drive long wires are sized up, and the hold they lose repaired once more
# (size_long_wires, flow/procs.tcl; only a level with long_wire_length has such wires).
set long_wire_drivers [size_long_wires $block]
if {$long_wire_drivers > 0} {
  repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -max_buffer_percent 40
}
puts "CTS $long_wire_drivers drivers of long wires sized up after the hold repair"
if {[info exists sweep_channels] && $sweep_channels} {
  channel_sweep $block
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $legalize_displacement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_skew -setup -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REGISTER ARRIVALS
# Clock gates and SRAMs are left out, as in the sign-off skew figure.
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set arrivals {}
  dict for {pin times} $pins {
    dict for {corner time} $times {
      dict lappend arrivals $corner [expr {$time * 1e12}]
    }
  }
  dict for {corner times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts "CTS $clock $corner: [llength $times] registers, arrival [format %.1f [tcl::mathfunc::min {*}$times]] to [format %.1f [tcl::mathfunc::max {*}$times]] ps, mean [format %.1f $mean] ps"
  }
}
report_design_area

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts "CTS utilization [format %.1f [expr {100.0 * $used / $core_area}]]% of [format %.1f [expr {$core_area / $dbu / $dbu}]] um2 core"
puts "CTS worst setup [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, worst hold [format %.1f [sta::worst_slack -min]] ps"
puts "CTS took [expr {[clock seconds] - $started}] s"

write_db $build/4_cts.odb
write_def $build/4_cts.def
