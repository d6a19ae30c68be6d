source [file dirname [info script]]/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
source [file dirname [info script]]/levels/$level.tcl
source [file dirname [info script]]/procs.tcl

if {$stage eq "gpl"} {
  read_db $build/2_floorplan.odb
} else {
  read_db $build/3_2_scan.odb
}
read_sdc $::env(SDC)
source $platform/setRC.tcl

# The top's long nets run over the partitions on M6 and M7, not on the platform's average layer.
if {[info exists signal_wire_layer]} {
  set_wire_rc -signal -layer $signal_wire_layer
}

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ* SDFL* ICGx*DC*}

# GLOBAL PLACEMENT
if {$stage eq "gpl"} {
  set started [clock seconds]
  global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

  # The top's regions steer global placement only. The legalizer keeps every other cell out of a
  # region's group, so the buffers that repair later adds to the hub's nets had nowhere to go and
  # one legalization ran for 50 minutes. The groups are dissolved once their cells are placed,
  # and the regions stay as the record of the floorplan.
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }

  # PASS-THROUGH ROWS
  # Each pass-through bit runs straight from its west pin to its east pin at its own height, so
  # every stage register stands at its port's height, found through at most four single-fanout
  # buffers or inverters. Global placement left the east stage's registers in a heap by the hub,
  # 82 um from their ports' height at the median, when its strip ran beside the hub's region.
  if {[info exists aligned_registers]} {
    set block [ord::get_db_block]
    set aligned 0
    set matched 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      set match 0
      foreach pattern $aligned_registers {
        if {[string match $pattern [$inst getName]]} {
          set match 1
        }
      }
      if {!$match} {
        continue
      }
      incr matched
      set port ""
      foreach {pin direction} {D input QN output Q output} {
        set iterm [$inst findITerm $pin]
        set steps 0
        while {$port eq "" && $iterm ne "NULL" && [$iterm getNet] ne "NULL" && $steps < 4} {
          set net [$iterm getNet]
          if {[llength [$net getBTerms]] == 1} {
            set port [lindex [$net getBTerms] 0]
            break
          }
          set next NULL
          foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [llength [$cell getITerms]] > 4} {
              continue
            }
            if {$direction eq "input" && [$other isOutputSignal]} {
              set next [$cell findITerm A]
            } elseif {$direction eq "output" && [$other isInputSignal] && [llength [$net getITerms]] == 2} {
              set next [$cell findITerm Y]
            }
          }
          set iterm $next
          incr steps
        }
      }
      if {$port eq ""} {
        continue
      }
      set box [[lindex [$port getBPins] 0] getBBox]
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
      incr aligned
    }
    puts "GPL $aligned of $matched pass-through registers at their ports' height"
  }

  # Timing-driven placement keeps its buffers wherever it put them, pin channels included, so the
  # result is legalized before scan stitching and the floorplan check read it. A buffer between
  # two macros may have to move the height of a macro to reach a row.
  if {[info exists sweep_channels] && $sweep_channels} {
    channel_sweep [ord::get_db_block]
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement -max_displacement $legalize_displacement
  set_placement_padding -global -left 0 -right 0
  puts "GPL took [expr {[clock seconds] - $started}] s"

  # Buffers added by timing-driven placement come without supply connections.
  global_connect
  write_db $build/3_1_gpl.odb
  exit
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
buffer_ports

# The test inputs are freed for the electrical repair alone, so that the scan enable and test mode
# nets get a buffer tree. Timing is then judged with the functional case analysis again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_max_fanout $max_fanout [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
if {[info exists sweep_channels] && $sweep_channels} {
  channel_sweep [ord::get_db_block]
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $legalize_displacement
set_placement_padding -global -left 0 -right 0

# SETUP REPAIR
# The fanout repair above buffers wide nets such as the reset by fanout alone, so timing is
# repaired here, against ideal clocks, before it is judged.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 50 -max_utilization 70
if {[info exists sweep_channels] && $sweep_channels} {
  channel_sweep [ord::get_db_block]
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $legalize_displacement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
global_connect

# TIMING AT SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts "PLACE utilization [format %.1f [expr {100.0 * $used / $core_area}]]% of [format %.1f [expr {$core_area / $dbu / $dbu}]] um2 core"

write_db $build/3_place.odb
write_def $build/3_place.def

# CONGESTION
# Fewer than about 30 rip-up rounds leave detours around the macro row undone and report them as overflow.
if {$place_congestion_check} {
  global_route -verbose -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $build/3_place_congestion.rpt
}
