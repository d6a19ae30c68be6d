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
