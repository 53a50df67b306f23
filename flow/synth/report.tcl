# usage: openroad -no_init -exit flow/synth/report.tcl, with NETLIST set
set ::kit_corners ss
source build/kit/setup.tcl
read_verilog $::env(NETLIST)
link_design $::env(BLOCK_NAME)
source $::kit(rc)
set_dont_use $::kit(dont_use)
read_sdc $::env(BLOCK_FLOW_SDC)

# cell counts by kind, macros apart
set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 macros 0 logic 0]
set areas [dict create cells 0.0 flops 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property [get_lib_cells */$master] area]
    if {$master in $::kit(macros)} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict incr counts total
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    switch -glob $master {
        DFF* - SDF* {
            dict incr counts flops
            dict set areas flops [expr {[dict get $areas flops] + $area}]
        }
        ICG* { dict incr counts clock_gates }
        BUF* - HB* { dict incr counts buffers }
        INV* { dict incr counts inverters }
        TIE* { dict incr counts ties }
    }
}
dict set counts logic [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]

puts "netlist $::env(NETLIST)"
dict for {kind count} $counts {
    puts [format "cells_%-12s %8d" $kind $count]
}
dict for {kind area} $areas {
    puts [format "area_%-13s %10.1f um2" $kind $area]
}

# Every cell is put on one point, so that repair_design mends slew and load without adding wire.
# The slack is then that of the logic alone, at SS with ideal clocks.
initialize_floorplan -utilization 30 -aspect_ratio 1 -core_space 2 -site $::kit(site)
set block [ord::get_db_block]
set centre [[$block getCoreArea] xCenter]
foreach inst [$block getInsts] {
    $inst setLocation $centre $centre
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_design

puts ""
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {fanout} -digits 1
