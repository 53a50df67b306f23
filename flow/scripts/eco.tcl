# ECO on the routed, extracted block
# Up to three rounds, each in sessions of its own:
#   eco_round.tcl      reads the routed database and its SPEF, swaps cells of failing
#                      paths to their SLVT twins (eco_swap.tcl); where that is not
#                      enough, repairs, places the changes and writes them with their
#                      nets unrouted
#   eco_route_run.tcl  one detailed-route attempt with every routed net held; nets
#                      with a wire across a violation of an earlier attempt are not
#                      held, so that the router may move them
#   extract.tcl        extracts the routed copy
# A second detailed route in one session stops on the guides of the nets that the
# first attempt freed (DRT-0218, eco-2, three runs), and a database can't be read
# twice in one session, hence a session for each step. A session past the last round
# (or one whose block already holds the acceptance figures) only reports.
# The stage fails unless the figures that its last round reads on the extracted block
# hold the acceptance figures, also where that round found no cell to change.
set rounds 3
set attempts 6
set iterations 8
set reach 0.0
set threads [ord::thread_count]
set openroad [info nameofexecutable]
set dir build/pnr
set db $dir/5_2_route.odb
set spef $dir/5_2_route.spef

# another start, to judge a given block: ECO_FROM_DB, ECO_FROM_SPEF, ECO_DIR and ECO_ROUNDS
# (0 only reports)
if {[info exists ::env(ECO_FROM_DB)]} {
  set db $::env(ECO_FROM_DB)
  set spef $::env(ECO_FROM_SPEF)
  set dir $::env(ECO_DIR)
}
if {[info exists ::env(ECO_ROUNDS)]} {
  set rounds $::env(ECO_ROUNDS)
}

# runs SCRIPT in a session of THREADS threads with the environment ENV, logs to LOG,
# prints the session's own "eco:" lines and returns the status dict that it writes
proc eco_session {script log status env} {
  foreach {name value} $env {
    set ::env($name) $value
  }
  set ::env(ECO_STATUS) $status
  file delete $status
  set failed [catch {exec $::openroad -no_init -no_splash -threads $::threads -exit $script >& $log} message]
  set in [open $log]
  foreach line [split [read $in] \n] {
    if {[string match "eco: *" $line] || [string match {\[ERROR*} $line]} {
      puts "  $line"
    }
  }
  close $in
  if {$failed || ![file exists $status]} {
    utl::error FLW 60 "eco: $script failed, see $log: $message"
  }
  set in [open $status]
  set result [string trim [read $in]]
  close $in
  if {[catch {dict size $result}]} {
    utl::error FLW 61 "eco: $status can't be read: $result"
  }
  return $result
}

for {set round 1} {$round <= $rounds + 1} {incr round} {
  puts "eco: round $round on $db"
  set placed $dir/5_3_eco_placed$round.odb
  set result [eco_session flow/scripts/eco_round.tcl $dir/5_3_eco_round$round.log $dir/5_3_eco_round$round.status \
    [list ECO_DB $db ECO_SPEF $spef ECO_ROUND $round ECO_ROUNDS $rounds ECO_PLACED $placed]]
  set state [dict get $result state]
  if {$state eq "swapped"} {
    # threshold-voltage swaps alone: placement, routing and parasitics unchanged
    set db $placed
    continue
  }
  if {$state ne "changed"} {
    break
  }

  set route_in $placed
  set previous {}
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    puts "eco: round $round, route attempt $attempt"
    set routed $dir/5_3_eco_route$round.$attempt.odb
    set route [eco_session flow/scripts/eco_route_run.tcl $dir/5_3_eco_route$round.$attempt.log \
      $dir/5_3_eco_route$round.$attempt.status \
      [list ECO_ROUTE_IN $route_in ECO_ROUTE_OUT $routed ECO_ROUTE_DRC $dir/5_3_eco_drc$round.$attempt.rpt \
        ECO_ROUTE_ITER $iterations ECO_ROUTE_PREV $previous ECO_ROUTE_REACH $reach]]
    set route_in $routed
    if {[file exists $dir/5_3_eco_drc$round.$attempt.rpt]} {
      lappend previous $dir/5_3_eco_drc$round.$attempt.rpt
    }
    if {[dict get $route violations] == 0} {
      break
    }
  }
  if {[dict get $route violations] != 0} {
    utl::error FLW 55 "eco: round $round left [dict get $route violations] router violations after $attempt attempts"
  }
  if {[dict get $route open] != 0} {
    utl::error FLW 57 "eco: round $round left [dict get $route open] nets unrouted"
  }

  # Extraction drops the router's patches, so it runs in a session that writes no database.
  set round_spef $dir/5_3_eco_round$round.spef
  set ::env(EXTRACT_ODB) $routed
  set ::env(EXTRACT_SPEF) $round_spef
  file delete $round_spef
  if {[catch {exec $openroad -no_init -no_splash -threads $threads -exit flow/scripts/extract.tcl \
      >& $dir/5_3_eco_extract$round.log} message] || ![file exists $round_spef]} {
    utl::error FLW 58 "eco: extraction of round $round failed: $message"
  }
  set db $routed
  set spef $round_spef
}

set closing [format "%s after %d rounds, extracted setup %.2f ps, hold %.2f ps, %d slew and %d capacitance violations" \
  $state [expr {$round - 1}] [dict get $result setup] [dict get $result hold] [dict get $result slew] \
  [dict get $result cap]]
puts "eco: $closing"
if {![dict get $result accepted]} {
  utl::error FLW 63 "eco: $db misses the acceptance figures: $closing"
}
file copy -force $db $dir/5_3_eco.odb
