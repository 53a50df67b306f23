set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL no database: set ODB to the placed database"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline
expect {abs($die_height / $die_width - 1.5) < 0.005} \
  [format "outline %.3f x %.3f um is 3:2 with the west edge long" $die_width $die_height]

# utilisation
# taken before any repair, so that every cell is one of the netlist's, flops as scan flops
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
expect {$utilisation >= 51.0 && $utilisation <= 53.0} \
  [format "starting utilisation %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2) within 52 +- 1%%" \
    $utilisation $cell_area $macro_area $core_area]

# macro columns, west to east
set columns {
  I1 MY {u_iport.u_bank0 u_pg.u_bank0 u_pg.u_bank1 u_pg.u_bank2 u_pg.u_bank3}
  I2 R0 {u_headroom.u_bank0 u_headroom.u_bank1 u_headroom.u_bank2 u_headroom.u_bank3 u_profiles.u_pg_profile1}
  E1 MY {u_eport.u_bank0 u_queue.u_bank0 u_queue.u_bank1 u_queue.u_bank2 u_queue.u_bank3}
  E2 R0 {u_profiles.u_queue_profile0 u_profiles.u_queue_profile1 u_profiles.u_pg_profile0}
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
set listed 0
set previous_x -1
foreach {column orient paths} $columns {
  set xs {}
  foreach path $paths {
    incr listed
    set inst [$block findInst $path.u_macro]
    if {$inst eq "NULL"} {
      fail "macro $path.u_macro of column $column is missing"
      continue
    }
    expect {[$inst getOrient] eq $orient} "$path.u_macro in column $column is $orient ([$inst getOrient])"
    expect {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} "$path.u_macro is fixed"
    set box [$inst getBBox]
    set keepout [um [expr {[$box xMin] - [$core xMin]}]]
    expect {$keepout >= 15.0} [format "$path.u_macro lies %.2f um from the west core edge, at least 15" $keepout]
    lappend xs [$box xMin]
  }
  set xs [lsort -unique -integer $xs]
  expect {[llength $xs] == 1 && [lindex $xs 0] > $previous_x} "column $column is one column, east of the one before"
  set previous_x [lindex $xs end]
}
expect {$listed == $macros} "the column table covers all $macros macros"

# pin sides
proc side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  }
  return inside
}

set sides {adm_* west rel_* east pfc_* north ahb_* south * south}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  foreach {pattern edge} $sides {
    if {[string match $pattern [$bterm getName]]} {
      break
    }
  }
  if {[llength [$bterm getBPins]] == 0 || [side $bterm] ne $edge} {
    lappend misplaced [$bterm getName]
  }
}
expect {[llength $misplaced] == 0} \
  "$signal_pins signal pins on their edges by prefix (misplaced: [lrange $misplaced 0 9])"

# layers
set m7 [[$tech findLayer M7] getRoutingLevel]
expect {[$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] <= $m7} \
  "signal routing ends at routing level [$block getMaxRoutingLayer], M7 or below"
expect {[$block getMaxLayerForClock] > 0 && [$block getMaxLayerForClock] <= $m7} \
  "clock routing ends at routing level [$block getMaxLayerForClock], M7 or below"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $m7} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
expect {[llength $high_pins] == 0} "no signal pin above M7 ([lrange $high_pins 0 9])"
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $m7} {
        lappend high_wires [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $m7} {
        lappend high_wires [$net getName]
      }
    }
  }
}
expect {[llength $high_wires] == 0} "M8 and M9 carry power only ([lrange [lsort -unique $high_wires] 0 9])"
foreach supply {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $supply]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  expect {[lsort -unique $layers] eq "M9"} "$supply pins are M9 straps ([llength $layers] shapes)"
}

# scan
# a chain is traced from scan_in through each scan input to scan_out, across any
# buffers and inverters that repair put on the way
proc reachable {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
        lappend found $pin
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set non_scan {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] \
      && ![string match ICG* [$master getName]]} {
    lappend non_scan [$inst getName]
  }
}
expect {[llength $non_scan] == 0} "every flop is a scan flop ([lrange $non_scan 0 9])"

set lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chain $chain has no scan_in"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set end ""
  while 1 {
    set next [reachable $net]
    if {[llength $next] != 1} {
      fail "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : $last}] ([llength $next] successors)"
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      set end [$next getName]
      break
    }
    set inst [$next getInst]
    set last [$inst getName]
    if {![dict exists $scan_flops $last] || [dict get $scan_flops $last] != 0} {
      fail "chain $chain reaches $last twice or off the scan flops"
      break
    }
    dict set scan_flops $last [expr {$chain + 1}]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  expect {$end eq "scan_out\[$chain\]"} "chain $chain runs from scan_in\[$chain\] through $length flops to '$end'"
  expect {![regexp {sync[./]first_stage} $last]} "chain $chain does not end on a synchroniser's first stage ($last)"
  lappend lengths $length
}
set unchained [dict keys [dict filter $scan_flops value 0]]
expect {[llength $unchained] == 0} \
  "all [dict size $scan_flops] scan flops are on a chain ([llength $unchained] are not: [lrange $unchained 0 4])"
set core_lengths [lrange $lengths 0 7]
if {[llength $core_lengths] == 8} {
  expect {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1} \
    "the eight clk chains are balanced ($core_lengths)"
}

proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return ""
}

# a clock gate's test enable comes from an OR of scan_en and test_mode, through buffers
proc gate_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs [$pin getNet]
      }
    }
    if {[string match OR2x* $master]} {
      return [lsort [lmap input $inputs {source_port $input}]]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

set sources [dict create]
set loose {}
set loose_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      lappend loose [$inst getName]
      continue
    }
    if {![dict exists $sources [$net getName]]} {
      dict set sources [$net getName] [source_port $net]
    }
    if {[dict get $sources [$net getName]] ne "scan_en"} {
      lappend loose [$inst getName]
    }
  } elseif {[string match ICG* $master]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [gate_source $net] ne {scan_en test_mode}} {
      lappend loose_gates [$inst getName]
    }
  }
}
expect {[llength $loose] == 0} "every scan flop takes SE from scan_en ([lrange $loose 0 4])"
expect {[llength $loose_gates] == 0} \
  "every clock gate takes SE from scan_en or test_mode ([lrange $loose_gates 0 4])"

if {$failures > 0} {
  puts "check_floorplan: $failures failures in $::env(ODB)"
  exit 1
}
puts "check_floorplan: passed on $::env(ODB)"
exit 0
