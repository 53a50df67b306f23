# one detailed-route attempt of the ECO, in a session of its own (flow/scripts/eco.tcl)
# ECO_ROUTE_IN     database with the changed nets unrouted
# ECO_ROUTE_OUT    database written after the attempt
# ECO_ROUTE_DRC    the router's violation report
# ECO_ROUTE_ITER   the router's last iteration
# ECO_ROUTE_PREV   violation reports of the attempts before, if any
# ECO_ROUTE_REACH  um around each of their violations in which nets are not held
# ECO_STATUS       file that gets the result as a Tcl dict
source build/kit/setup.tcl
read_db $::env(ECO_ROUTE_IN)
source flow/scripts/eco_route.tcl
set_routing_layers -signal [join $::kit(signal_layers) -] -clock [join $::kit(clock_layers) -]
set block [ord::get_db_block]

set windows {}
if {[info exists ::env(ECO_ROUTE_PREV)]} {
  foreach report $::env(ECO_ROUTE_PREV) {
    set windows [concat $windows [eco_violation_windows $block $report $::env(ECO_ROUTE_REACH)]]
  }
}
set violations [eco_route_attempt $block $::env(ECO_ROUTE_DRC) $::env(ECO_ROUTE_ITER) $windows]

# nets of more than one pin left without wires
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" && \
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "eco: $open nets without wires after the attempt"
write_db $::env(ECO_ROUTE_OUT)
set out [open $::env(ECO_STATUS) w]
puts $out [list violations $violations open $open]
close $out
