# LVT cells swapped to their SLVT twins, the fewest that put the SLVT share above 25%
# of the counted cells (standard cells with signal pins, as the check counts them)
read_db $::env(ODB)
set block [ord::get_db_block]

set counted 0
set slvt 0
set swaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] ni {POWER GROUND}}}]
  if {[$master isBlock] || [lsearch $signals 1] < 0} {
    continue
  }
  incr counted
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  } elseif {[regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL twin]} {
    set twin [[ord::get_db] findMaster $twin]
    if {$twin ne "NULL"} {
      lappend swaps $inst $twin
    }
  }
}

set needed [expr {$counted / 4 + 1 - $slvt}]
if {$needed < 1 || 2 * $needed > [llength $swaps]} {
  error "$slvt SLVT of $counted cells, and [expr {[llength $swaps] / 2}] LVT cells with a twin for $needed swaps"
}
foreach {inst twin} [lrange $swaps 0 [expr {2 * $needed - 1}]] {
  if {![$inst swapMaster $twin]} {
    error "[$inst getName] does not take [$twin getName]"
  }
}
puts [format "%d cells swapped to SLVT, now %d of %d (%.3f%%)" $needed [expr {$slvt + $needed}] $counted \
  [expr {100.0 * ($slvt + $needed) / $counted}]]

write_db $::env(OUTPUT)
