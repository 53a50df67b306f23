# The clock tree stage names the buffers that it adds after the nets that they
# drive. A Verilog netlist can't declare both, and an extracted SPEF then can't
# annotate those nets, so each such buffer takes a suffix.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    puts "names: $name renamed ${name}_buffer"
  }
}
