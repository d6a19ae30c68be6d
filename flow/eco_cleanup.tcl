# Router cleanup after the last ECO round, and the memories' centre straps.
#
# The third round's router can end with a few violations between kept wires and new ones (the
# LRN's ended with 2 after 30 rounds). Every cell on a net in those violations has its nets routed
# again, with all other wires kept and no timing repair, so the netlist stays as the round left it.
#
# A memory draws its current from the middle of its array, along its M4 supply pins. Where the
# grid's M5 pair passes far from that middle, the current runs sideways along the thin pins: the
# LRN's register files, 8.4 um wide between straps 5.4 um apart, dropped 1.04% of VDD at their
# centres, 2.5 um from the nearest strap (eighth pass). Such a register file gets a pair of full-height
# M5 straps over its centre, made pins like the grid's own, with vias on each of its M4 supply
# pins. The few signal wires on M5 in their way are taken off and routed again with the rest.
#
# A second pass (CLEANUP_IN=5_eco4, CLEANUP_OUT=5_clean2) does the same after the fourth ECO
# round; the straps are there by then, so it adds none. It also mends two things that the rounds
# leave (ninth and tenth passes, LRN):
# - Pin access. The fourth round left 4 violations, all between the two nets on the B1 and B2 pins
#   of one AO222x2 among the read-back registers' hold buffers. Routing every cell on both nets
#   again (27 cells, one net of 25 pins) ended at 14 violations after 30 rounds. Where the nets of
#   a violation meet at the pins of exactly one cell, that cell is mirrored in place, which turns
#   its pin row round, and only its own nets are routed again.
# - Slew. The round's repair_design sees no wire (EST-0027, no estimated parasitics), so a pin that
#   is over the slew limit on the extraction stays as it is: the LRN's victim register d[22], a
#   two-pin net of 11 um between its pins, was routed 105 um round the crowd and reached 0.354 ns
#   against 0.32. The database is extracted here, and the driver of each net with a pin over the
#   limit has its nets routed again.
# A third pass (CLEANUP_IN=5_clean2, CLEANUP_OUT=5_clean3, CLEANUP_SLEW=swap) follows the second.
# The second pass's route of d[22] came out as long as before (0.357 ns), so the third swaps such
# a driver to the next faster flavour of the same cell (RVT to LVT, LVT to SLVT), whose footprint
# and pins are the same, and moves no wire. It also mirrors the cells beside a signal wire that
# the router left shorted to a supply net's via stack (below).
# A fourth pass (CLEANUP_IN=5_clean3, CLEANUP_OUT=5_clean4, CLEANUP_SUPPLY=move) moves the cells
# whose pins of a net shorted to a via stack stand under the strap, by whole sites along their
# rows (below).
source [file dirname [info script]]/levels/$::env(LEVEL).tcl
source [file dirname [info script]]/procs.tcl
set build $::env(BUILD_DIR)
set input [expr {[info exists ::env(CLEANUP_IN)] ? $::env(CLEANUP_IN) : "5_eco3"}]
set output [expr {[info exists ::env(CLEANUP_OUT)] ? $::env(CLEANUP_OUT) : "5_clean"}]

# The passes after the fourth round (CLEANUP_IN 5_eco4 or 5_clean2) load the timing as well.
set second_pass [expr {$input in {5_eco4 5_clean2 5_clean3 5_clean4}}]
# How a signal wire shorted to a supply net's via stack is mended: mirror (the cells beside it) or
# move (the cells whose pins of that net stand under the strap; fourth pass).
set supply_mend [expr {[info exists ::env(CLEANUP_SUPPLY)] ? $::env(CLEANUP_SUPPLY) : "mirror"}]
if {$second_pass} {
  set corners {slow fast}
  source [file dirname [info script]]/platform.tcl
  eco_open $build/$input.odb
} else {
  read_db $build/$input.odb
}
set block [ord::get_db_block]

# CELLS ON THE VIOLATING NETS
set names {}
set report $build/${input}_drc.rpt
if {$second_pass && [file exists $report]} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set mirrored {}
  set others 0
  set supply_freed {}
  set violations [regexp -all {violation type} $text]
  set entries [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
  if {[llength $entries] != 6 * $violations} {
    puts "CLEANUP read [expr {[llength $entries] / 6}] of the $violations violations in $report"
    exit 1
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach {- sources x1 y1 x2 y2} $entries {
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    set common {}
    if {[llength $nets] == 2} {
      foreach first [[lindex $nets 0] getITerms] {
        foreach other [[lindex $nets 1] getITerms] {
          set inst [$first getInst]
          if {$inst eq [$other getInst] && ![[$inst getMaster] isBlock]
              && [lsearch -exact $common [$inst getName]] < 0} {
            lappend common [$inst getName]
          }
        }
      }
      if {[llength $common] != 1} {
        set common {}
      }
    }
    # With CLEANUP_SUPPLY=move, supply violations are gathered here and mended below.
    if {$supply_mend eq "move" && [llength $nets] == 1 && [regexp -all {net:} $sources] == 2} {
      lappend supply_violations [list [lindex $nets 0] $x1 $y1 $x2 $y2]
      continue
    }
    # SUPPLY SHORTS: a signal wire against a supply net's via stack (the third pass's input had
    # three, where one net's M3 wire ran over a stack's landing pads beside two AO222x2 whose
    # A2 pins stand 0.07 um from them). Each cell with a pin of the signal net within 0.1 um of
    # the violation is mirrored, which moves that pin to the cell's other side.
    if {[llength $nets] == 1 && [regexp -all {net:} $sources] == 2} {
      foreach iterm [[lindex $nets 0] getITerms] {
        set inst [$iterm getInst]
        set box [$iterm getBBox]
        if {![[$inst getMaster] isBlock]
            && [$box xMin] < ($x2 + 0.1) * $dbu && [$box xMax] > ($x1 - 0.1) * $dbu
            && [$box yMin] < ($y2 + 0.1) * $dbu && [$box yMax] > ($y1 - 0.1) * $dbu
            && [lsearch -exact $common [$inst getName]] < 0} {
          lappend common [$inst getName]
        }
      }
    }
    foreach name $common {
      if {[lsearch -exact $mirrored $name] < 0} {
        # PIN ACCESS: mirrored where it stands, in the orientation its row allows.
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
        $inst setLocation $x $y
        lappend mirrored $name
        puts "CLEANUP $name ([[$inst getMaster] getName]) mirrored to [$inst getOrient] for its pins' access"
      }
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
    if {[llength $common]} {
      continue
    }
    # A supply short with no pin beside it: the signal net's wire alone is taken off.
    if {[llength $nets] == 1 && [regexp -all {net:} $sources] == 2} {
      set net [lindex $nets 0]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[lsearch -exact $supply_freed [$net getName]] < 0} {
        lappend supply_freed [$net getName]
      }
      continue
    }
    incr others
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [lsearch -exact $names [$inst getName]] < 0} {
          lappend names [$inst getName]
        }
      }
    }
  }
  puts "CLEANUP [llength $mirrored] cells mirrored for pin access, wires taken off [llength $supply_freed] nets in supply shorts, $others other violations"

  # SUPPLY COLUMNS (fourth pass). In the third pass's output one read-back select net ran on M3
  # at x = 68.409 um straight over five via stacks of the M5 VSS strap at 68.40 to 68.52 um, whose
  # M3 landing pads reach 3 nm into that track, because four of its AO222x2 had their B1 pins
  # under the strap pair; mirroring two of them had only moved the pins (third pass). Here each
  # cell with a pin of such a net under an M5 strap (within one site of it), within 1 um of the
  # violation, is moved along its row by whole sites to the nearest free place where no pin of
  # that net stands under a strap. Its nets are routed again. A violation with no such pin has
  # the net's wire alone taken off, as above.
  if {[info exists supply_violations] && [llength $supply_violations]} {
    set die [$block getDieArea]
    set m5 [[ord::get_db_tech] findLayer M5]
    set columns {}
    foreach supply {VDD VSS} {
      foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDY] > [$die dy] / 2} {
            lappend columns [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
    if {![llength $columns]} {
      puts "CLEANUP no full-height M5 strap to keep pins from"
      exit 1
    }
    set row_list [$block getRows]
    set site [[[lindex $row_list 0] getSite] getWidth]
    # under: 1 when a pin box's centre lies under a strap, or within one site of it.
    proc under_strap {columns site xlo xhi} {
      set centre [expr {($xlo + $xhi) / 2}]
      foreach column $columns {
        lassign $column c1 c2
        if {$centre > $c1 - $site && $centre < $c2 + $site} {
          return 1
        }
      }
      return 0
    }
    set moved {}
    set moved_nets {}
    foreach violation $supply_violations {
      lassign $violation net x1 y1 x2 y2
      set near {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$iterm getBBox]
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"
            && [$box yMin] < ($y2 + 1.0) * $dbu && [$box yMax] > ($y1 - 1.0) * $dbu
            && [$box xMin] < ($x2 + 1.0) * $dbu && [$box xMax] > ($x1 - 1.0) * $dbu
            && [under_strap $columns $site [$box xMin] [$box xMax]]
            && [lsearch -exact $moved [$inst getName]] < 0} {
          lappend near $iterm
        }
      }
      if {![llength $near] && [lsearch -exact $moved_nets [$net getName]] >= 0} {
        continue
      }
      if {![llength $near]} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        if {[lsearch -exact $supply_freed [$net getName]] < 0} {
          lappend supply_freed [$net getName]
        }
        continue
      }
      if {[lsearch -exact $moved_nets [$net getName]] < 0} {
        lappend moved_nets [$net getName]
      }
      foreach iterm $near {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set width [$box getDX]
        # The row the cell stands in, and every other cell that shares its height band.
        set row NULL
        foreach candidate $row_list {
          set rbox [$candidate getBBox]
          if {[$rbox yMin] == $y0 && [$rbox xMin] <= $x0 && [$rbox xMax] >= $x0 + $width} {
            set row $candidate
          }
        }
        if {$row eq "NULL"} {
          puts "CLEANUP [$inst getName] stands in no row"
          exit 1
        }
        set rbox [$row getBBox]
        set taken {}
        foreach other [$block getInsts] {
          set obox [$other getBBox]
          if {$other ne $inst && [$obox yMin] < $y0 + [$box getDY] && [$obox yMax] > $y0} {
            lappend taken [list [$obox xMin] [$obox xMax]]
          }
        }
        foreach blockage [$block getBlockages] {
          set bbox [$blockage getBBox]
          if {[$bbox yMin] < $y0 + [$box getDY] && [$bbox yMax] > $y0} {
            lappend taken [list [$bbox xMin] [$bbox xMax]]
          }
        }
        # The offsets of the net's pins from the cell's edge.
        set offsets {}
        foreach pin [$inst getITerms] {
          if {[$pin getNet] eq $net} {
            set pbox [$pin getBBox]
            lappend offsets [list [expr {[$pbox xMin] - $x0}] [expr {[$pbox xMax] - $x0}]]
          }
        }
        set found {}
        for {set step 1} {$step <= 40 && $found eq ""} {incr step} {
          foreach sign {1 -1} {
            set x [expr {$x0 + $sign * $step * $site}]
            if {$found ne "" || $x < [$rbox xMin] || $x + $width > [$rbox xMax]} {
              continue
            }
            set clear 1
            foreach span $taken {
              if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                set clear 0
                break
              }
            }
            foreach offset $offsets {
              if {$clear && [under_strap $columns $site [expr {$x + [lindex $offset 0]}] [expr {$x + [lindex $offset 1]}]]} {
                set clear 0
              }
            }
            if {$clear} {
              set found $x
            }
          }
        }
        if {$found eq ""} {
          puts "CLEANUP [$inst getName] has no free place within 40 sites clear of the straps"
          exit 1
        }
        $inst setLocation $found $y0
        lappend moved [$inst getName]
        if {[lsearch -exact $names [$inst getName]] < 0} {
          lappend names [$inst getName]
        }
        puts "CLEANUP [$inst getName] ([[$inst getMaster] getName]) moved [expr {($found - $x0) / double($dbu)}] um along its row, its [$net getName] pin clear of the straps"
      }
    }
    puts "CLEANUP [llength $moved] cells moved from under the straps, wires taken off [llength $supply_freed] nets in supply violations"
    # The moves must leave a legal placement.
    if {[catch {check_placement -verbose} message]} {
      puts "CLEANUP placement after the moves is not legal: $message"
      exit 1
    }
  }
} elseif {[file exists $report]} {
  set stream [open $report]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [lsearch -exact $names [$inst getName]] < 0} {
        lappend names [$inst getName]
      }
    }
  }
  close $stream
}
puts "CLEANUP [llength $names] cells on the nets in router violations"

# NETS OVER THE SLEW LIMIT (second pass)
if {$second_pass} {
  eco_extract $build/${output}_slew.spef
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers 0
  set parsed 0
  set swapped {}
  set slew_mend [expr {[info exists ::env(CLEANUP_SLEW)] ? $::env(CLEANUP_SLEW) : "route"}]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      puts "CLEANUP slew pin $inst_name/$pin_name not found"
      exit 1
    }
    incr parsed
    set net [[$inst findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$driver getMaster] isBlock]} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {$slew_mend eq "swap" && [regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> cell flavour]} {
        # The same cell in the next faster flavour: same footprint and pins, so no wire moves.
        set faster [[ord::get_db] findMaster ${cell}_ASAP7_75t_[dict get {R L L SL} $flavour]]
        if {$faster ne "NULL" && [lsearch -exact $swapped [$driver getName]] < 0} {
          $driver swapMaster $faster
          lappend swapped [$driver getName]
          incr drivers
          puts "CLEANUP [$driver getName] drives [$net getName] over the slew limit (swapped from $master to [$faster getName])"
        }
      } elseif {$slew_mend eq "swap"} {
        puts "CLEANUP [$driver getName] ($master) drives [$net getName] over the slew limit and has no faster flavour"
      } elseif {$slew_mend eq "route" && [lsearch -exact $names [$driver getName]] < 0} {
        lappend names [$driver getName]
        incr drivers
        puts "CLEANUP [$driver getName] drives [$net getName] over the slew limit ([$net getName] routed again)"
      }
    }
  }
  set listed [regexp -all {\(VIOLATED\)} $text]
  if {$listed != $parsed} {
    puts "CLEANUP read $parsed of the $listed slew violations that the report lists"
    exit 1
  }
  puts "CLEANUP $parsed pins over the slew limit, $drivers drivers"
}

# MEMORY CENTRE STRAPS
# Only the register files need them: each draws 7.6 mW at SS (signoff's power, eighth pass)
# through 18 supply pins a net, where an SRAM spreads its current over 109. The LRN's and the
# WAY's SRAMs pass their blocks' limits with the grid alone.
# reach: the farthest a memory's centre may lie from an M5 strap of each supply net (DBU).
set strap_masters {fakeregfile_64x64}
set reach 2000
set m4 [[ord::get_db_tech] findLayer M4]
set m5 [[ord::get_db_tech] findLayer M5]
set die [$block getDieArea]

# The grid's full-height M5 straps, and the M4-to-M5 vias that join them to the memories' pins.
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set straps($supply) {}
  set vias($supply) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        if {[[$via getBottomLayer] getName] eq "M4" && [[$via getTopLayer] getName] eq "M5"} {
          lappend vias($supply) [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] $via]
        }
      } elseif {[$box getTechLayer] eq $m5 && [$box getDY] > [$die dy] / 2} {
        lappend straps($supply) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps($supply)]} {
    puts "CLEANUP no full-height M5 strap on $supply"
    exit 1
  }
}

# A memory's supply pins are on M4; a partition's, on M5, are joined by the top's own grid.
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set layers {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend layers [[$geometry getTechLayer] getName]
        }
      }
    }
  }
  if {[lsort -unique $layers] eq "M4"} {
    lappend memories $inst
  }
}

# The pair as the grid lays it: 0.12 um straps, 0.072 um apart, VDD at the centre, VSS west.
set added {}
foreach inst $memories {
  if {[lsearch -exact $strap_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set bbox [$inst getBBox]
  set centre [expr {(([$bbox xMin] + [$bbox xMax]) / 2) / 4 * 4}]
  set near 1
  foreach supply {VDD VSS} {
    set distance [$die dx]
    foreach strap $straps($supply) {
      set distance [expr {min($distance, abs(([lindex $strap 0] + [lindex $strap 2]) / 2 - $centre))}]
    }
    if {$distance > $reach} {
      set near 0
    }
  }
  if {$near} {
    continue
  }
  foreach supply {VDD VSS} x [list $centre [expr {$centre - 192}]] {
    set strap [lindex $straps($supply) 0]
    set box [list [expr {$x - 60}] [lindex $strap 1] [expr {$x + 60}] [lindex $strap 3]]
    lappend straps($supply) $box
    lappend added [list $supply {*}$box]
    puts "CLEANUP $supply strap at x [expr {$x / 1000.0}] um for [$inst getName]"
  }
}

# Each new strap is a pin like the grid's own, with a via on every M4 supply pin of the same net
# that it crosses, in the rows of the grid's own vias there.
foreach strap $added {
  lassign $strap supply x1 y1 x2 y2
  set net [$block findNet $supply]
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire $m5 $x1 $y1 $x2 $y2 STRIPE
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  odb::dbBox_create $pin $m5 $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
  set x [expr {($x1 + $x2) / 2}]
  foreach inst $memories {
    set bbox [$inst getBBox]
    if {$x1 < [$bbox xMin] + 200 || $x2 > [$bbox xMax] - 200} {
      continue
    }
    set rows {}
    foreach via $vias($supply) {
      lassign $via vx vy block_via
      if {$vx > [$bbox xMin] && $vx < [$bbox xMax] && $vy > [$bbox yMin] && $vy < [$bbox yMax]
          && [lsearch -exact $rows $vy] < 0} {
        lappend rows $vy
        odb::dbSBox_create $swire $block_via $x $vy STRIPE
      }
    }
    if {![llength $rows]} {
      puts "CLEANUP no M4-to-M5 via of $supply on [$inst getName] to copy"
      exit 1
    }
    puts "CLEANUP $supply strap at x [expr {$x / 1000.0}] um: [llength $rows] vias on [$inst getName]"
  }
}

# Signal wires on M5, or vias onto it, within 0.1 um of a new strap are taken off.
set freed [expr {[info exists supply_freed] ? $supply_freed : {}}]
if {[llength $added]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    set hit 0
    while {!$hit && [$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set s [$shape cget -shape]
        if {[$s isVia]} {
          set via [$s getTechVia]
          if {$via eq "NULL"} {
            set via [$s getVia]
          }
          set on_m5 [expr {$via ne "NULL" && [[$via getTopLayer] getName] eq "M5"}]
        } else {
          set on_m5 [expr {[$s getTechLayer] eq $m5}]
        }
        if {!$on_m5} {
          continue
        }
        foreach strap $added {
          lassign $strap - x1 y1 x2 y2
          if {[$s xMax] > $x1 - 100 && [$s xMin] < $x2 + 100 && [$s yMax] > $y1 && [$s yMin] < $y2} {
            set hit 1
          }
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy [$net getWire]
      lappend freed [$net getName]
    }
  }
  puts "CLEANUP [llength $added] straps added, wires taken off [llength $freed] signal nets in their way"
}

if {![llength $names] && ![llength $freed]} {
  write_db $build/$output.odb
  file delete -force $build/${output}_drc.rpt
  puts "CLEANUP nothing to route again"
  exit
}

# DETAILED ROUTE
set started [clock seconds]
write_db $build/${output}_in.odb
set violations [eco_route_retry $build/${output}_in.odb $build/$output.odb $build/${output}_drc.rpt 3 $names]
puts "CLEANUP detailed route took [expr {[clock seconds] - $started}] s"
puts "CLEANUP $violations violations left by the detailed router"
