source build/kit/setup.tcl
set_thread_count 8
read_db build/pnr/5_3_eco.odb
source $::kit(rc)
set_dont_use $::kit(dont_use)
global_connect
check_placement -verbose

# routed layers
# signal wire by layer; M8 and M9 must carry the grid alone
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lengths [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set previous ""
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) + \
          abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
}
dict for {layer length} $lengths {
  puts [format "finish: %-3s %10.1f um of signal wire" $layer [expr {double($length) / $dbu}]]
}
foreach layer $::kit(power_only_layers) {
  if {[dict exists $lengths $layer]} {
    utl::error FLW 40 "signal wires on $layer"
  }
}

# the database and def go out before any extraction, which drops the router's patches
write_db build/pnr/6_final.odb
write_def build/pnr/6_final.def
write_verilog build/pnr/6_final.v

# reports
set counts [dict create]
foreach inst [$block getInsts] {
  regexp {^[A-Z]+} [[$inst getMaster] getName] kind
  dict incr counts $kind
}
puts "finish: [dict get $counts DECAP] decap and [dict get $counts FILLER] filler cells,\
  [dict get $counts TAPCELL] taps, [llength [$block getInsts]] instances"
report_design_area

# picture
# about 600 pixels across the die
set die [$block getDieArea]
set resolution [expr {[$die dx] / double([$block getDbUnitsPerMicron]) / 600.0}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  build/pnr/6_final.png
