set corner $::env(FLAT_CORNER)
set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set check [expr {[info exists ::env(FLAT_CHECK)] ? $::env(FLAT_CHECK) : "timing"}]
set extra [expr {[info exists ::env(FLAT_EXTRA)] ? $::env(FLAT_EXTRA) : ""}]
set reports $build/flat
if {$extra ne ""} {
  set reports $build/flat/[file rootname [file tail $extra]]
}
set started [clock seconds]

proc fail {message} {
  puts "FLAT ERROR $message"
  exit 1
}

if {$corner ni {slow fast}} {
  fail "corner $corner is neither slow nor fast"
}
file mkdir $reports
puts "FLAT build $build corner $corner check $check"

# LIBERTY
# platform.tcl also reads LEF and silences a Liberty warning, neither of which plain sta can do,
# so both are skipped here. The partitions' own models stay out, because their netlists stand in.
proc read_lef {args} {}
proc suppress_message {args} {}
unset -nocomplain ::env(EXTRA_LIBS)
set corners $corner
source [file dirname [info script]]/../flow/platform.tcl

# NETLISTS
foreach level {cbt_way cbt_lrn cbt} {
  set netlist $build/$level/6_final.v
  if {![file exists $netlist]} {
    fail "missing netlist $netlist"
  }
  read_verilog $netlist
}
if {[catch {link_design cbt} message] || ![sta::network_is_linked]} {
  fail "link of cbt failed: $message"
}
set partitions {u_way0 cbt_way u_way1 cbt_way u_way2 cbt_way u_way3 cbt_way u_lrn cbt_lrn}
foreach {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
    fail "$instance is not linked to the $module netlist"
  }
}

# PARASITICS
set spef_files [list {} $build/cbt/6_final.spef]
foreach {instance module} $partitions {
  lappend spef_files $instance $build/$module/6_final.spef
}
foreach {instance spef} $spef_files {
  if {![file exists $spef]} {
    fail "missing parasitics $spef"
  }
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Drivers without a load (dummy clock loads, unused macro outputs) have nothing to annotate.
set max_unannotated 0
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded 0
set counted 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> found]} {
    incr counted $found
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "unannotated driver $name is not a pin"
    }
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} { incr loads }
      }
      $edges finish
    }
    if {$loads} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in the parasitic annotation report: $line"
  }
}
if {$counted != [llength $unannotated] + $unloaded} {
  fail "parasitic annotation report lists [expr {[llength $unannotated] + $unloaded}] drivers of $counted"
}
puts "FLAT parasitics unannotated [llength $unannotated] unloaded $unloaded bound $max_unannotated"
foreach name [lrange $unannotated 0 19] {
  puts "FLAT parasitics missing $name"
}
if {[llength $unannotated] > $max_unannotated} {
  fail "[llength $unannotated] loaded nets have no parasitics"
}

# CONSTRAINTS
# The top's functional SDC takes its port budgets from the built tree, as in the flow after
# the clock tree. The macros' typical-only views get the same 10% derate as in the partitions.
set ::clock_tree_built 1
read_sdc constraints/cbt_func.sdc
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_propagated_clock [all_clocks]
if {$extra ne ""} {
  puts "FLAT extra constraints $extra"
  source $extra
}
puts "FLAT loaded $corner in [expr {[clock seconds] - $started}] s"

if {$check eq "clock"} {
  source [file dirname [info script]]/clock_tree.tcl
  exit 0
}

# PATH GROUPS
# Each endpoint counts once, with its worst path. A path belongs to a partition when both its
# ends lie inside that partition, to the top when both lie outside all of them, and otherwise
# to the crossing group.
proc path_region {pin} {
  set name [get_full_name $pin]
  foreach {instance module} $::partitions {
    if {[string match $instance/* $name]} { return $instance }
  }
  return top
}

set met 1
foreach {kind side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set regions [concat [dict keys $partitions] top crossing]
  set worst {}
  set total {}
  set failing {}
  set count {}
  foreach region $regions {
    dict set worst $region {}
    dict set total $region 0.0
    dict set failing $region 0
    dict set count $region 0
  }
  set wns {}
  set tns 0.0
  set violations 0
  set endpoints 0
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      fail "unreadable $kind slack $slack"
    }
    set from [get_property $path_end startpoint]
    set to [get_property $path_end endpoint]
    set start [path_region $from]
    set end [path_region $to]
    set region [expr {$start eq $end ? $start : "crossing"}]
    if {$wns eq ""} { set wns $slack }
    if {[dict get $worst $region] eq ""} { dict set worst $region $slack }
    dict incr count $region
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr violations
      dict set total $region [expr {[dict get $total $region] + $slack}]
      dict incr failing $region
    }
    if {[incr endpoints] <= 5} {
      puts [format "FLAT %s %s path %d slack %.1f group %s from %s to %s" $kind $corner $endpoints $slack $region [get_full_name $from] [get_full_name $to]]
    }
  }
  if {$wns eq ""} {
    fail "no constrained $kind paths"
  }
  puts [format "FLAT %s %s wns %.1f tns %.1f paths %d endpoints %d" $kind $corner $wns $tns $violations $endpoints]
  foreach region $regions {
    if {[dict get $count $region] == 0} {
      puts "FLAT $kind $corner group $region endpoints 0"
      continue
    }
    puts [format "FLAT %s %s group %s wns %.1f tns %.1f paths %d endpoints %d" $kind $corner $region \
      [dict get $worst $region] [dict get $total $region] [dict get $failing $region] [dict get $count $region]]
  }
  if {$wns < 0} {
    set met 0
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/${corner}_${kind}.rpt
}

puts "FLAT reports $reports/${corner}_setup.rpt $reports/${corner}_hold.rpt"
puts "FLAT run took [expr {[clock seconds] - $started}] s"
puts [expr {$met ? "FLAT PASS" : "FLAT FAIL"}]
