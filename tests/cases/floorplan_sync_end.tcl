# A synchroniser's first stage moved to the end of its chain. Its successor takes its
# place, and the last flop and the synchroniser swap output nets, so that every flop
# stays on the chain and only the end changes.
source [file dirname [info script]]/chain.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set sync [$block findInst {u_bridge.u_request_sync.first_stage$_DFF_P_}]

for {set chain 0} {$chain < 9} {incr chain} {
  set flops [chain_flops $chain]
  set position [lsearch -exact $flops $sync]
  if {$position >= 0} {
    break
  }
}
if {$position < 0 || $position >= [llength $flops] - 2} {
  error "[$sync getName] is on no chain, or too near its end"
}
set successor [lindex $flops [expr {$position + 1}]]
set last [lindex $flops end]
set sync_in [[$sync findITerm SI] getNet]
set sync_out [[$sync findITerm QN] getNet]
set chain_out [[$last findITerm QN] getNet]

reconnect $successor SI $sync_in
reconnect $last QN $sync_out
reconnect $sync SI $sync_out
reconnect $sync QN $chain_out
puts "chain $chain: [$sync getName] moved from position $position to the end, after [$last getName]"

write_db $::env(OUTPUT)
