# routing of the nets that an ECO changed
# The detailed router, given a routed block, passes over the whole die and rips up
# nets far from any change (route-3: 20 min a pass, and 932 violations on untouched
# clock nets that no pass removed). Every routed net is therefore held as a special
# net while the router runs, with its wires copied as special wires, so that the
# router sees them as fixed shapes and routes only the nets without wires.

# A net with a wire inside one of WINDOWS (the boxes of the violations that earlier
# attempts left, in database units) is not held, so that the router may rip it up
# and route it again there. Wider windows made the router's passes worse: 31 nets
# across three violations went from 115 violations to 1 in nine passes, 156 nets
# within 0.3 um stood at 327 after three, and freeing (wires removed) all 345 nets
# within 1 um gave 5,861 in the first pass (eco-3).
proc eco_hold_nets {block {windows {}}} {
  set ::eco_patches 0
  set ::eco_window_free 0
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
    set patches 0

    # segments and vias
    set shapes {}
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes [list via $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] {*}[$shape getViaXY]]
        } else {
          lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }

    # patches
    # The path iterator leaves them out and the decoder's rectangle can't be read from Tcl,
    # so the corners come from the wire's own entries: an opcode of 14 (a patch) and three
    # operands after it hold its corners relative to the point where the decoder stands.
    # Unseen, they let rerouted nets break end-of-line spacing to them (release-4: all 14
    # end-of-line markers at sign-off lay at a held net's patch; eco-4: none left).
    set entry 0
    set length [$wire length]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode != $odb::dbWireDecoder_RECT} {
        continue
      }
      while {$entry < $length && ([$wire getOpcode $entry] & 31) != 14} {
        incr entry
      }
      if {$entry + 3 >= $length} {
        utl::error FLW 64 "eco: a patch of [$net getName] not found among its wire's entries"
      }
      lassign [$decoder getPoint] x y
      lappend shapes [list rect [$decoder getLayer] [expr {$x + [$wire getData $entry]}] \
        [expr {$y + [$wire getData [expr {$entry + 1}]]}] [expr {$x + [$wire getData [expr {$entry + 2}]]}] \
        [expr {$y + [$wire getData [expr {$entry + 3}]]}]]
      incr entry 4
      incr patches
    }

    set in_window 0
    foreach item [expr {[llength $windows] ? $shapes : {}}] {
      lassign [lrange $item 2 5] x0 y0 x1 y1
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
          set in_window 1
          break
        }
      }
      if {$in_window} {
        break
      }
    }
    if {$in_window} {
      incr ::eco_window_free
      continue
    }
    incr ::eco_patches $patches
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
      if {[lindex $item 0] eq "via"} {
        lassign $item kind via x0 y0 x1 y1 x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $item kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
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

# the violations' boxes in a router report, each widened by REACH um, in database units
proc eco_violation_windows {block drc_file reach} {
  set dbu [$block getDbUnitsPerMicron]
  set in [open $drc_file]
  set report [read $in]
  close $in
  set windows {}
  set number {(-?[0-9.]+)}
  foreach {all x0 y0 x1 y1} [regexp -all -inline "bbox = \\($number, $number\\) - \\($number, $number\\)" $report] {
    lappend windows [list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
      [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]]
  }
  if {[llength $windows] != [regexp -all {violation type:} $report]} {
    utl::error FLW 62 "eco: [llength $windows] boxes read for [regexp -all {violation type:} $report] violations in $drc_file"
  }
  return $windows
}

# one detailed-route attempt with every routed net held
# Nets across the violations that an attempt leaves are not held in the next ones
# (eco_hold_nets), which runs in a session of its own: a second detailed route in the
# same session stopped on the guides of nets whose wires had been removed (DRT-0218,
# eco-2, three runs). A net whose pin the router finds no access point for loses its
# wires (DRT-1231, route-3: a scan input 47 um from any change).
# Returns the number of violations, -1 where the router stopped on DRT-1231.
proc eco_route_attempt {block drc_file iterations {windows {}}} {
  set held [eco_hold_nets $block $windows]
  puts "eco: [llength $held] routed nets held with $::eco_patches patches, $::eco_window_free nets near the last violations left free to move"
  file delete $drc_file
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_file -droute_end_iter $iterations -verbose 1} message]
  set route_log [utl::teeStringEnd]
  eco_release_nets $held

  if {$failed} {
    if {![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $route_log -> inst_name term]} {
      utl::error FLW 56 "eco: detailed route stopped: $message"
    }
    set net [[[$block findInst $inst_name] findITerm $term] getNet]
    puts "eco: no access point for $inst_name/$term, [$net getName] loses its wires"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    file delete $drc_file
    return -1
  }
  if {![file exists $drc_file]} {
    utl::error FLW 59 "eco: the router wrote no violation report"
  }
  set in [open $drc_file]
  set report [read $in]
  close $in
  set violations [regexp -all {violation type:} $report]
  puts "eco: detailed route ended with $violations violations"
  return $violations
}
