source build/kit/setup.tcl
source $::env(BLOCK_TCL)
set_thread_count 4

read_verilog $::env(NETLIST)
link_design $::env(BLOCK_NAME)
source $::kit(rc)
set_dont_use $::kit(dont_use)

set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# core size
# flops are counted as the scan flops that replace them after the floorplan
set scan_area [dict create]
foreach {flop scan} $::kit(scan_pairs) {
  set master [[ord::get_db] findMaster $scan]
  dict set scan_area $flop [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
set cell_area 0.0
set macro_area 0.0
set flops 0
set flop_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict exists $scan_area [$master getName]]} {
    incr flops
    set flop_area [expr {$flop_area + $area}]
    set cell_area [expr {$cell_area + [dict get $scan_area [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$flops == 0} {
  utl::error FLW 1 "the netlist holds no DFFHQN flops to size the core with"
}

set utilisation $::design(utilisation)
set margin $::design(core_margin)
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::kit(site)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_target [expr {($cell_area + $macro_area) / $utilisation}]

# die height is the aspect a times its width: (w - 2m)(aw - 2m) = core area
set aspect $::design(aspect)
set die_width [expr {($margin * (1 + $aspect) + sqrt(($margin * (1 - $aspect)) ** 2 + $aspect * $core_target)) / $aspect}]
set die_width [snap_up $die_width [expr {2 * $site_width}]]
while 1 {
  set die_height [expr {$aspect * $die_width}]
  set core_width [snap_down [expr {$die_width - 2 * $margin}] $site_width]
  set core_height [snap_down [expr {$die_height - 2 * $margin}] $row_height]
  set core_area [expr {$core_width * $core_height}]
  if {$core_area >= $core_target} {
    break
  }
  set die_width [expr {$die_width + 2 * $site_width}]
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

puts [format "core size: %d flops, %.1f um2 as synthesized, counted as scan flops" $flops $flop_area]
puts [format "core size: cells %.1f um2 + macros %.1f um2 = %.1f um2, / %.2f = %.1f um2" \
  $cell_area $macro_area [expr {$cell_area + $macro_area}] $utilisation $core_target]
puts [format "core size: die %.3f x %.3f um (aspect %.2f), core %.3f x %.3f um = %.1f um2, utilisation %.2f%%" \
  $die_width $die_height $aspect $core_width $core_height $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site $::kit(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::kit(tracks)
set_routing_layers -signal [join $::kit(signal_layers) -] -clock [join $::kit(clock_layers) -]

# macro columns
set columns $::design(columns)
set gaps $::design(channels)
set halo_x $::design(halo_x)
set halo_y $::design(halo_y)
set north_strip $::design(north_strip)
set west_keepout $::design(west_keepout)
set east_band_min $::design(east_band_min)
set m4_pitch 0.048
# The single-port macros have an M4 pin 0.048 um from their lower edge, whose access
# breaks spacing to an abutting macro below, so stacked macros stand apart.
set stack_gap 0.48

proc find_macro {path} {
  set pattern "^[string map {. {[./]}} $path]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 2 "expected one macro $path, found [llength $found]"
  }
  return [lindex $found 0]
}

set placed {}
set column_width 0.0
foreach column $columns {
  set width 0.0
  foreach path [lindex $column 2] {
    set inst [find_macro $path]
    lappend placed $inst
    set width [expr {max($width, [um [[$inst getMaster] getWidth]])}]
  }
  set column_width [expr {$column_width + $width}]
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
if {$macros != [llength $placed]} {
  utl::error FLW 3 "the column table places [llength $placed] of $macros macros"
}

# the spare width is split between the west band and the east band
set spare [expr {$core_width - $column_width - [tcl::mathop::+ {*}$gaps]}]
set west_band [snap_up [expr {max($west_keepout + $halo_x, $spare / 2.0)}] $site_width]
set east_band [expr {$spare - $west_band}]
puts [format "columns: %.2f um of macros, channels %s, west band %.2f um, east band %.2f um" \
  $column_width $gaps $west_band $east_band]
if {$east_band < $east_band_min} {
  utl::error FLW 4 [format "east band %.2f um is under %.1f um" $east_band $east_band_min]
}

# macro y on the m4 pitch puts every sram pin on an m4 track
set column_top [snap_down [expr {$core_y1 - $north_strip - $halo_y}] $m4_pitch]
set x [expr {$core_x0 + $west_band}]
set locations {}
foreach column $columns gap [concat $gaps 0] {
  lassign $column name orient paths
  set top $column_top
  set width 0.0
  foreach path $paths {
    set inst [find_macro $path]
    set master [$inst getMaster]
    set y [snap_down [expr {$top - [um [$master getHeight]]}] $m4_pitch]
    lappend locations $inst $orient $x $y
    set top [expr {$y - $stack_gap}]
    set width [expr {max($width, [um [$master getWidth]])}]
  }
  set height [expr {$column_top - $top - $stack_gap}]
  set need [expr {$height + 2 * $halo_y + $north_strip}]
  puts [format "column %s: x %.3f, %d macros, %.3f um tall, with halo and strip %.3f of %.3f um" \
    $name $x [llength $paths] $height $need $core_height]
  if {$need > $core_height} {
    utl::error FLW 5 [format "column %s needs %.3f um, the core is %.3f um tall" $name $need $core_height]
  }
  set x [expr {$core_x0 + [snap_up [expr {$x + $width + $gap - $core_x0}] $site_width]}]
}

foreach {inst orient x y} $locations {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

foreach inst $placed {
  set box [$inst getBBox]
  puts [format "  %-34s %-20s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# pins
# the north bus is spread evenly over the north edge in bit order, on m5 tracks
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_offset [um [lindex $m5_tracks 0]]
set m5_pitch [um [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]]
set north_bus $::design(north_bus)
set north_bits [expr {$north_bus eq "" ? 0 : [llength [get_ports $north_bus*]]}]
for {set bit 0} {$bit < $north_bits} {incr bit} {
  set x [expr {$core_x0 + ($bit + 0.5) * $core_width / $north_bits}]
  set x [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
  place_pin -pin_name "$north_bus\[$bit\]" -layer M5 -location [list $x [expr {$die_height - 0.042}]] \
    -pin_size {0.024 0.084} -force_to_die_boundary
}

foreach {ports edge from to} $::design(pin_regions) {
  set_io_pin_constraint -pin_names [get_ports $ports] -region $edge:[expr $from]-[expr $to]
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# taps
tapcell -distance $::kit(tap_distance) \
  -tapcell_master $::kit(tap_cell) \
  -endcap_master $::kit(tap_cell) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

file mkdir build/pnr
write_db build/pnr/2_floorplan.odb
