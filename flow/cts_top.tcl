# PARTITION CLOCK PINS
# A partition's view carries its own clock latency, so its clock pin must be reached that much
# earlier than the top's registers. Each pin gets a strong buffer fed from the clock port, and
# the top's own tree is delayed at its root until the partitions' registers, through their pins,
# meet the mean arrival of the top's registers at SS. The latencies come from the partitions'
# views, where the abstract step writes them.
set partition_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set root_net [[[$block findBTerm clk] getNet] getName]
set root_net [$block findNet $root_net]
set partition_pins {}
set index 0
foreach {iterm old_net} $partition_clocks {
  set inst [$iterm getInst]
  set level_name [[$inst getMaster] getName]
  set latency_file [file dirname $build]/$level_name/${level_name}_latency.txt
  set stream [open $latency_file]
  set latency [lindex [read $stream] end]
  close $stream

  set pin [$iterm getBBox]
  set buffer [odb::dbInst_create $block $partition_buffer clkbuf_partition_$index]
  set net [odb::dbNet_create $block clknet_partition_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [$pin xCenter] [$pin yCenter]
  $buffer setPlacementStatus PLACED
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

proc partition_lead {partition_pins} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend times [expr {[dict get $corners slow] * 1e12}]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set latest 0.0
  foreach {pin latency} $partition_pins {
    set arrival [get_property [lindex [get_pins $pin] 0] arrival_max_rise]
    set latest [expr {max($latest, $arrival + $latency)}]
  }
  return [list [expr {$latest - $mean}] $mean]
}

# ROOT DELAY
set root_buffer [$block findInst clkbuf_0_clk]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set stages 0
lassign [partition_lead $partition_pins] lead mean
puts "CTS partitions' registers [format %.1f $lead] ps after the top's mean of [format %.1f $mean] ps before the root delay"
while {$lead > 10.0 && $stages < 24} {
  set input [$root_buffer findITerm A]
  set feed [$input getNet]
  set stage [odb::dbInst_create $block $delay_master clkbuf_root_delay_$stages]
  set net [odb::dbNet_create $block clknet_root_delay_$stages]
  $net setSigType CLOCK
  [$stage findITerm A] connect $feed
  [$stage findITerm Y] connect $net
  $input disconnect
  $input connect $net
  $stage setLocation {*}[$root_buffer getLocation]
  $stage setPlacementStatus PLACED
  incr stages
  estimate_parasitics -placement
  lassign [partition_lead $partition_pins] lead mean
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
