# Probe of the track use that the layer RC estimate assumes (flow/kit/kit.tcl, "track_taken"):
# writes every wire shape on M2 to M7 of a routed database, for track_use_probe.py.
# Not a check: it measures, and passes or fails nothing.
#   ODB=build/pnr/6_final.odb OUT=shapes.txt openroad -no_init -no_splash -exit tests/probes/track_use_probe.tcl
# Output lines:
#   layer NAME DIRECTION PITCH WIDTH                       (database units)
#   s NET LAYER XLO YLO XHI YHI    a segment of a signal net that the correlation check fits
#   w NET LAYER XLO YLO XHI YHI    a segment of any other routed net (clock, non-default rule)
#   v NET LAYER XLO YLO XHI YHI    a via's metal on LAYER
#   p - LAYER XLO YLO XHI YHI      a special (supply) net's shape
#   n NET NAME                     the name of a measured net
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers {M2 M3 M4 M5 M6 M7}
set out [open $::env(OUT) w]
foreach name $layers {
  set layer [$tech findLayer $name]
  set direction [$layer getDirection]
  set pitch [expr {$direction eq "HORIZONTAL" ? [$layer getPitchY] : [$layer getPitchX]}]
  puts $out "layer $name $direction $pitch [$layer getWidth]"
  set half($name) [expr {[$layer getWidth] / 2}]
}

proc box_line {kind net layer xlo ylo xhi yhi} {
  global out
  puts $out "$kind $net $layer $xlo $ylo $xhi $yhi"
}

# vias' metal on the probed layers, relative to the via's origin
proc via_boxes {via} {
  global layers via_cache
  if {[info exists via_cache($via)]} {
    return $via_cache($via)
  }
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] in $layers} {
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set via_cache($via) $boxes
  return $boxes
}

set decoder [odb::dbWireDecoder]
set id 0
set signal_count 0
foreach net [$block getNets] {
  incr id
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $layers} {
          box_line p - [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        } elseif {[$box isVia]} {
          set origin [$box getViaXY]
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          foreach b [via_boxes $via] {
            lassign $b lname x0 y0 x1 y1
            box_line p - $lname [expr {[lindex $origin 0] + $x0}] [expr {[lindex $origin 1] + $y0}] \
              [expr {[lindex $origin 0] + $x1}] [expr {[lindex $origin 1] + $y1}]
          }
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set measured [expr {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"}]
  if {$measured} {
    incr signal_count
    puts $out "n $id [string map {\\ ""} [$net getName]]"
  }
  set kind [expr {$measured ? "s" : "w"}]
  set layer ""
  set previous ""
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $layer in $layers} {
        lassign $previous x0 y0
        lassign $point x1 y1
        set h $half($layer)
        set wkind $kind
        if {$x0 != $x1 && $y0 != $y1} {
          set wkind w
        }
        box_line $wkind $id $layer [expr {min($x0, $x1) - $h}] [expr {min($y0, $y1) - $h}] \
          [expr {max($x0, $x1) + $h}] [expr {max($y0, $y1) + $h}]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      # the via stands on the path's last point
      set point $previous
      if {$point eq ""} {
        continue
      }
      foreach b [via_boxes $via] {
        lassign $b lname x0 y0 x1 y1
        box_line v $id $lname [expr {[lindex $point 0] + $x0}] [expr {[lindex $point 1] + $y0}] \
          [expr {[lindex $point 0] + $x1}] [expr {[lindex $point 1] + $y1}]
      }
      set layer [[$decoder getLayer] getName]
    }
  }
}
close $out
puts "track_use_probe: wrote $::env(OUT): $signal_count measured signal nets"
