set corner $::env(CORNER)
set mode $::env(MODE)
set name $::env(BLOCK_NAME)
set ::kit_corners [list $corner]
source build/kit/setup.tcl
set_thread_count 8
read_db build/pnr/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_$mode)
read_spef -corner $corner build/handoff/${name}_$corner.spef
if {$corner eq "ss"} {
  write_sdc -no_timestamp build/handoff/${name}_$mode.sdc
}

# timing model
# The ports' driving cell would be counted into every arc of the model, so the
# inputs are given an ideal drive here.
if {$mode eq [lindex $::env(BLOCK_MODES) 0]} {
  set_drive 0 [all_inputs]
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -scene $corner -library_name ${name}_$corner -cell_name $name build/handoff/${name}_$corner.lib
}
