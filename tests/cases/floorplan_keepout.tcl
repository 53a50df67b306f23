# the westmost macro column moved to 10 um from the west core edge
read_db $::env(ODB)
set block [ord::get_db_block]
set x [expr {[[$block getCoreArea] xMin] + 10 * [$block getDbUnitsPerMicron]}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set west [lindex [lsort -integer -index 0 $macros] 0 0]
foreach macro $macros {
  lassign $macro left inst
  if {$left == $west} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [[$inst getBBox] yMin]
    $inst setPlacementStatus $status
    puts [format "%s moved west by %.3f um" [$inst getName] [expr {($left - $x) / double([$block getDbUnitsPerMicron])}]]
  }
}

write_db $::env(OUTPUT)
