# the flop at POSITION of CHAIN left out of the chain, its successor's SI moved to the net at its own SI
source [file dirname [info script]]/chain.tcl
read_db $::env(ODB)

set flops [chain_flops $::env(CHAIN)]
set skipped [lindex $flops $::env(POSITION)]
set successor [lindex $flops [expr {$::env(POSITION) + 1}]]
reconnect $successor SI [[$skipped findITerm SI] getNet]
puts "chain $::env(CHAIN): [$skipped getName] bypassed, [$successor getName] follows its predecessor"

write_db $::env(OUTPUT)
