# the scan input of the flop at POSITION of CHAIN left unconnected
source [file dirname [info script]]/chain.tcl
read_db $::env(ODB)

set flop [lindex [chain_flops $::env(CHAIN)] $::env(POSITION)]
[$flop findITerm SI] disconnect
puts "chain $::env(CHAIN): SI of [$flop getName] disconnected"

write_db $::env(OUTPUT)
