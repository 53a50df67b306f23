# Known-answer cases for the layer capacitance: a block of hand-drawn wires on the kit's technology,
# extracted with the kit's extraction rules, whose net totals rc_cases.py compares with values worked
# out by hand from the rules' tables. Not a check: it measures, and passes or fails nothing.
#   LEF=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules \
#   OUT=cases.spef openroad -no_init -no_splash -exit tests/probes/rc_cases.tcl
# Every case stands in a window of its own, 20 um from the next, so cases do not see each other.
# Wires are drawn in nm (the technology's database unit is 1 nm).
set db [ord::get_db]
read_lef $::env(LEF)
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip cases]
$block setDieArea [odb::Rect x 0 0 520000 60000]
set layer(M3) [$tech findLayer M3]
set layer(M4) [$tech findLayer M4]
set layer(M5) [$tech findLayer M5]
set via(V3) [$tech findVia VIA34]
set via(V4) [$tech findVia VIA45]
set encoder [odb::dbWireEncoder]

# one straight wire of a new net, centre line from (x0, y0) to (x1, y1)
proc straight {name layer_name x0 y0 x1 y1} {
  global block layer encoder
  set net [odb::dbNet_create $block $name]
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  $encoder newPath $layer($layer_name) ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  return $net
}

# M4 runs horizontally on tracks 48 nm apart (y = 12 + 48 k); M3 and M5 run vertically,
# M3 on 36 nm (x = 9 + 36 k) and M5 on 48 nm (x = 12 + 48 k). The measured wire is 10 um long.
set length 10000
proc window {index} {
  return [expr {20000 + $index * 30000}]
}

# case 1: an M4 wire alone
set x [window 0]
straight c1_m4 M4 $x 30012 [expr {$x + $length}] 30012

# case 2: an M4 wire between two M4 wires of other nets on the next tracks, same length
set x [window 1]
straight c2_m4 M4 $x 30012 [expr {$x + $length}] 30012
straight c2_left M4 $x 29964 [expr {$x + $length}] 29964
straight c2_right M4 $x 30060 [expr {$x + $length}] 30060

# case 3: an M4 wire under M5 wires of other nets on every M5 track, 2 um long, crossing it
set x [window 2]
straight c3_m4 M4 $x 30012 [expr {$x + $length}] 30012
for {set k 0} {$k * 48 + 12 < $length} {incr k} {
  set cx [expr {$x + 12 + 48 * $k}]
  straight c3_m5_$k M5 $cx 29012 $cx 31012
}

# case 4: an M4 wire over M3 wires on every M3 track and under M5 wires on every M5 track
set x [window 3]
straight c4_m4 M4 $x 30012 [expr {$x + $length}] 30012
for {set k 0} {$k * 48 + 12 < $length} {incr k} {
  set cx [expr {$x + 12 + 48 * $k}]
  straight c4_m5_$k M5 $cx 29012 $cx 31012
}
for {set k 0} {$k * 36 + 9 < $length} {incr k} {
  set cx [expr {$x + 9 + 36 * $k}]
  straight c4_m3_$k M3 $cx 29012 $cx 31012
}

# case 5: an M4 wire under every fourth M5 track (a quarter of case 3's crossings)
set x [window 4]
straight c5_m4 M4 $x 30012 [expr {$x + $length}] 30012
for {set k 0} {$k * 192 + 12 < $length} {incr k} {
  set cx [expr {$x + 12 + 192 * $k}]
  straight c5_m5_$k M5 $cx 29012 $cx 31012
}

# case 6: an M4 wire with a via to M5 and a via to M3 at its ends, each with a 1 um stub
set x [window 5]
set net [odb::dbNet_create $block c6_m4]
set wire [odb::dbWire_create $net]
$encoder begin $wire
$encoder newPath $layer(M3) ROUTED
$encoder addPoint [expr {$x + 9}] 29012
$encoder addPoint [expr {$x + 9}] 30012
$encoder addTechVia $via(V3)
$encoder addPoint [expr {$x + 9}] 30012
$encoder addPoint [expr {$x + 9 + $length}] 30012
$encoder addTechVia $via(V4)
$encoder addPoint [expr {$x + 9 + $length}] 30012
$encoder addPoint [expr {$x + 9 + $length}] 31012
$encoder end

# case 7: two M4 wires alone, in one net, 1 um apart
set x [window 6]
set net [odb::dbNet_create $block c7_m4]
set wire [odb::dbWire_create $net]
$encoder begin $wire
$encoder newPath $layer(M4) ROUTED
$encoder addPoint $x 30012
$encoder addPoint [expr {$x + $length / 2}] 30012
$encoder newPath $layer(M4) ROUTED
$encoder addPoint [expr {$x + $length / 2 + 1008}] 30012
$encoder addPoint [expr {$x + $length + 1008}] 30012
$encoder end

# case 8: an M4 wire between M4 neighbours two tracks away on both sides
set x [window 7]
straight c8_m4 M4 $x 30012 [expr {$x + $length}] 30012
straight c8_left M4 $x 29916 [expr {$x + $length}] 29916
straight c8_right M4 $x 30108 [expr {$x + $length}] 30108

# case 9: case 2 (neighbours on the next tracks) over every M3 track and under every M5 track
set x [window 8]
straight c9_m4 M4 $x 30012 [expr {$x + $length}] 30012
straight c9_left M4 $x 29964 [expr {$x + $length}] 29964
straight c9_right M4 $x 30060 [expr {$x + $length}] 30060
for {set k 0} {$k * 48 + 12 < $length} {incr k} {
  set cx [expr {$x + 12 + 48 * $k}]
  straight c9_m5_$k M5 $cx 29012 $cx 31012
}
for {set k 0} {$k * 36 + 9 < $length} {incr k} {
  set cx [expr {$x + 9 + 36 * $k}]
  straight c9_m3_$k M3 $cx 29012 $cx 31012
}

# cases 10 and 11: a 1 um M3 wire alone and a 1 um M5 wire alone (case 6's stubs)
set x [window 9]
straight c10_m3 M3 [expr {$x + 9}] 29012 [expr {$x + 9}] 30012
set x [window 10]
straight c11_m5 M5 [expr {$x + 12}] 29012 [expr {$x + 12}] 30012

# case 12: case 1's wire with ten vias down to M3 along it, each ending there (an M3 landing pad only)
set x [window 11]
set net [odb::dbNet_create $block c12_m4]
set wire [odb::dbWire_create $net]
$encoder begin $wire
$encoder newPath $layer(M4) ROUTED
$encoder addPoint [expr {$x + 9}] 30012
$encoder addPoint [expr {$x + 9 + $length}] 30012
for {set k 0} {$k < 10} {incr k} {
  $encoder newPath $layer(M4) ROUTED
  $encoder addPoint [expr {$x + 9 + 500 + 1008 * $k}] 30012
  $encoder addTechVia $via(V3)
}
$encoder end

# case 13: case 1's wire with ten vias up to M5 along it, each ending there (an M5 landing pad only)
set x [window 12]
set net [odb::dbNet_create $block c13_m4]
set wire [odb::dbWire_create $net]
$encoder begin $wire
$encoder newPath $layer(M4) ROUTED
$encoder addPoint [expr {$x + 12}] 30012
$encoder addPoint [expr {$x + 12 + $length}] 30012
for {set k 0} {$k < 10} {incr k} {
  $encoder newPath $layer(M4) ROUTED
  $encoder addPoint [expr {$x + 12 + 480 + 960 * $k}] 30012
  $encoder addTechVia $via(V4)
}
$encoder end

# case 14: twenty M4 pieces of 0.2 um in one net, 0.8 um apart, each ending without a via
set x [window 13]
set net [odb::dbNet_create $block c14_m4]
set wire [odb::dbWire_create $net]
$encoder begin $wire
for {set k 0} {$k < 20} {incr k} {
  $encoder newPath $layer(M4) ROUTED
  $encoder addPoint [expr {$x + 1000 * $k}] 30012
  $encoder addPoint [expr {$x + 1000 * $k + 200}] 30012
}
$encoder end

# case 15: case 14 with a via down to M3 at both ends of each piece, each ending there
set x [window 14]
set net [odb::dbNet_create $block c15_m4]
set wire [odb::dbWire_create $net]
$encoder begin $wire
for {set k 0} {$k < 20} {incr k} {
  $encoder newPath $layer(M3) ROUTED
  $encoder addPoint [expr {$x + 9 + 1008 * $k}] 30012
  $encoder addTechVia $via(V3)
  $encoder addPoint [expr {$x + 9 + 1008 * $k}] 30012
  $encoder addPoint [expr {$x + 9 + 1008 * $k + 216}] 30012
  $encoder addTechVia $via(V3)
}
$encoder end

# With ODB_OUT set, the block is also written as a database, with a core as large as its die,
# and with M8_NET set it gets one more net, 400 um of M8 20 um above the other cases' row and a
# 1 um M4 stub: a signal wire on a layer whose capacitance the correlation check does not scale
# (a bad input for its share guard).
if {[info exists ::env(M8_NET)]} {
  set layer(M8) [$tech findLayer M8]
  set net [odb::dbNet_create $block c16_m8]
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  $encoder newPath $layer(M8) ROUTED
  $encoder addPoint 20000 50116
  $encoder addPoint 420000 50116
  $encoder newPath $layer(M4) ROUTED
  $encoder addPoint 20000 40012
  $encoder addPoint 21000 40012
  $encoder end
}
if {[info exists ::env(ODB_OUT)]} {
  $block setCoreArea [$block getDieArea]
  write_db $::env(ODB_OUT)
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(OUT)
puts "rc_cases: wrote $::env(OUT)"
