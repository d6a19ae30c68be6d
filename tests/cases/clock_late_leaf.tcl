# One clock leaf in u_way1 arrives 20 ns late. The delay lies far beyond any tree, so that this
# register is the latest of clk whatever the rest of the tree does.
set candidates {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  set name [get_full_name $pin]
  if {![string match u_way1/* $name]} continue
  if {[get_property [get_property [$pin instance] liberty_cell] is_memory]} continue
  lappend candidates $name
}
set late_pin [lindex [lsort $candidates] 0]
set leaf [get_pins $late_pin]
set driver [get_pins -of_objects [get_nets -of_objects $leaf] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $leaf 20000
puts "CLOCK case late leaf $late_pin driven by [get_full_name $driver]"
