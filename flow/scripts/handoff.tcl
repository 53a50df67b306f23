source build/kit/setup.tcl
set_thread_count 8
read_db build/pnr/6_final.odb
file mkdir build/handoff

# abstract and netlist
write_abstract_lef -bloat_occupied_layers build/handoff/bac.lef
write_verilog -remove_cells [concat $::kit(tap_cell) $::kit(fill_cells)] build/handoff/bac.v

# parasitics
# The platform has one set of extraction rules, so both corners get the same
# parasitics. The database is not written after extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit(platform)/rcx_patterns.rules
write_spef build/handoff/bac_ss.spef
file copy -force build/handoff/bac_ss.spef build/handoff/bac_ff.spef
