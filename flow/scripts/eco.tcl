source build/kit/setup.tcl
set_thread_count 8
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
remove_fillers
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
# The margins are detailed route's in the correlation record.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 10 -cap_margin 10
set setup_margin 10
set hold_margin 6
unset_dont_use $::kit(setup_cells)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set_dont_use $::kit(setup_cells)
unset_dont_use $::kit(hold_cells)
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $::kit(hold_cells)
report_slack "repaired, before rerouting"

# legalise
# Only new and resized cells may move, so every other cell is locked around the
# legaliser.
set held {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } else {
    incr changed
  }
}
puts "eco: $changed new or resized cells"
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

set fill_cells [concat $::kit(fill_cells) [string map {_ASAP7_75t_L _ASAP7_75t_SL} $::kit(fill_cells)]]
filler_placement $fill_cells
global_connect
check_placement -verbose

set_routing_layers -signal [join $::kit(signal_layers) -] -clock [join $::kit(clock_layers) -]
detailed_route -output_drc build/pnr/5_3_eco_drc.rpt -verbose 1

write_db build/pnr/5_3_eco.odb
