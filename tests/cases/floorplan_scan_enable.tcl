# the flop at POSITION of CHAIN takes its scan enable from test_mode
source [file dirname [info script]]/chain.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

set flop [lindex [chain_flops $::env(CHAIN)] $::env(POSITION)]
reconnect $flop SE [[$block findBTerm test_mode] getNet]
puts "chain $::env(CHAIN): SE of [$flop getName] on test_mode"

write_db $::env(OUTPUT)
