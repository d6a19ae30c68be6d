source [file dirname [info script]]/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source [file dirname [info script]]/levels/$level.tcl

read_verilog $::env(NETLIST)
link_design $level

# AREA FROM THE NETLIST
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# Taps are counted from a first guess of the core, one every 25 um of row and one at each row end.
set logic_area [expr {($cell_area + $scan_area) * $growth_allowance}]
set first_guess [expr {($logic_area + $macro_area) / $target_utilization}]
set rows [expr {sqrt($first_guess) / 0.27}]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set tap_area [expr {$rows * (sqrt($first_guess) / 25.0 + 2) * $tap_area}]
set core_area [expr {($logic_area + $tap_area + $macro_area) / $target_utilization}]

puts "OUTLINE synthesized cells [format %.1f $cell_area] um2, scan flops add [format %.1f $scan_area] um2"
puts "OUTLINE growth allowance $growth_allowance, logic [format %.1f $logic_area] um2"
puts "OUTLINE taps about [format %.1f $tap_area] um2, macros [llength $macros] with [format %.1f $macro_area] um2"
puts "OUTLINE core area ([format %.1f $logic_area] + [format %.1f $tap_area] + [format %.1f $macro_area]) / $target_utilization = [format %.1f $core_area] um2"

# CORE SIZE
proc round_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

if {[info exists macro_master]} {
  # The macro row stands along the north edge from the west end. The corner east of it, by the
  # spine, and the band under it take the logic. The band must carry every wire from the pin
  # channels to the corner, so it sets the height, and the width follows from the core area.
  set macro [$db findMaster $macro_master]
  set macro_width [expr {double([$macro getWidth]) / $dbu}]
  set macro_height [expr {double([$macro getHeight]) / $dbu}]
  set row_width 0.0
  foreach {orient gap} $macro_row {
    set row_width [expr {$row_width + $macro_width + ($gap eq "" ? 0 : $gap)}]
  }
  set band [round_up $min_logic_band 2.16]
  set core_height [expr {$band + [round_up $macro_height 0.27]}]
  set core_width [expr {max($row_width + $spine_corner, $core_area / $core_height)}]
  set core_width [round_up $core_width 0.432]
  puts "OUTLINE [expr {([llength $macro_row] + 1) / 2}] macros in a row [format %.2f $row_width] um wide, corner [format %.2f [expr {$core_width - $row_width}]] um, logic band [format %.2f $band] um"
} elseif {[info exists partition_places]} {
  # The partitions and channels set the die, and the utilization only follows from it.
  foreach {name orient column row} $partition_places {
    set master [[$block findInst $name] getMaster]
    dict set width $column [expr {double([$master getWidth]) / $dbu}]
    dict lappend height $column [expr {double([$master getHeight]) / $dbu}]
  }
  set side_height [expr {[tcl::mathfunc::max {*}[dict get $height west]] * 2 + $partition_channel}]
  set spine_height [expr {[lindex [dict get $height spine] 0] + $partition_channel + $min_hub_height}]
  set die_width [expr {2 * $edge_margin + [dict get $width west] + [dict get $width east] \
    + [dict get $width spine] + 2 * $partition_channel}]
  set die_height [expr {2 * $edge_margin + max($side_height, $spine_height)}]
  set die_width [expr {max($die_width, $die_aspect * $die_height)}]
  set core_width [round_up [expr {$die_width - 2 * $core_margin}] 0.432]
  set core_height [round_up [expr {$die_height - 2 * $core_margin}] 2.16]
  puts "OUTLINE partitions and [format %.1f $partition_channel] um channels"
} else {
  set core_width [round_up [expr {sqrt($core_area / $aspect_ratio)}] 0.432]
  set core_height [round_up [expr {$core_area / $core_width}] 2.16]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "OUTLINE core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"
puts "OUTLINE utilization at this netlist [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"

# FLOORPLAN
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

write_db $build/2_1_floorplan.odb
