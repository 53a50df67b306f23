source build/kit/setup.tcl
source $::env(BLOCK_TCL)
set_thread_count 4
read_db build/pnr/3_scan.odb
source $::kit(rc)
set_dont_use $::kit(dont_use)
read_sdc $::env(BLOCK_FLOW_SDC)

# global placement
# the scan stage placed the cells once to order the chains; this pass is timing
# and routability driven
set density 0.6
global_placement -timing_driven -routability_driven -density $density
estimate_parasitics -placement

# electrical repair
# Synthesis buffers are removed first. Left in place, repair_design strings long
# single-fanout chains along the spread loads of wide nets (the widest enables
# reached 80 buffers), while gain buffering builds a tree for each such net.
# Gain buffering sizes each stage by capacitance alone, and gave single BUFx24
# stages 20 to 48 loads spread over 100 x 70 um, whose far loads reached 430 ps
# of slew once routed. The fanout limit of the flow constraints and the wire
# length bound each stage to one neighbourhood.
# One tie cell drives the constant write masks of ten macros, so every tie is split.
remove_buffers
repair_tie_fanout [join $::kit(tie_hi) /]
repair_tie_fanout [join $::kit(tie_lo) /]
buffer_ports -inputs -outputs -buffer_cell $::kit(port_buffer)

# distribution trees
# Wide control nets of the block get balanced trees of their own ahead of repair
# (the block's distribution_trees). An input port's tree starts at its port
# buffer, and each inverter on that net gets a tree of its own while staying at
# the root, so that neither tree is behind the other. A register's tree starts at
# the named output of every register whose name matches. Wide branches keep each
# tree to two levels.
source flow/scripts/distribution.tcl
set block [ord::get_db_block]
set leaf_fanout 16
set branch_fanout 16
set leaf_buffer BUFx4f_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L
foreach tree $::design(distribution_trees) {
  switch -- [lindex $tree 0] {
    port {
      lassign $tree -> port prefix inverse_prefix
      set root ""
      foreach pin [[[$block findBTerm $port] getNet] getITerms] {
        if {[$pin isInputSignal]} {
          set root [[[$pin getInst] findITerm Y] getNet]
        }
      }
      if {$root eq ""} {
        utl::error FLW 52 "distribution: port $port has no port buffer"
      }
      set inverters {}
      foreach pin [$root getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
          distribution_build [[$inst findITerm Y] getNet] $inverse_prefix $leaf_fanout $branch_fanout \
            $leaf_buffer $branch_buffer
          lappend inverters $pin
        }
      }
      distribution_build $root $prefix $leaf_fanout $branch_fanout $leaf_buffer $branch_buffer $inverters
    }
    registers {
      lassign $tree -> pattern output prefix
      set found 0
      foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName] -> copy]} {
          distribution_build [[$inst findITerm $output] getNet] ${prefix}_$copy $leaf_fanout $branch_fanout \
            $leaf_buffer $branch_buffer
          incr found
        }
      }
      if {!$found} {
        utl::error FLW 53 "distribution: no register matches $pattern"
      }
    }
    default {
      utl::error FLW 54 "distribution: unknown tree kind in $tree"
    }
  }
}

set max_wire_length 100
repair_design -buffer_gain 4.0 -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# setup repair
# slvt cells are freed for this step alone; the margin covers the placement
# estimate's 95th percentile at register endpoints (correlation record)
set setup_margin 35
unset_dont_use $::kit(setup_cells)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set_dont_use $::kit(setup_cells)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

report_design_area
set cells [expr {[llength [[ord::get_db_block] getInsts]] - [count_cells TAPCELL*]}]
set slvt [count_cells *_ASAP7_75t_SL]
puts [format "place: %d cells, %d slvt (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -scenes ss -group_path_count 20 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

write_db build/pnr/4_place.odb

# picture
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  build/pnr/4_place.png
