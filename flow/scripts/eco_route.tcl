# routing of the nets that an ECO changed
# The detailed router, given a routed block, passes over the whole die and rips up
# nets far from any change (route-3: 20 min a pass, and 932 violations on untouched
# clock nets that no pass removed). Every routed net is therefore held as a special
# net while the router runs, with its wires copied as special wires, so that the
# router sees them as fixed shapes and routes only the nets without wires.

proc eco_hold_nets {block} {
  set ::eco_patches 0
  set ::eco_guides [dict create]
  set ::eco_wires [dict create]
  set ::eco_pins [dict create]
  set held {}
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]

    # segments and vias
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }

    # patches, which the path iterator leaves out
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_RECT} {
        incr ::eco_patches
      }
    }
    # the router checks the guides of every net, so they wait aside
    # The box is kept as numbers, because the rectangle that getBox returns goes with the guide.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set ::eco_guides [$net getName] $guides
    $net clearGuides
    dict set ::eco_wires [$net getName] $wire
    $wire detach
    set pins [$net getITerms]
    dict set ::eco_pins [$net getName] $pins
    foreach pin $pins {
      $pin disconnect
    }
    $net setSpecial
    lappend held $net
  }
  return $held
}

proc eco_release_nets {held} {
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach pin [dict get $::eco_pins [$net getName]] {
      $pin connect $net
    }
    [dict get $::eco_wires [$net getName]] attach $net
    # a new guide goes to the head of the net's list, so they are made again last first
    foreach item [lreverse [dict get $::eco_guides [$net getName]]] {
      lassign $item layer via_layer x0 y0 x1 y1 congested jumper connected
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
  }
}

# detailed route with every routed net held
# A held net whose wires block a changed pin shows up in the router's violations. It
# loses its wires and the router runs again, as does a net whose pin the router
# finds no access point for (DRT-1231, route-3: a scan input 47 um from any change).
proc eco_detailed_route {block drc_file attempts iterations} {
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set held [eco_hold_nets $block]
    puts "eco: route attempt $attempt, [llength $held] routed nets held"
    file delete $drc_file
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_file -droute_end_iter $iterations -verbose 1} message]
    set route_log [utl::teeStringEnd]
    eco_release_nets $held

    set blocking {}
    if {$failed} {
      if {![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $route_log -> inst_name term]} {
        utl::error FLW 56 "eco: detailed route stopped: $message"
      }
      lappend blocking [[[$block findInst $inst_name] findITerm $term] getNet]
    } else {
      if {![file exists $drc_file]} {
        utl::error FLW 59 "eco: the router wrote no violation report"
      }
      set in [open $drc_file]
      set report [read $in]
      close $in
      set violations [regexp -all {violation type:} $report]
      puts "eco: route attempt $attempt ended with $violations violations"
      if {$violations == 0} {
        return 0
      }
      foreach {all name} [regexp -all -inline {net:(\S+)} $report] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $blocking} {
          lappend blocking $net
        }
      }
    }
    set freed 0
    foreach net $blocking {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    puts "eco: $freed nets in the way lose their wires"
    if {$freed == 0} {
      return $violations
    }
  }
  return $violations
}
