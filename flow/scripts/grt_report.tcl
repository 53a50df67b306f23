source build/kit/setup.tcl
source $::env(BLOCK_TCL)
set_thread_count 4
read_db build/pnr/5_1_grt.odb
source $::kit(rc)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_FLOW_SDC)
estimate_parasitics -global_routing

# global-route slack for the correlation record
# The flow's constraints leave the scan enable and test mode free, which adds paths that
# no sign-off mode has. Held at 0, as in the main mode, the figures compare with sign-off's.
set_case_analysis 0 [get_ports [list $::design(scan_enable) $::design(test_mode)]]
set report [open build/pnr/5_1_grt_func.rpt w]
puts $report [format "worst slack max %.2f" [sta::worst_slack -max]]
puts $report [format "worst slack min %.2f" [sta::worst_slack -min]]
puts $report [format "tns max %.2f" [sta::total_negative_slack -max]]
puts $report [format "tns min %.2f" [sta::total_negative_slack -min]]
close $report
report_checks -path_delay max -scenes ss -group_path_count 2 -fields {slew cap fanout} -digits 1 \
  >> build/pnr/5_1_grt_func.rpt
report_checks -path_delay min -scenes ff -group_path_count 2 -digits 1 >> build/pnr/5_1_grt_func.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end >> build/pnr/5_1_grt_func.rpt
