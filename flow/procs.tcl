# Procedures that several stages share. A stage sources this after platform.tcl and its level's
# settings, whose variables the procedures read as globals.

# The worst slacks in one line, which the make rule picks out by its tag.
proc timing_summary {tag label} {
  puts "$tag $label: worst setup [format %.1f [sta::worst_slack -max]] ps,\
    tns [format %.1f [sta::total_negative_slack -max]] ps, worst hold [format %.1f [sta::worst_slack -min]] ps"
}

# ROUTING LAYERS
# The level's layers and capacity adjustments, and its own adjustments over regions if it has any.
proc routing_layers {block} {
  global min_routing_layer max_routing_layer min_clock_routing_layer layer_adjustments
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {[info procs ::region_adjustments] ne ""} {
    ::region_adjustments $block
  }
}

# Detailed route into its report, and the number of violations the router left there.
proc route_detailed {report end_iter} {
  detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1
  set violations 0
  if {[file exists $report]} {
    set stream [open $report]
    set violations [regexp -all -line {^violation type} [read $stream]]
    close $stream
  }
  return $violations
}

# CLOCK GATES
# Each gate drives its flops directly, so it is upsized until its output slew at the loaded
# corners is at most limit (ps). Returns the number of upsizing steps.
proc size_clock_gates {block limit} {
  set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  set resized 0
  foreach inst [$block getInsts] {
    if {![regexp {^(ICGx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavor]} {
      continue
    }
    set pin [get_pins [$inst getName]/GCLK]
    set step [lsearch $gate_sizes $size]
    while {[get_property $pin slew_max] > $limit && $step < [llength $gate_sizes] - 1} {
      incr step
      replace_cell [$inst getName] [lindex $gate_sizes $step]_ASAP7_75t_$flavor
      incr resized
    }
  }
  return $resized
}

# LONG WIRES
# No cell can stand over a partition, so a net that crosses one is driven from its end. The
# repair buffers such a net where its driver stands and may pick a small cell: in the third
# pass a BUFx2 drove each 240 um pass-through wire to its port buffer (1.0 ns slew, -206 ps).
# A buffer or inverter driving a net that spans more than long_wire_length (um) takes the
# strongest cell of its kind, in its own threshold flavour. Clock tree buffers keep their size.
# Hold repair puts buffers on such nets too, and splits them, so a stage sizes again after each
# hold repair. Returns the number of cells sized up, or with count_only those it would size; a
# level without long_wire_length has none.
proc size_long_wires {block {count_only 0}} {
  global long_wire_length
  if {![info exists long_wire_length]} {
    return 0
  }
  set dbu [$block getDbUnitsPerMicron]
  set long_wire_drivers 0
  set long_wire [expr {round($long_wire_length * $dbu)}]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    set driver ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {$driver eq "" || [llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set master [[$driver getMaster] getName]
    if {$span <= $long_wire || [string match clk* [$driver getName]]
        || ![regexp {^(BUF|INV)x([0-9]+)[a-z]*_ASAP7_75t_([LRS]+)$} $master -> kind drive flavour]} {
      continue
    }
    set strongest [dict get {BUF 16 INV 13} $kind]
    if {$drive < $strongest} {
      if {!$count_only} {
        replace_cell [$driver getName] [dict get {BUF BUFx16f INV INVx13} $kind]_ASAP7_75t_$flavour
      }
      incr long_wire_drivers
    }
  }
  return $long_wire_drivers
}

# ECO ROUNDS
# A round opens a routed database and times it from its own extraction, written to spef.
set ::flow_dir [file dirname [file normalize [info script]]]

proc eco_open {database} {
  global platform
  set ::eco_database $database
  read_db $database
  set ::clock_tree_built 1
  # The constraints and the platform's wire values are read at the global level, as in a stage.
  uplevel #0 [list read_sdc $::env(SDC)]
  uplevel #0 [list source $platform/setRC.tcl]
  # The platform's bars do not travel with the database.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ* SDFL* ICGx*DC*}
}

# The database is extracted by flow/extract.tcl in a process of its own, which leaves this
# session's wires as the router drew them.
proc eco_extract {spef} {
  global corners
  if {[catch {exec env EXTRACT_DB=$::eco_database EXTRACT_SPEF=$spef \
      openroad -exit -no_init -threads 1 $::flow_dir/extract.tcl > $spef.log 2>@1} message]
      || ![file exists $spef]} {
    puts "ECO extraction failed: $message (see $spef.log)"
    exit 1
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

# The cells and nets before the repair. Repair removes buffers and swaps pins as well, so a net
# is routed again when its pins change, not only when one of its cells does.
proc eco_record {block} {
  set ::eco_masters {}
  set ::eco_places {}
  foreach inst [$block getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    dict set ::eco_places [$inst getName] [$inst getLocation]
  }
  set ::eco_pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::eco_pins [$net getName] [net_pins $net]
    }
  }
}

proc eco_is_changed {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::eco_masters $name] || [dict get $::eco_masters $name] ne [[$inst getMaster] getName]
    || [dict get $::eco_places $name] ne [$inst getLocation]}]
}

# Unchanged cells are locked while the new and resized ones are legalized. Returns the cells that
# are new, resized or moved, counted after legalization.
proc eco_legalize {block} {
  global legalize_displacement
  set locked {}
  foreach inst [$block getInsts] {
    if {![eco_is_changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement -max_displacement $legalize_displacement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set changed {}
  foreach inst [$block getInsts] {
    if {[eco_is_changed $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# The routed nets on the changed cells, and those whose pins changed: a dict of name to net.
# The second count goes to ::eco_by_pins.
proc eco_touched {block changed} {
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  set ::eco_by_pins 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $touched $name]
        && (![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [net_pins $net])} {
      dict set touched $name $net
      incr ::eco_by_pins
    }
  }
  return $touched
}

# A net's guide as text, to find the nets that an incremental global route gave a new one.
proc guide_signature {net} {
  return [lsort [lmap guide [$net getGuides] {
    set box [$guide getBox]
    string cat [[$guide getLayer] getName] " " [$box xMin] " " [$box yMin] " " [$box xMax] " " [$box yMax]
  }]]
}

# Detailed route of an ECO round from its unrouted database, in processes of their own
# (flow/eco_route.tcl). The router can stop with DRT-1231 on a pin of an unchanged cell beside a
# new one; the cell it names joins the list whose nets are routed again, and the route starts
# again from the same database, at most attempts times. names starts the list. Returns the
# violations the router left.
proc eco_route_retry {unrouted routed report attempts {names {}}} {
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set base [file rootname $routed]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set stream [open ${base}_drt1231.txt w]
    puts -nonewline $stream [join $names "\n"]
    close $stream
    file delete -force $routed
    set log ${base}_route_$attempt.log
    set failed [catch {exec env LEVEL=$::env(LEVEL) ECO_ROUTE_IN=$unrouted ECO_ROUTE_OUT=$routed \
      ECO_ROUTE_DRC=$report ECO_ROUTE_INSTS=${base}_drt1231.txt \
      openroad -exit -no_init -threads $threads $::flow_dir/eco_route.tcl > $log 2>@1} message]
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {!$failed && [file exists $routed] && [regexp {ECO_ROUTE (\d+) violations} $text -> violations]} {
      puts "ECO_ROUTE attempt $attempt routed with [llength $names] cells named by DRT-1231: $violations violations"
      return $violations
    }
    set new {}
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $text] {
      foreach {- inst} [regexp -all -inline {(\S+)/[^/\s]+} $line] {
        set inst [string map {\\ {}} $inst]
        if {[lsearch -exact $names $inst] < 0 && [lsearch -exact $new $inst] < 0} {
          lappend new $inst
        }
      }
    }
    if {![llength $new]} {
      puts "ECO_ROUTE attempt $attempt failed without a DRT-1231 cell to free: $message (see $log)"
      exit 1
    }
    puts "ECO_ROUTE attempt $attempt stopped with DRT-1231 on [join $new {, }]"
    lappend names {*}$new
  }
  puts "ECO_ROUTE no attempt of $attempts routed (see ${base}_route_*.log)"
  exit 1
}

# CHANNEL SWEEP
# No wire crosses a row of macros between two of its pin channels: the macros take M4, which runs
# along the row, and M5 runs across it. A net from one channel to another goes round through the
# band south of the row, while the placer's and the repairs' estimates run straight across. On
# the WAY's second ECO round's database such nets (409 of 25,343) had three times the wire of
# their half-perimeter, and two-pin nets between copy A's and copy B's channels 214 to 261 um for
# 36 to 38 um. A level with sweep_channels moves each cell that stands above the row and is wired
# to a pin above the row in another channel (or in the corner east of the row) to the band's top
# rows below it, where every estimate follows a path the router can take. A net keeps its cells
# in the channel its macro pins face, or else in its driver's; a cell wired to a macro pin facing
# its own channel, and to none facing another, stays; registers move only in the last passes,
# once the other cells have. With locked_stay 1, locked cells stay too. Returns the number of
# moves. Tried in the twelfth pass and left off (runs/twelfth_pass.rst).
proc channel_sweep {block {locked_stay 0}} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    return 0
  }
  set core [$block getCoreArea]
  set row_y [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
  set edges [list [$core xMin]]
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
  lappend edges [$core xMax]
  # column: -1 below the row, -2 over a macro, else the gap's index, 0 west of the first macro.
  set column [list apply {{edges row_y x y} {
    if {$y < $row_y} {
      return -1
    }
    foreach {low high} $edges {
      if {$x >= $low && $x <= $high} {
        return [expr {[lsearch -exact $edges $low] / 2}]
      }
    }
    return -2
  }} $edges $row_y]
  set moved_total 0
  set crossing_first -1
  for {set pass 0} {$pass < 6} {incr pass} {
    set registers_too [expr {$pass >= 3}]
    # Each cell's column, and the cells anchored to a macro pin facing their own column.
    set place {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set place $inst [{*}$column [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set anchored {}
    set crossing 0
    set move {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set macro_columns {}
      set driver_column -1
      set members {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          set box [$iterm getBBox]
          set macro_box [$inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set side [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x ? [$macro_box xMin] - 1 : [$macro_box xMax] + 1}]
          set c [{*}$column $side [expr {([$box yMin] + [$box yMax]) / 2}]]
          if {$c >= 0 && $c ni $macro_columns} {
            lappend macro_columns $c
          }
          continue
        }
        set c [dict get $place $inst]
        if {$c < 0} {
          continue
        }
        lappend members $inst $c
        if {[$iterm isOutputSignal]} {
          set driver_column $c
        }
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          set c [{*}$column [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          if {$c >= 0 && $driver_column < 0} {
            set driver_column $c
          }
          if {$c >= 0} {
            lappend members "" $c
          }
        }
      }
      set columns $macro_columns
      foreach {inst c} $members {
        if {$c ni $columns} {
          lappend columns $c
        }
      }
      foreach {inst c} $members {
        if {$inst ne "" && [llength $macro_columns] > 0} {
          set own [expr {[llength $macro_columns] == 1 && [lindex $macro_columns 0] == $c}]
          dict set anchored $inst [expr {([dict exists $anchored $inst] ? [dict get $anchored $inst] : 1) && $own}]
        }
      }
      if {[llength $columns] < 2} {
        continue
      }
      incr crossing
      if {[llength $macro_columns] == 1} {
        set keep [lindex $macro_columns 0]
      } elseif {[llength $macro_columns] > 1} {
        set keep -3
      } else {
        set keep $driver_column
      }
      foreach {inst c} $members {
        if {$inst ne "" && $c != $keep} {
          dict set move $inst 1
        }
      }
    }
    if {$crossing_first < 0} {
      set crossing_first $crossing
    }
    set moved 0
    dict for {inst -} $move {
      if {([dict exists $anchored $inst] && [dict get $anchored $inst]) || ([[$inst getMaster] isSequential] && !$registers_too)
          || [$inst isFixed] || ($locked_stay && [$inst getPlacementStatus] eq "LOCKED")} {
        continue
      }
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$row_y - [[$inst getMaster] getHeight]}]
      incr moved
    }
    incr moved_total $moved
    if {$moved == 0 && $registers_too} {
      break
    }
    # Legalized after each pass: a cell the legalizer puts back above the row moves again in the
    # next pass, and the band's cells it displaces are free to stand above the row.
    set_placement_padding -global -left 1 -right 1
    detailed_placement -max_displacement $::legalize_displacement
    set_placement_padding -global -left 0 -right 0
  }
  puts "CHANNEL_SWEEP $moved_total cells moved below the macro row; nets across the row's channels $crossing_first before, $crossing at the last pass"
  return $moved_total
}
