# PARTITION CLOCK PINS
# A partition's view carries its own clock latency, so its clock pin must be reached that much
# earlier than the top's registers. Each pin gets a chain of strong buffers that branches off
# ahead of the root buffer, so that delay put in front of the root buffer delays the top's own
# tree alone. Either the top's tree or a partition's chain is then delayed until the
# partitions' registers, through their pins, meet the mean arrival of the top's registers at
# SS. The latencies come from the partitions' views, where the abstract step writes them.
set partition_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set root_buffer [$block findInst clkbuf_0_clk]

# CLOCK PORT
# The tree builder puts its root buffer in the middle of the die, 140 um from the clock pin,
# and the port's BUFx4 took 120 ps to drive that wire. A strong buffer at the pin drives it
# instead, and the partitions' chains branch off beside it.
proc buffer_net {block master name net x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set driven [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $driven setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $driven
}

set core [$block getCoreArea]
set port_box [[$block findBTerm clk] getBBox]
set root_x [expr {min(max([$port_box xCenter], [$core xMin]), [$core xMax])}]
set root_y [expr {min(max([$port_box yCenter], [$core yMin]), [$core yMax])}]
set port_net [[$root_buffer findITerm A] getNet]
set tree_net [buffer_net $block $partition_buffer clkbuf_port $port_net $root_x $root_y]
set branch [odb::dbInst_create $block $partition_buffer clkbuf_partition_branch]
set root_net [odb::dbNet_create $block clknet_partition_branch]
$root_net setSigType CLOCK
[$branch findITerm A] connect $tree_net
[$branch findITerm Y] connect $root_net
$branch setLocation $root_x $root_y
$branch setPlacementStatus PLACED

set repeater_reach [expr {150 * $dbu}]
set partition_pins {}
set index 0
foreach {iterm old_net} $partition_clocks {
  set inst [$iterm getInst]
  set level_name [[$inst getMaster] getName]
  set latency_file [file dirname $build]/$level_name/${level_name}_latency.txt
  set stream [open $latency_file]
  set latency [lindex [read $stream] end]
  close $stream

  # A chain of repeaters, one every 100 um or less, runs from the branch buffer to the pin. At
  # 60 um the five chains reached their pins about 100 ps later than the top's own tree allowed.
  set pin [$iterm getBBox]
  set distance [expr {abs([$pin xCenter] - $root_x) + abs([$pin yCenter] - $root_y)}]
  set steps [expr {max(1, int(ceil(double($distance) / $repeater_reach)))}]
  set feed $root_net
  for {set step 1} {$step <= $steps} {incr step} {
    set name [expr {$step == $steps ? "clkbuf_partition_$index" : "clkbuf_partition_${index}_repeat_$step"}]
    set buffer [odb::dbInst_create $block $partition_buffer $name]
    set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$root_x + ([$pin xCenter] - $root_x) * $step / $steps}] \
      [expr {$root_y + ([$pin yCenter] - $root_y) * $step / $steps}]
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  $iterm connect $feed
  lappend partition_pins [$inst getName]/[[$iterm getMTerm] getName] $latency
  incr index
}
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $legalize_displacement
set_placement_padding -global -left 0 -right 0

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

proc top_mean {} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend times [expr {[dict get $corners slow] * 1e12}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc partition_lead {partition_pins} {
  set mean [top_mean]
  set latest 0.0
  foreach {pin latency} $partition_pins {
    set arrival [get_property [lindex [get_pins $pin] 0] arrival_max_rise]
    set latest [expr {max($latest, $arrival + $latency)}]
  }
  return [list [expr {$latest - $mean}] $mean]
}

proc insert_stage {block master input name} {
  set feed [$input getNet]
  set stage [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$stage findITerm A] connect $feed
  [$stage findITerm Y] connect $net
  $input disconnect
  $input connect $net
  $stage setLocation {*}[[$input getInst] getLocation]
  $stage setPlacementStatus PLACED
}

# ROOT DELAY
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set stages 0
lassign [partition_lead $partition_pins] lead mean
puts "CTS partitions' registers [format %.1f $lead] ps after the top's mean of [format %.1f $mean] ps before the root delay"
while {$lead > 10.0 && $stages < 24} {
  insert_stage $block $delay_master [$root_buffer findITerm A] clkbuf_root_delay_$stages
  incr stages
  estimate_parasitics -placement
  lassign [partition_lead $partition_pins] lead mean
}

# PARTITION DELAY
set index 0
foreach {pin latency} $partition_pins {
  set buffer [$block findInst clkbuf_partition_$index]
  set count 0
  set mean [top_mean]
  while {[get_property [lindex [get_pins $pin] 0] arrival_max_rise] + $latency < $mean - 10.0 && $count < 24} {
    insert_stage $block $delay_master [$buffer findITerm A] clkbuf_partition_delay_${index}_$count
    incr count
    estimate_parasitics -placement
  }
  incr index
}
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $legalize_displacement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement
lassign [partition_lead $partition_pins] lead mean
puts "CTS $stages root delay stages, partitions' registers at most [format %.1f $lead] ps from the top's mean of [format %.1f $mean] ps at SS"
foreach {pin latency} $partition_pins {
  set arrival [get_property [lindex [get_pins $pin] 0] arrival_max_rise]
  puts "CTS $pin at [format %.1f $arrival] ps, its registers at [format %.1f [expr {$arrival + $latency}]] ps"
}
