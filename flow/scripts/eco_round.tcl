# one round of the ECO, in a session of its own (flow/scripts/eco.tcl)
# ECO_DB        routed database
# ECO_SPEF      its extracted parasitics
# ECO_ROUND     the round's number; past the last round the session only reports
# ECO_ROUNDS    the number of rounds
# ECO_PLACED    database written with the changes placed and their nets unrouted
# ECO_STATUS    file that gets the result as a Tcl dict
source build/kit/setup.tcl
read_db $::env(ECO_DB)
source flow/scripts/names.tcl
source $::kit(rc)
set_dont_use $::kit(dont_use)
source flow/scripts/eco_slew.tcl
source flow/scripts/eco_swap.tcl
set round $::env(ECO_ROUND)
set rounds $::env(ECO_ROUNDS)

# parasitics
# Every net starts from the extracted SPEF. A net that the repair changes falls back
# to the placement estimate, which is why the estimate is made first. The global-route
# estimate can't serve here, because the routed database's guides no longer reach
# every pin that detailed placement moved (RSZ-0074).
estimate_parasitics -placement
foreach corner $::kit_corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# The SDC takes as reference pin of the port budgets the register nearest the mean clock
# arrival when it is read, so it comes after the SPEF, as in sign-off. Read before any
# parasitics, release-4's ECO took a register clocked 6.8 ps earlier than sign-off's
# and read -0.28 ps where sign-off read -7.06.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_FLOW_SDC)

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

# worst slack in ps over the corners
proc worst_slack {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# rounds
# A round repairs to the margins, and the driver routes what it changed and extracts
# the block again.
# Its changes are timed by the placement estimate until they are routed, which read the
# chain nets of route-3 up to 33 ps optimistic, so the next round reads them extracted.
# The block is done when the extracted slack holds the acceptance figures.
# Setup is accepted at release 1.0's sign-off slack (+0.86 ps at SS). Hold is accepted at
# +5 ps at FF, on top of the 8 ps of hold uncertainty that the slack already carries, and
# repaired to 6 ps below that: a hold buffer inserted in the routed block may find no site
# (run release-5, DPL-0036 with repair to 9 ps).
set setup_margin 10
set hold_margin 6
set setup_accept 1.0
set hold_accept 5.0
set fill_window_x 3.0
set fill_window_y 0.3
set fill_masters [concat $::kit(fill_cells) [string map {_ASAP7_75t_L _ASAP7_75t_SL} $::kit(fill_cells)]]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $::kit(signal_layers) -] -clock [join $::kit(clock_layers) -]

# pins over their capacitance limit
proc cap_violations {} {
  with_output_to_variable report {
    report_check_types -max_capacitance -violators
  }
  return [regexp -all {VIOLATED} $report]
}

# The status carries the figures read on the extracted block, before any change, since
# only those stand for what sign-off will read.
set setup [worst_slack max]
set hold [worst_slack min]
set slew [llength [eco_slew_pins 0]]
set cap [cap_violations]
set accepted [expr {$setup >= $setup_accept && $hold >= $hold_accept && $slew == 0 && $cap == 0}]
puts [format "eco: round %d reads setup %.2f ps, hold %.2f ps, %d slew and %d capacitance violations" $round \
  $setup $hold $slew $cap]

proc write_status {state} {
  set out [open $::env(ECO_STATUS) w]
  puts $out [list state $state setup $::setup hold $::hold slew $::slew cap $::cap accepted $::accepted \
    repaired_setup [worst_slack max] repaired_hold [worst_slack min]]
  close $out
}

if {$round > 1 && $accepted} {
  puts "eco: the extracted block holds the acceptance figures"
  write_status accepted
  exit
}
if {$round > $rounds} {
  write_status ended
  exit
}

# threshold-voltage swap, which needs no rerouting
set swaps [eco_vt_swap $setup_margin $hold_accept]
incr swaps [eco_vt_swap_slew]
if {$swaps > 0} {
  report_slack "round $round after $swaps swaps to SLVT"
  if {[worst_slack max] >= $setup_accept && [worst_slack min] >= $hold_accept && [llength [eco_slew_pins 0]] == 0 && \
      [cap_violations] == 0} {
    puts "eco: round $round met the acceptance figures by swaps alone, with placement and routing unchanged"
    write_db $::env(ECO_PLACED)
    write_status swapped
    exit
  }
  # The swaps leave the estimator's state behind the netlist (EST-0104 in the repair),
  # so the estimate and the SPEF are read again.
  estimate_parasitics -placement
  foreach corner $::kit_corners {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

# The incremental global route starts only after the swaps: a cell swapped while it
# runs gets its nets' wires removed at its end (20 swapped NAND2 cells lost the wires
# of 56 nets in a trial on route-3's database).
global_route -start_incremental

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair
# Setup and hold are read before the slew repair, whose new nets only the placement
# estimate times until the next round extracts them and swaps again.
set swapped_setup [worst_slack max]
set swapped_hold [worst_slack min]
# Each round reads the slews extracted again, so the split takes only the loads
# within 2% of the limit; at 10% route-3's block got five splits, one of them among
# the register selects, where the router left a short beside it (release-2's ECO).
eco_slew_split 2 BUFx6f_ASAP7_75t_L
# No repair_design here: its fanout limit of 20 is a placement rule of the flow SDC,
# not a sign-off limit, and on release-2's routed block it put the 21 loads of
# gain10999 behind a BUFx2 on the worst path, which read -83.67 ps once extracted.
# Slew is repaired by the split above and capacitance had no violation; both are in
# the acceptance check of the next round and in sign-off.
# Setup and hold are repaired only where the swaps left them short of the acceptance
# figures, since every repaired cell costs a detailed route in a crowded block: on
# route-3's block, setup repair after the slew repair added 2 buffers, 5 sized cells
# and 4 pin swaps, and the router left shorts beside them in the register selects.
if {$swapped_setup < $setup_accept} {
  unset_dont_use $::kit(setup_cells)
  # Buffer removal is left out: its first move on route-3's database stopped the
  # session with GRT-0703 (no routed segment at a pin) in the incremental global route.
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  set_dont_use $::kit(setup_cells)
}
if {$swapped_hold < $hold_accept} {
  unset_dont_use $::kit(hold_cells)
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set_dont_use $::kit(hold_cells)
}
report_slack "round $round repaired, before rerouting"

# legalise
# Only new and resized cells may move, so every other cell is locked around the
# legaliser. Fill is taken out only in a window around each of them, and put back
# in the gaps that are left.
set reach_x [expr {round($fill_window_x * $dbu)}]
set reach_y [expr {round($fill_window_y * $dbu)}]
set windows {}
set held_cells {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getName] in $fill_masters} {
    continue
  }
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held_cells $inst
  } else {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    incr changed
  }
}
if {$changed == 0} {
  puts "eco: round $round changed no cell"
  write_status unchanged
  exit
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
    lappend held_cells $inst
  }
}
puts "eco: $changed new or resized cells, $removed fill cells taken out around them"
detailed_placement
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute
# A net whose pins changed or moved loses its wires, and the router leaves the
# others as they are.
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $net
  }
}
puts "eco: [llength $rerouted] nets to reroute"
global_route -end_incremental -congestion_report_file build/pnr/5_3_eco_congestion.rpt -verbose

filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $::env(ECO_PLACED)
write_status changed
