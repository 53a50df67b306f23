source build/kit/setup.tcl
set_thread_count 8
set odb build/pnr/5_2_route.odb
set spef build/pnr/5_2_route.spef
if {[info exists ::env(EXTRACT_ODB)]} {
  set odb $::env(EXTRACT_ODB)
  set spef $::env(EXTRACT_SPEF)
}
read_db $odb
source flow/scripts/names.tcl

# The platform has one set of extraction rules, which serves both corners. This
# session writes nothing back, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit(platform)/rcx_patterns.rules
write_spef $spef
