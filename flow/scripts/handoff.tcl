set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
source build/kit/setup.tcl
read_db $pnr_dir/6_final.odb
file mkdir $handoff_dir
set name $::env(BLOCK_NAME)

# netlist
# the physical cells go out in both flavours, since the slvt ones stand in the layout too
set physical [concat $::kit(tap_cell) $::kit(fill_cells)]
set physical [concat $physical [lmap cell $physical { regsub {_L$} $cell _SL }]]
write_verilog -remove_cells $physical $handoff_dir/$name.v

# abstract
# The full obstruction that OpenROAD writes over every occupied layer also covers the supply
# pins, which are the block's only M9 shapes. The M9 obstruction is dropped so that the chip
# grid can land on those pins. M1 to M8 stay covered wall to wall.
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$net getSigType] ni {POWER GROUND}} {
        utl::error FLW 50 "[$net getName] has a special wire on M9, which the abstract leaves open"
      }
    }
  }
}

set raw $handoff_dir/$name.lef.raw
write_abstract_lef -bloat_occupied_layers $raw
set in [open $raw]
set out [open $handoff_dir/$name.lef w]
set section ""
set dropped 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section ne "" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set section [expr {$layer eq "M9" ? "drop" : "obs"}]
  }
  if {$section eq "drop"} {
    incr dropped
    continue
  }
  puts $out $line
}
close $in
close $out
file delete $raw
if {$dropped == 0} {
  utl::error FLW 51 "the abstract has no M9 obstruction to open; check the LEF that write_abstract_lef gives"
}

# parasitics
# The platform has one set of extraction rules, so both corners get the same
# parasitics. The database is not written after extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit(platform)/rcx_patterns.rules
write_spef $handoff_dir/${name}_ss.spef
file copy -force $handoff_dir/${name}_ss.spef $handoff_dir/${name}_ff.spef
