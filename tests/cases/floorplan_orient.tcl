# one macro of column I2 mirrored to MY where the column is R0, on its own footprint
read_db $::env(ODB)
set block [ord::get_db_block]
set inst [$block findInst u_headroom.u_bank2.u_macro]
set box [$inst getBBox]
set left [$box xMin]
set bottom [$box yMin]

set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setLocation $left $bottom
$inst setPlacementStatus $status
puts "[$inst getName] now [$inst getOrient] at [[$inst getBBox] xMin] [[$inst getBBox] yMin], was $left $bottom"

write_db $::env(OUTPUT)
