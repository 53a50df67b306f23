source build/kit/setup.tcl
set_thread_count 8
read_db build/pnr/5_cts.odb
source $::kit(rc)
set_dont_use $::kit(dont_use)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_FLOW_SDC)

# layers
# signals and clocks stay on M2 to M7, and M8 and M9 carry the grid alone
set_routing_layers -signal [join $::kit(signal_layers) -] -clock [join $::kit(clock_layers) -]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top [[$tech findLayer [lindex $::kit(signal_layers) end]] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top || [$block getMaxLayerForClock] > $top} {
  utl::error FLW 30 "routing reaches level [$block getMaxRoutingLayer], above [lindex $::kit(signal_layers) end]"
}
puts "grt: signals on routing levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer],\
  clocks [$block getMinLayerForClock] to [$block getMaxLayerForClock]"

# global route
global_route -congestion_report_file build/pnr/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# repair
# the margins cover the step from global routing to extraction (correlation record)
set setup_margin 50
set hold_margin 12
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use $::kit(setup_cells)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set_dont_use $::kit(setup_cells)
unset_dont_use $::kit(hold_cells)
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $::kit(hold_cells)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file build/pnr/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# reports
# tests/check_correlation.tcl reads the line 'worst slack max'
set report [open build/pnr/5_1_grt.rpt w]
puts $report [format "worst slack max %.2f" [sta::worst_slack -max]]
puts $report [format "worst slack min %.2f" [sta::worst_slack -min]]
puts $report [format "tns max %.2f" [sta::total_negative_slack -max]]
puts $report [format "tns min %.2f" [sta::total_negative_slack -min]]
close $report
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew cap fanout} -digits 1 >> build/pnr/5_1_grt.rpt
report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1 >> build/pnr/5_1_grt.rpt
report_checks -path_delay max -scenes ss -group_path_count 30 -format end >> build/pnr/5_1_grt.rpt
report_clock_skew -setup
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 30 -format end
report_design_area

write_db build/pnr/5_1_grt.odb

# pictures
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  build/pnr/5_1_grt.png
save_image -resolution 0.15 -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} build/pnr/5_1_grt_congestion.png
