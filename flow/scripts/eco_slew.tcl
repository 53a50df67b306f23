# slew as sign-off judges it
# repair_design judges every net by the placement estimate, even where the routed
# SPEF is loaded, so it passed routed nets whose far loads were over the limit.
# The loads that the SPEF shows within the margin of the limit are split off
# behind a buffer placed at their centre, on each corner in turn.
proc eco_slew_pins {margin} {
  with_output_to_variable report {
    report_check_types -max_slew -max_count 5000
  }
  set pins [dict create]
  set parsed 0
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
      incr parsed
      if {$slew > $limit * (1.0 - $margin / 100.0)} {
        dict set pins $pin $slew
      }
    }
  }
  if {$parsed == 0} {
    utl::error FLW 40 "eco: no pin read from the slew report"
  }
  return [dict keys $pins]
}

proc eco_slew_split {margin buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set nets [dict create]
  foreach pin [eco_slew_pins $margin] {
    # ports keep their own buffers, and a driver's slew is its loads' to mend
    if {[llength [get_pins -quiet $pin]] == 0 || [get_property [get_pins $pin] direction] ne "input"} {
      continue
    }
    dict lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  set inserted 0
  dict for {net pins} $nets {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set x [expr {$x / [llength $pins] / $dbu}]
    set y [expr {$y / [llength $pins] / $dbu}]
    incr inserted
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name eco_slew_$inserted -net_name eco_slew_net_$inserted
    puts [format "eco: %d loads of %s behind eco_slew_%d at %.1f %.1f um" [llength $pins] $net $inserted $x $y]
  }
  return $inserted
}
