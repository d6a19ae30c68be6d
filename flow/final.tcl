set corners {slow fast}
source [file dirname [info script]]/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source [file dirname [info script]]/levels/$level.tcl

# The database of the last ECO round.
read_db $build/[expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "5_eco"}].odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# FILL
# Only plain fillers go in after routing, because decap cells there can break spacing to wires.
# Each threshold voltage needs its own, to match the implant of its neighbors.
filler_placement [concat {*}[lmap flavor {L R SL} {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
global_connect
check_placement

# The platform gives M8 and M9 no resistance, which stops extraction with straps there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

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
    puts "FINAL $clock $corner: [llength $times] registers, arrival [format %.1f [tcl::mathfunc::min {*}$times]] to [format %.1f [tcl::mathfunc::max {*}$times]] ps, mean [format %.1f $mean] ps"
  }
}
report_design_area
puts "FINAL worst setup [format %.1f [sta::worst_slack -max]] ps, worst hold [format %.1f [sta::worst_slack -min]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
