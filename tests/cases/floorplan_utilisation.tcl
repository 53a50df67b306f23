# unplaced spare buffers added until the cells grow by 3% of the core area
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set cell_area [expr {[$master getWidth] * [$master getHeight]}]
set count [expr {int(ceil(0.03 * [$core dx] * [$core dy] / $cell_area))}]

for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master spare_$i
}
puts "$count spare [$master getName] added"

write_db $::env(OUTPUT)
