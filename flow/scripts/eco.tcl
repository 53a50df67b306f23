source build/kit/setup.tcl
read_db build/pnr/5_2_route.odb
source flow/scripts/names.tcl
source $::kit(rc)
set_dont_use $::kit(dont_use)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_FLOW_SDC)

# parasitics
# Every net starts from the extracted SPEF. A net that the repair changes falls back
# to the placement estimate, which is why the estimate is made first. The global-route
# estimate can't serve here, because the routed database's guides no longer reach
# every pin that detailed placement moved (RSZ-0074).
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::kit_corners {
  read_spef -corner $corner build/pnr/5_2_route.spef
}

set block [ord::get_db_block]

proc report_slack {title} {
  puts "eco: $title"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10
}
report_slack "routed, extracted"
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew cap fanout} -digits 1

# pins of each signal net, to find the nets that the repair touches
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [[$pin getMTerm] getName]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}

# repair
# The margins are detailed route's in the correlation record. The fill window is
# wide enough that a resized cell or a new buffer finds free sites beside its spot
# at the design's 60% utilisation.
set fill_window_x 3.0
set fill_window_y 0.3
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
source flow/scripts/eco_slew.tcl
eco_slew_split 10 BUFx6f_ASAP7_75t_L
repair_design -slew_margin 10 -cap_margin 10
set setup_margin 10
set hold_margin 6
unset_dont_use $::kit(setup_cells)
# Buffer removal is left out: its first move on route-3's database stopped the
# session with GRT-0703 (no routed segment at a pin) in the incremental global route.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
set_dont_use $::kit(setup_cells)
unset_dont_use $::kit(hold_cells)
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $::kit(hold_cells)
report_slack "repaired, before rerouting"

# legalise
# Only new and resized cells may move, so every other cell is locked around the
# legaliser. Fill is taken out only in a window around each of them, and put back
# in the gaps that are left. Removing all of it made the router start again from
# thousands of spacing faults between the new fill and the routed pins.
set fill_masters [concat $::kit(fill_cells) [string map {_ASAP7_75t_L _ASAP7_75t_SL} $::kit(fill_cells)]]
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {round($fill_window_x * $dbu)}]
set reach_y [expr {round($fill_window_y * $dbu)}]
set windows {}
set held {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getName] in $fill_masters} {
    continue
  }
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } else {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    incr changed
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} {
    continue
  }
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco: $changed new or resized cells, $removed fill cells taken out around them"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute
# A net whose pins changed or moved loses its wires, and the router leaves the
# others as they are.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to reroute"
global_route -end_incremental -congestion_report_file build/pnr/5_3_eco_congestion.rpt -verbose

filler_placement $fill_masters
global_connect
check_placement -verbose

# detailed route
# On the routed block the router can stop with DRT-1231, a pin without an access
# point, on a net that the ECO did not touch (route-3: a scan input 47 um from the
# nearest change, in the third pass). That net loses its wires too and the router
# runs again, at most three times in all.
set_routing_layers -signal [join $::kit(signal_layers) -] -clock [join $::kit(clock_layers) -]
write_db build/pnr/5_3_eco_placed.odb
set attempt 1
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc build/pnr/5_3_eco_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $route_log -> inst_name term]} {
    utl::error FLW 56 "eco: detailed route stopped: $message"
  }
  set net [[[$block findInst $inst_name] findITerm $term] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr attempt
  puts "eco: $inst_name/$term has no access point, [$net getName] loses its wires, attempt $attempt"
}
unset route_log

write_db build/pnr/5_3_eco.odb
