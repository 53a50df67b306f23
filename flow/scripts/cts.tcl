source build/kit/setup.tcl
set_thread_count 4
read_db build/pnr/4_place.odb
source $::kit(rc)
set_dont_use $::kit(dont_use)
read_sdc constraints/bac_flow.sdc

# sram clock pins
# The tree builder puts the macros on a tree of their own and clocks them well
# ahead of the flops, which costs hold buffers on every sram input. Their clock
# pins are taken off the net here and hung on the register tree afterwards.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [[$pin getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_pins $pin $net
      $pin disconnect
    }
  }
}

# clock tree
clock_tree_synthesis -root_buf $::kit(cts_root_buffer) -buf_list $::kit(cts_buffers) \
  -sink_clustering_enable -repair_clock_nets

# each sram clock pin joins the nearest leaf net of its own clock
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set buffers 0
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
        incr buffers
      }
    }
    if {$buffers == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_centre {net} {
  set xs 0
  set ys 0
  set count 0
  foreach pin [$net getITerms] {
    lassign [[$pin getInst] getLocation] x y
    incr xs $x
    incr ys $y
    incr count
  }
  return [list [expr {$xs / max($count, 1)}] [expr {$ys / max($count, 1)}]]
}

set leaves [dict create]
foreach {pin net} $sram_pins {
  set root [$net getName]
  if {![dict exists $leaves $root]} {
    dict set leaves $root [lmap leaf [leaf_nets $net] {list $leaf [net_centre $leaf]}]
  }
  set box [[$pin getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set distance 1e30
  foreach entry [dict get $leaves $root] {
    lassign $entry leaf centre
    set d [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $leaf
    }
  }
  $pin connect $best
  puts [format "cts: %s/%s on %s, %.1f um away" [[$pin getInst] getName] [[$pin getMTerm] getName] \
    [$best getName] [expr {$distance / 1000.0}]]
}
estimate_parasitics -placement

# timing after the tree
# The sdc is read once more with the tree built, so that the port budgets count
# from the mean clock arrival; OpenSTA replaces no delay that has a reference pin,
# so this is the last read in the session.
set ::clock_tree_built 1
read_sdc constraints/bac_flow.sdc
estimate_parasitics -placement

# repair
# hold is repaired at the fast corner with the delay cells freed; the margins
# cover the gap between the placement estimate and extraction
set setup_margin 20
set hold_margin 10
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
report_clock_latency -scenes ss
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 3 -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_design_area

write_db build/pnr/5_cts.odb
