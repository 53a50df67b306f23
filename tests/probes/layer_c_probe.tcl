# Probe of the per-layer capacitance fit that tests/check_correlation.tcl makes: writes, for every
# signal net of a routed database, its routed length per layer, its M4 length within 3 um of a
# macro (as M4n), its count of M4 segments and its vias per cut layer, for layer_c_probe.py.
# Not a check: it measures, and passes or fails nothing.
#   ODB=build/pnr/6_final.odb OUT=nets.txt openroad -no_init -no_splash -exit tests/probes/layer_c_probe.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set b [$inst getBBox]
    lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
}
set near [expr {int(3.0 * $micron)}]
proc near_macro {x y} {
  global boxes near
  foreach b $boxes {
    lassign $b x0 y0 x1 y1
    if {$x >= $x0 - $near && $x <= $x1 + $near && $y >= $y0 - $near && $y <= $y1 + $near} {
      return 1
    }
  }
  return 0
}
set out [open $::env(OUT) w]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || $wire eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
  }
  set amounts [dict create]
  set layer ""
  set previous ""
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / $micron}]
        set key $layer
        if {$layer eq "M4"} {
          if {[near_macro [expr {([lindex $point 0] + [lindex $previous 0]) / 2}] [expr {([lindex $point 1] + [lindex $previous 1]) / 2}]]} {
            set key M4n
          }
          if {$length > 0} {
            dict incr amounts M4segs
          }
        }
        dict set amounts $key [expr {([dict exists $amounts $key] ? [dict get $amounts $key] : 0) + $length}]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      dict incr amounts V[[$via getBottomLayer] getRoutingLevel]
      set layer [[$decoder getLayer] getName]
    }
  }
  puts $out "[string map {\\ ""} [$net getName]] $macro [llength [$net getITerms]] $amounts"
}
close $out
puts "layer_c_probe: wrote $::env(OUT) with [llength $boxes] macros"
