set started [clock seconds]

proc fail {message} {
  puts "IR ERROR $message"
  exit 1
}

foreach name {IR_DB IR_SDC IR_SOURCES IR_SOURCE_SIZE IR_POWER IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set out $::env(IR_OUT)
file mkdir $out

# LIBRARIES
set corners slow
source [file dirname [info script]]/../flow/platform.tcl
source [file dirname [info script]]/../flow/levels/cbt.tcl

# DATABASE
foreach file [list $::env(IR_DB) $::env(IR_SDC) $::env(IR_SOURCES)] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "IR database $::env(IR_DB)"

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

# SUPPLY
set supply ""
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
  set library [$libraries next]
  if {![string match asap7sc7p5t_* [$library name]]} {
    continue
  }
  set conditions [$library default_operating_conditions]
  if {$conditions eq "NULL"} {
    fail "[$library name] has no operating conditions"
  }
  set voltage [format %.4f [$conditions voltage]]
  if {$supply eq ""} {
    set supply $voltage
  } elseif {$voltage != $supply} {
    fail "[$library name] is at $voltage V, other cell libraries at $supply V"
  }
}
if {$supply eq "" || $supply <= 0} {
  fail "no supply voltage in the standard-cell Liberty"
}
puts "IR supply $supply V from the SS Liberty"

# POWER OF THE TOP'S CELLS
# The partitions' models count as macros, and only their timing arcs are modelled, so their
# share of the report is replaced by the partitions' own figures.
read_sdc $::env(IR_SDC)
source $platform/setRC.tcl
if {[info exists signal_wire_layer]} {
  set_wire_rc -signal -layer $signal_wire_layer
}
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  if {![file exists $::env(IR_SPEF)]} {
    fail "missing $::env(IR_SPEF)"
  }
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}
sta::with_output_to_variable power_report { report_power }
set groups {}
foreach line [split $power_report "\n"] {
  if {[regexp {^(Total|Macro)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    if {![string is double -strict $total]} {
      fail "unparsed power figure in: $line"
    }
    dict set groups $group $total
  }
}
if {![dict exists $groups Total] || ![dict exists $groups Macro]} {
  puts $power_report
  fail "report_power gave no Total or Macro line"
}
set top_cells [expr {[dict get $groups Total] - [dict get $groups Macro]}]
puts [format "IR top cells %.3f mW (report_power %.3f mW less %.3f mW of partition models)" \
  [expr {$top_cells * 1e3}] [expr {[dict get $groups Total] * 1e3}] [expr {[dict get $groups Macro] * 1e3}]]

# LAYERS
# The platform gives M8 and M9 no resistance. They take the flow's extraction values, in
# kilohm per um (the Liberty unit), which the solver turns into ohm per square at the layer's
# minimum width. Liberty must be read first, or the values are taken in other units.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
puts "IR layers M8 8.4e-3 and M9 8.9e-3 kohm/um set here, the platform has no resistance for them"

# SUPPLY NETS
set sources {}
set stream [open $::env(IR_SOURCES)]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
    fail "unparsed source line: $line"
  }
  lassign $line name layer x y
  dict lappend sources $name [list $layer $x $y]
}
close $stream
if {![dict size $sources]} {
  fail "no sources in $::env(IR_SOURCES)"
}
set nets {}
dict for {name points} $sources {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "missing net $name"
  }
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} {
    fail "net $name is $type, not a supply"
  }
  dict set nets $name $net
}

# PARTITIONS
set figures $::env(IR_POWER)
set partitions {}
set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $figures $master]} {
    fail "no power figure for [$inst getName] ($master)"
  }
  lappend partitions $inst
  dict incr placed $master
}
foreach {master power} $figures {
  if {![string is double -strict $power] || $power <= 0} {
    fail "power of $master is not a positive number: $power"
  }
  if {![dict exists $placed $master]} {
    fail "no instance of $master in the database"
  }
}
set partition_names [lmap inst $partitions {$inst getName}]

# PARTITION PIN SHAPES
proc pin_shapes {inst name} {
  set transform [$inst getTransform]
  set shapes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $name} {
      continue
    }
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set lower [odb::new_Point [$box xMin] [$box yMin]]
        set upper [odb::new_Point [$box xMax] [$box yMax]]
        $transform apply $lower
        $transform apply $upper
        lappend shapes [list [$layer getName] \
          [expr {min([$lower x], [$upper x])}] [expr {min([$lower y], [$upper y])}] \
          [expr {max([$lower x], [$upper x])}] [expr {max([$lower y], [$upper y])}]]
      }
    }
  }
  return $shapes
}

# LANDINGS
# The top's via stacks land on the partitions' pin shapes. Each partition's current is spread
# over its pin shapes by length, and the length of a shape is shared among the stacks on it,
# each taking the stretch nearer to it than to the next. A real block draws its current all
# along its pins, and the solver would otherwise take a block's whole current at one node of
# each pin shape, at the block's centre.
set boxes {}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set landings {}
dict for {name net} $nets {
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      set inside 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      dict lappend vias [[$via getBottomLayer] getName] [list $x $y]
    }
  }
  dict set landings $name $vias
}

set loads {}
set load_layers {}
foreach inst $partitions {
  set master [[$inst getMaster] getName]
  set power [expr {[dict get $figures $master] * 1e-3}]
  set summary [format "IR partition %s %s %.3f mW" [$inst getName] $master [dict get $figures $master]]
  dict for {name net} $nets {
    set shapes [pin_shapes $inst $name]
    if {![llength $shapes]} {
      fail "[$inst getName] has no pin shape on $name"
    }
    set served {}
    set covered 0
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set vertical [expr {$y1 - $y0 >= $x1 - $x0}]
      set points {}
      if {[dict exists $landings $name $layer]} {
        foreach point [dict get $landings $name $layer] {
          lassign $point x y
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend points [list [expr {$vertical ? $y : $x}] $x $y]
          }
        }
      }
      set points [lsort -unique -real -index 0 $points]
      if {![llength $points]} {
        continue
      }
      incr covered
      set start [expr {$vertical ? $y0 : $x0}]
      set end [expr {$vertical ? $y1 : $x1}]
      set count [llength $points]
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] along x y
        set low [expr {$i == 0 ? $start : ($along + [lindex $points [expr {$i - 1}] 0]) / 2.0}]
        set high [expr {$i == $count - 1 ? $end : ($along + [lindex $points [expr {$i + 1}] 0]) / 2.0}]
        set key "$layer $x $y"
        dict set served $key [expr {([dict exists $served $key] ? [dict get $served $key] : 0) + $high - $low}]
      }
    }
    if {![dict size $served]} {
      fail "no via of the top's grid lands on a $name pin of [$inst getName]"
    }
    set total [tcl::mathop::+ {*}[dict values $served]]
    dict for {key length} $served {
      lassign $key layer x y
      lappend loads [list [$inst getName] $name $layer $x $y [expr {$power * $length / $total}]]
      dict set load_layers "$name $layer" 1
    }
    append summary [format ", %s %d landings on %d of %d pin shapes" $name [dict size $served] $covered [llength $shapes]]
  }
  puts $summary
}

# LOADS
# Each landing gets a load cell whose one pin, a square of the layer's minimum width, sits on the
# landing.
set lef_file $out/loads.lef
set stream [open $lef_file w]
puts $stream "VERSION 5.8 ;"
foreach key [dict keys $load_layers] {
  lassign $key name layer
  set side [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  set use [expr {[[dict get $nets $name] getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  puts $stream "MACRO ir_load_${name}_$layer
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE $side BY $side ;
  PIN $name
    DIRECTION INOUT ;
    USE $use ;
    PORT
      LAYER $layer ;
      RECT 0 0 $side $side ;
    END
  END $name
END ir_load_${name}_$layer"
}
puts $stream "END LIBRARY"
close $stream
read_lef $lef_file

set index 0
foreach load $loads {
  lassign $load partition name layer x y power
  set master [[ord::get_db] findMaster ir_load_${name}_$layer]
  set half [expr {[$master getWidth] / 2}]
  set inst [odb::dbInst_create $block $master ir_load_${partition}_${name}_$index]
  $inst setLocation [expr {$x - $half}] [expr {$y - $half}]
  $inst setPlacementStatus FIRM
  [$inst findITerm $name] connect [dict get $nets $name]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  incr index
}

# A power of zero leaves the solver to take the figure from timing, so a femtowatt stands for
# none. The partitions' pins stay in the grid as metal.
foreach inst $partitions {
  set_pdnsim_inst_power -inst [$inst getName] -power 1e-15
}

# SOURCES
set size $::env(IR_SOURCE_SIZE)
dict for {name points} $sources {
  set net [dict get $nets $name]
  set voltage [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $name -voltage $voltage
  set layers [lsort -unique [lmap point $points {lindex $point 0}]]
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] in $layers} {
        lappend straps [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set file $out/$name.vsrc
  set stream [open $file w]
  set missed 0
  foreach point $points {
    lassign $point layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found 0
    foreach strap $straps {
      lassign $strap strap_layer x0 y0 x1 y1
      if {$strap_layer eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set found 1
        break
      }
    }
    if {!$found} {
      incr missed
      continue
    }
    puts $stream "$x,$y,$size,$voltage"
  }
  close $stream
  # The solver moves a point off its net's grid to the nearest node of the net, so such a
  # point is refused here instead.
  if {$missed} {
    fail "$missed of [llength $points] $name sources lie on no $layers shape of $name"
  }
  puts "IR sources $name [llength $points] points on $layers, each feeding a $size um square"
}

# SOLVE
dict for {name net} $nets {
  set voltage [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
  set voltages $out/${name}_voltage.csv
  set errors $out/${name}_errors.txt
  file delete -force $voltages $errors
  utl::teeStringBegin
  set status [catch {analyze_power_grid -net $name -vsrc $out/$name.vsrc -voltage_file $voltages -error_file $errors} message]
  set report [utl::teeStringEnd]
  if {$status} {
    fail "solver error on $name: $message"
  }
  if {[file exists $errors] && [file size $errors] > 0} {
    fail "the solver found unconnected shapes or instances on $name, see $errors"
  }
  foreach {key pattern} {power {Total power\s*:\s*(\S+) W} solved {Supply voltage\s*:\s*(\S+) V} worst {Worstcase IR drop\s*:\s*(\S+) V}} {
    if {![regexp $pattern $report -> value] || ![string is double -strict $value]} {
      fail "unparsed solver report on $name ($key)"
    }
    set figure($key) $value
  }
  if {abs($figure(solved) - $voltage) > 1e-3} {
    fail "the solver fed $name at $figure(solved) V, not $voltage V"
  }

  # Every partition's figure and every top cell must be in the solve.
  set expected $top_cells
  foreach inst $partitions {
    set expected [expr {$expected + [dict get $figures [[$inst getMaster] getName]] * 1e-3}]
  }
  if {abs($figure(power) - $expected) > 0.006 * $expected} {
    fail [format "the solver took %.4g W on %s, the partitions and top cells make %.4g W" $figure(power) $name $expected]
  }

  # WORST NODES
  # The lowest voltage of a grid that only sinks current is at a sink, so the worst node is
  # among the cells' and loads' pins in the voltage file, which has six decimals.
  if {![file exists $voltages]} {
    fail "the solver wrote no $voltages"
  }
  set stream [open $voltages]
  gets $stream header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "unparsed header of $voltages: $header"
  }
  set worst {}
  while {[gets $stream line] >= 0} {
    lassign [split $line ","] instance terminal layer x y value
    if {![string is double -strict $value] || ![string is double -strict $x] || ![string is double -strict $y]} {
      fail "unparsed line of $voltages: $line"
    }
    if {[regexp {^ir_load_(.+)_[^_]+_\d+$} $instance -> partition]} {
      set group $partition
      set where "$partition pin"
    } elseif {$instance in $partition_names} {
      set group $instance
      set where "$instance pin"
    } else {
      set group "top cells"
      set where $instance
    }
    set drop [expr {abs($value - $voltage)}]
    foreach key [list all $group] {
      if {![dict exists $worst $key] || $drop > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $drop $where $x $y]
      }
    }
  }
  close $stream
  if {![dict exists $worst all]} {
    fail "$voltages holds no node"
  }
  lassign [dict get $worst all] drop where x y
  if {abs($drop - $figure(worst)) > 0.006 * $figure(worst) + 2e-6} {
    fail [format "worst %s drop %.6f V in %s against %s V in the solver's report" $name $drop $voltages $figure(worst)]
  }
  puts [format "IR %s worst %.3f mV %.3f %% at %s (%.2f, %.2f) um, total %.3f mW" \
    $name [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $where $x $y [expr {$figure(power) * 1e3}]]
  foreach group [lsort [dict keys $worst]] {
    if {$group eq "all"} {
      continue
    }
    lassign [dict get $worst $group] drop where x y
    puts [format "IR %s group %s %.3f mV %.3f %% at %s (%.2f, %.2f) um" \
      $name $group [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $where $x $y]
  }
}

puts "IR took [expr {[clock seconds] - $started}] s"
puts "IR DONE"
