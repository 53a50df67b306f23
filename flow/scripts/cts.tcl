source build/kit/setup.tcl
source $::env(BLOCK_TCL)
set_thread_count 8
read_db build/pnr/4_place.odb
source $::kit(rc)
set_dont_use $::kit(dont_use)
read_sdc $::env(BLOCK_FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sram clock pins
# The tree builder would give the macros a tree of their own, unbalanced against
# the registers. Their clock pins are taken off the net and hung on the register
# tree once it is built.
set sram_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in $::kit(macro_clock_pins)} {
      dict lappend sram_pins $inst $pin
      $pin disconnect
    }
  }
}

proc buffer_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# branches for crossings from the pins
# The flow sdc bounds paths from inputs of one clock to registers of the branch clock as
# crossings, counted from the mean arrival of the first clock, which leaves little time from
# the pin. Placement buffers the scan enable, the gates' test enable and the resets as nets
# of thousands of loads, so those registers, gates and reset pins get branches of their own.
proc branch {name root pins} {
  if {[llength $pins] == 0} {
    puts "cts: no loads for $name"
    return
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {[llength $pins] > 8 ? "BUFx12_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]]
  set net [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set x 0
  set y 0
  set emptied {}
  foreach pin $pins {
    # only buffers may stand between the root and a load that moves
    set up [$pin getNet]
    while {$up ne $root} {
      set driver [driver_of $up]
      if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 22 "[[$pin getInst] getName] is not reached from [$root getName] through buffers alone"
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
          set up [$input getNet]
        }
      }
    }
    lappend emptied [$pin getNet]
    $pin disconnect
    $pin connect $net
    lassign [[$pin getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net

  # buffers left without loads go, up the tree
  while {[llength $emptied] > 0} {
    set emptied [lassign $emptied old]
    if {[$old getBTerms] ne "" || [llength [$old getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$old getITerms] 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend emptied [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
  }
  puts "cts: [llength $pins] loads on $name from [$root getName]"
}

proc input_root {port} {
  foreach pin [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$pin isInputSignal] && [regexp {^BUF} [[[$pin getInst] getMaster] getName]]} {
      return [[buffer_output [$pin getInst]] getNet]
    }
  }
  utl::error FLW 21 "$port has no input buffer"
}

# the clock of a register or gate, from its clock pin up through any gate to the port
proc on_branch_clock {inst} {
  lassign $::kit(clock_gate) gate_cell gate_enable gate_clock
  set net [[$inst findITerm [expr {[[$inst getMaster] getName] eq $gate_cell ? $gate_clock : "CLK"}]] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [[driver_of $net] getInst]
    set net [[$driver findITerm [expr {[[$driver getMaster] getName] eq $gate_cell ? $gate_clock : "A"}]] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq $::design(branch_clock)}]
}

lassign $::kit(clock_gate) gate_cell gate_enable gate_clock gate_output gate_test
set branch_enables {}
set branch_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [on_branch_clock $inst]} {
    lappend branch_enables [$inst findITerm SE]
  } elseif {$master eq $gate_cell && [on_branch_clock $inst]} {
    lappend branch_gates [$inst findITerm $gate_test]
  }
}
branch $::design(scan_enable_branch) [input_root $::design(scan_enable)] $branch_enables
branch $::design(gate_test_branch) [[[$block findInst clock_gate_test_or] findITerm Y] getNet] $branch_gates
foreach {branch_net port instance pin} $::design(port_branches) {
  branch $branch_net [input_root $port] [list [[$block findInst $instance] findITerm $pin]]
}

# clock tree
# The clock gates form the builder's second tree. Its default clusters of up to
# 84 um spread the gates' arrivals over 76 ps, so the clusters are kept small.
clock_tree_synthesis -root_buf $::kit(cts_root_buffer) -buf_list $::kit(cts_buffers) \
  -sink_clustering_enable -macro_clustering_size 4 -macro_clustering_max_diameter 20 \
  -repair_clock_nets

# timing with the tree
# the port budgets now count from the mean register arrival; this is the last
# read of the sdc in the session
set ::clock_tree_built 1
read_sdc $::env(BLOCK_FLOW_SDC)
estimate_parasitics -placement

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# arrivals at the slow corner
set register_sum 0.0
set registers 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && \
      [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]] eq $::design(macro_clock)} {
    set register_sum [expr {$register_sum + [arrival [$inst getName]/CLK]}]
    incr registers
  }
}
set register_mean [expr {$register_sum / $registers}]

# taps on the ungated tree of the macro clock
set taps {}
foreach inst [$block getInsts] {
  if {![regexp "^(clkbuf|delaybuf)_.*_$::design(macro_clock)(_regs)?\$" [$inst getName]]} {
    continue
  }
  set net [[buffer_output $inst] getNet]
  set points {}
  foreach pin [$net getITerms] {
    lappend points [[$pin getInst] getLocation]
  }
  lappend taps [list $net [arrival [$inst getName]/Y] $points]
}

# Each macro is clocked ahead of the register mean, which gives its inputs their
# hold time at the fast corner without delay cells. The read and address paths
# through the macros have over 100 ps of setup slack at placement. A macro clock
# pin loads 25 fF, so each macro gets a BUFx12 from a nearby tap, which adds about
# 50 ps for one pin and 62 ps for two on this tree.
set sram_lead 35.0
set wire_delay 1.0
set tap_reach 15.0
set sram_target [expr {$register_mean - $sram_lead}]
puts [format "cts: register mean arrival %.1f ps over %d registers, sram target %.1f ps" \
  $register_mean $registers $sram_target]

set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {inst pins} $sram_pins {
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer_delay [expr {[llength $pins] == 2 ? 62.0 : 50.0}]
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net tap_arrival points
    set distance 1e30
    foreach point $points {
      lassign $point x y
      set distance [expr {min($distance, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
    }
    if {$distance > $tap_reach} {
      continue
    }
    set estimate [expr {$tap_arrival + $buffer_delay + $wire_delay * $distance}]
    set cost [expr {abs($estimate - $sram_target) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  if {$best eq ""} {
    utl::error FLW 20 "no clock tap within $tap_reach um of [$inst getName]"
  }

  # the buffer stands in the channel beside the pins, which face it
  set name [string map {. _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block $sram_buffer ${name}_buffer]
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set x [expr {$pin_x + $side * 2 * $dbu - ($side < 0 ? [$sram_buffer getWidth] : 0)}]
  $buffer setLocation $x [expr {$pin_y - [$sram_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $best 0]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  puts [format "cts: %s on %s, %.1f ps there" [$inst getName] [[lindex $best 0] getName] [lindex $best 1]]
}

# scan chains follow the tree's leaves
set ::scan_order_synchroniser $::design(synchroniser)
source flow/scripts/scan_order.tcl
scan_order_chains build/pnr/scan_chains.txt build/pnr/scan_chains_cts.txt

global_connect
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

dict for {inst pins} $sram_pins {
  foreach pin $pins {
    set name [$inst getName]/[[$pin getMTerm] getName]
    puts [format "cts: %-40s %7.1f ps (%+.1f against the register mean)" $name [arrival $name] \
      [expr {[arrival $name] - $register_mean}]]
  }
}

report_clock_skew -setup
report_clock_latency
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# repair
# SLVT is freed for setup repair alone. The margins are the clock tree's in the
# correlation record.
set setup_margin 35
set hold_margin 12
unset_dont_use $::kit(setup_cells)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set_dont_use $::kit(setup_cells)
unset_dont_use $::kit(hold_cells)
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $::kit(hold_cells)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
report_checks -path_delay max -scenes ss -group_path_count 30 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_design_area

write_db build/pnr/5_cts.odb
