set max_skew 100.0
set max_insertion 595.0

# Arrival of the rising edge at a clock pin, taken midway between early and late so that the
# OCV derates cancel, as in the sign-off clock figures. Empty when the pin is not clocked.
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  if {abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {arrivals} {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%.1f/%.1f/%.1f" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc extreme {arrivals order} {
  return [lrange [lsort -real -stride 2 -index 1 $order $arrivals] 0 1]
}

puts "CLOCK note arrivals of the rising edge at $corner from the clock port, mean of early and late"
puts "CLOCK note SRAM clock pins and clock gates are left out of the figures and listed apart"

# CLOCK GATES
set gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend gate_pins [get_pins -of_objects $gate -filter "direction == input && is_clock"]
}
set gate_pins [concat {*}$gate_pins]

set met 1
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  set unmeasured {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set cell [get_property [$pin instance] liberty_cell]
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      lappend unmeasured [get_full_name $pin]
    } elseif {[get_property $cell is_memory]} {
      dict set macros [get_full_name $pin] $arrival
    } else {
      dict set registers [get_full_name $pin] $arrival
    }
  }

  # A register on the falling edge would need its own reference, and none is planned.
  foreach pin [all_registers -clock_pins -fall_clock $clock] {
    lappend unmeasured [get_full_name $pin]
  }

  set gates {}
  foreach pin $gate_pins {
    if {[lsearch -exact [get_property $pin clocks] $clock] < 0} continue
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      dict set gates [get_full_name $pin] $arrival
    }
  }

  if {![dict size $registers]} {
    puts "CLOCK $name registers 0 FAIL"
    set met 0
    continue
  }
  set values [dict values $registers]
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set insertion [tcl::mathfunc::max {*}$values]
  set verdict [expr {$skew <= $max_skew && $insertion <= $max_insertion && ![llength $unmeasured] ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set met 0
  }
  puts [format "CLOCK %s registers %d insertion min/mean/max %s skew %.1f limits %.0f/%.0f %s" \
    $name [dict size $registers] [spread $registers] $skew $max_insertion $max_skew $verdict]
  puts [format "CLOCK %s earliest %s %.1f" $name {*}[extreme $registers -increasing]]
  puts [format "CLOCK %s latest %s %.1f" $name {*}[extreme $registers -decreasing]]
  foreach {label group} [list macros $macros gates $gates] {
    if {[dict size $group]} {
      puts "CLOCK $name left out $label [dict size $group] insertion min/mean/max [spread $group]"
    } else {
      puts "CLOCK $name left out $label 0"
    }
  }
  foreach pin [lrange $unmeasured 0 9] {
    puts "CLOCK $name unmeasured $pin"
  }
  if {[llength $unmeasured]} {
    puts "CLOCK $name unmeasured registers [llength $unmeasured]"
  }
}

# Skew between the launch and capture registers of real paths, over every clock, for reference.
puts [format "CLOCK path skew setup %.1f hold %.1f" [sta::worst_clock_skew -setup] [sta::worst_clock_skew -hold]]
report_clock_skew -setup -digits 1 > $reports/${corner}_clock_skew.rpt
report_clock_latency -digits 1 > $reports/${corner}_clock_latency.rpt
puts "CLOCK reports $reports/${corner}_clock_skew.rpt $reports/${corner}_clock_latency.rpt"
puts [expr {$met ? "CLOCK PASS" : "CLOCK FAIL"}]
