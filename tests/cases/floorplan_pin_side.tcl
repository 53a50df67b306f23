# rel_credit moved from the east edge to the west edge, on its layer and at its height
read_db $::env(ODB)
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm rel_credit] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set bottom [$box yMin]
set top [$box yMax]
set left [[$block getDieArea] xMin]

odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $left $bottom [expr {$left + $width}] $top
puts "rel_credit on [$layer getName] from x $left to [expr {$left + $width}]"

write_db $::env(OUTPUT)
