source build/kit/setup.tcl
set_thread_count 8
read_db build/pnr/6_final.odb
file mkdir build/handoff
set name $::env(BLOCK_NAME)

# abstract and netlist
write_abstract_lef -bloat_occupied_layers build/handoff/$name.lef
write_verilog -remove_cells [concat $::kit(tap_cell) $::kit(fill_cells)] build/handoff/$name.v

# parasitics
# The platform has one set of extraction rules, so both corners get the same
# parasitics. The database is not written after extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit(platform)/rcx_patterns.rules
write_spef build/handoff/${name}_ss.spef
file copy -force build/handoff/${name}_ss.spef build/handoff/${name}_ff.spef
