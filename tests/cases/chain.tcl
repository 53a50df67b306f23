# flops of scan chain CHAIN in the order of the chain file CHAINS, from scan_in
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set file [open $::env(CHAINS)]
  set flops {}
  while {[gets $file line] >= 0} {
    if {[regexp {^([0-9]+) ([0-9]+) (\S+) [01]$} $line -> number position name] && $number == $chain} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL" || $position != [llength $flops]} {
        error "$::env(CHAINS): $name at position $position of chain $chain is not in the database or out of order"
      }
      lappend flops $inst
    }
  }
  close $file
  if {[llength $flops] == 0} {
    error "$::env(CHAINS) lists no flop of chain $chain"
  }
  return $flops
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
