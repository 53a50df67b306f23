set corner $::env(CORNER)
set mode $::env(MODE)
set design_name $::env(BLOCK_NAME)
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
source build/kit/tech.tcl
source $::kit(platform)/liberty_suppressions.tcl
read_lef $::kit(tech_lef)
foreach lef [concat $::kit(cell_lefs) $::kit(macro_lefs)] {
  read_lef $lef
}

# liberty
# With the kit's when condition on the ICG arcs, OpenSTA passes no clock edge through a gate
# whose SE is held at 1, and the shift registers behind clock gates go untimed. Sign-off reads
# copies without that condition, and so does this session. The copies go out with the views.
file mkdir $handoff_dir/liberty
define_corners $corner
foreach lib $::kit(libs,$corner) {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set in [open $lib]
    set text [read $in]
    close $in
    set condition {when : "(ENA) + (!ENA * SE)";}
    if {[string first $condition $text] < 0} {
      utl::error FLW 61 "$lib has no ICG arc with the condition $condition"
    }
    set copy $handoff_dir/liberty/[file tail $lib]
    set out [open $copy.[pid] w]
    puts -nonewline $out [string map [list $condition ""] $text]
    close $out
    file rename -force $copy.[pid] $copy
    set lib $copy
  }
  read_liberty -corner $corner $lib
}
read_db $pnr_dir/6_final.odb
set spef $handoff_dir/${design_name}_$corner.spef

# constraints as sign-off reads them
# The SDC picks the register nearest the mean clock arrival as the reference of every port
# delay, so the parasitics must be in before it is read. Read first, the SDC picked another
# register 9.2 ps later at SS. They are read again afterwards, because the timer keeps the
# wire models that it built before set_load reached the outputs.
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_$mode)
read_spef -corner $corner $spef

puts "model: $mode at $corner with the port drivers and loads of the constraints"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 2
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 2

# plain sdc
# The reference pins of the port delays lie inside the block, so each delay is written with
# that register's clock arrival added (inputs) or taken off (outputs). The timer uses the late
# arrival for -max and the early one for -min, and so does the written value.
set written $handoff_dir/${design_name}_${mode}_$corner.sdc.tmp
write_sdc -no_timestamp -digits 4 $written
set in [open $written]
set text [string map [list "\\\n" ""] [read $in]]
close $in
file delete $written

set lines {}
set references [dict create]
foreach line [split $text \n] {
  if {[string match current_design* $line]} {
    continue
  }
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> \
    command direction delay options pin rest]} {
    lappend lines $line
    continue
  }
  if {[regexp -- {-clock_fall} $options] || [regexp -- {-max} $options] == [regexp -- {-min} $options]} {
    utl::error FLW 60 "cannot write a value for: $line"
  }
  set side [expr {[regexp -- {-max} $options] ? "max" : "min"}]
  regexp -- {-clock \[get_clocks \{(\S+)\}\]} $options -> clock
  set arrival [get_property [get_pins $pin] arrival_${side}_rise]
  dict set references $clock $pin $side $arrival
  set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
  lappend lines [format "%s %.4f %s %s" $command $value $options $rest]
}

set out [open $handoff_dir/${design_name}_${mode}_$corner.sdc w]
puts $out "# mode $mode at $corner, written by flow/scripts/model.tcl from $pnr_dir/6_final.odb"
puts $out "# Every port delay holds the clock arrival (ps) at the register that the constraints take as"
puts $out "# the mean of its clock, late for -max and early for -min:"
dict for {clock pins} $references {
  dict for {pin sides} $pins {
    puts $out [format "#   %-5s %-55s late %9.4f early %9.4f" $clock $pin [dict get $sides max] [dict get $sides min]]
  }
}
puts $out [join $lines \n]
close $out
puts "model: wrote $handoff_dir/${design_name}_${mode}_$corner.sdc with [dict size $references] clock arrivals as values"

# timing model
# write_timing_model leaves out the derates: its setup and hold arcs miss the early and late
# split of the clock and data paths, and each output gets one delay for setup and hold alike.
# The arcs are therefore fitted afterwards. Each port's worst setup and hold slack under the
# constraints' drivers and loads is taken here, the same ports are timed again through the
# model in an sta session that applies the plain SDC, and every arc is moved by the difference.
# Outputs get a second library with the early delays, which the chip reads with -min.
if {$mode eq [lindex $::env(BLOCK_MODES) 0]} {
  # worst slack in ps of a port's paths, of one clock if named; empty where there is none
  set slack_proc {
    proc slack_of {port side edge {clock ""}} {
      if {$clock eq ""} {
        set value [get_property $port slack_${side}_${edge}]
      } else {
        set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side]
        set value [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "INF"}]
      }
      return [expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : ""}]
    }
  }
  eval $slack_proc

  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName] [$bterm getIoType]
    }
  }
  set netlist [dict create]
  foreach {name direction} $ports {
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set netlist $name,$side,$edge [slack_of [get_ports $name] $side $edge]
      }
    }
  }

  # The chip times its own driver into the pin capacitance of the model, so the port drivers
  # come out of this session. OpenSTA has no command that removes a driving cell, and its setter
  # takes a null cell for that. Each input keeps the transition that its driver gave it, because
  # the arcs of the model are written for one input transition.
  foreach port [all_inputs] {
    set transitions {}
    foreach side {max min} {
      foreach edge {rise fall} {
        lappend transitions $side $edge [get_property $port slew_${side}_${edge}]
      }
    }
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
    foreach {side edge transition} $transitions {
      set_input_transition -$side -$edge $transition $port
    }
  }
  set raw $handoff_dir/${design_name}_${corner}_raw.lib
  write_timing_model -scene $corner -library_name ${design_name}_$corner -cell_name $design_name $raw
  set in [open $raw]
  set library [read $in]
  close $in

  # the brace that closes the group whose opening brace is at or after index start
  proc closing {text start} {
    set depth 0
    for {set end $start} {$end < [string length $text]} {incr end} {
      set char [string index $text $end]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}" && [incr depth -1] == 0} {
        return $end
      }
    }
    error "unbalanced braces in the timing model"
  }

  # pins of the model and the clocks of their arcs
  set pins [dict create]
  set at 0
  while {[regexp -indices -start $at {\n\s*pin\("([^"]+)"\) \{} $library whole name]} {
    set end [closing $library [lindex $whole 1]]
    set text [string range $library [lindex $whole 0] $end]
    set clocks [lsort -unique [lmap {match clock} [regexp -all -inline {related_pin : "(\w+)"} $text] { set clock }]]
    dict set pins [string range $library {*}$name] [list [lindex $whole 0] $end $clocks]
    set at $end
  }

  # ports whose arcs reach two clocks are timed clock by clock, with the drivers back on
  foreach line $lines {
    if {[string match set_driving_cell* $line]} {
      eval $line
    }
  }
  set split [dict create]
  dict for {name entry} $pins {
    set clocks [lindex $entry 2]
    if {[llength $clocks] < 2} {
      continue
    }
    foreach clock $clocks {
      foreach side {max min} {
        foreach edge {rise fall} {
          dict set split $name,$clock,$side,$edge [slack_of [get_ports $name] $side $edge $clock]
        }
      }
    }
  }
  puts "model: drivers restored for [dict size $split] figures of ports on two clocks"
  report_worst_slack -max -digits 2

  # the same ports through the model
  set wrapper $handoff_dir/${design_name}_top_$corner.v
  set buses [dict create]
  foreach {name direction} $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set kinds $base [string tolower $direction]
    } else {
      dict set buses $name {}
      dict set kinds $name [string tolower $direction]
    }
  }
  set out [open $wrapper w]
  puts $out "module ${design_name}_top ([join [dict keys $buses] {, }]);"
  dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $out "  [dict get $kinds $base] $range$base;"
  }
  puts $out "  $design_name u_$design_name ([join [lmap base [dict keys $buses] { string cat .$base ($base) }] {, }]);"
  puts $out "endmodule"
  close $out

  set script $handoff_dir/${design_name}_top_$corner.tcl
  set out [open $script w]
  puts $out [list source build/kit/tech.tcl]
  foreach lib $::kit(libs,$corner) {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib $handoff_dir/liberty/[file tail $lib]
    }
    puts $out [list read_liberty $lib]
  }
  puts $out [list read_liberty $raw]
  puts $out [list read_verilog $wrapper]
  puts $out "link_design ${design_name}_top"
  puts $out [list read_sdc $handoff_dir/${design_name}_${mode}_$corner.sdc]
  puts $out "set_timing_derate -cell_delay -early 1.0 \[get_cells u_$design_name\]"
  puts $out "set_timing_derate -cell_delay -late 1.0 \[get_cells u_$design_name\]"
  puts $out $slack_proc
  puts $out [list set split [dict keys $split]]
  puts $out {
foreach port [concat [all_inputs] [all_outputs]] {
  foreach side {max min} {
    foreach edge {rise fall} {
      puts "slack [get_full_name $port],$side,$edge [slack_of $port $side $edge]"
    }
  }
}
foreach key $split {
  lassign [split $key ,] name clock side edge
  puts "slack $key [slack_of [get_ports $name] $side $edge $clock]"
}
}
  close $out
  set sta [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}]
  if {[catch {exec -ignorestderr $sta -no_init -no_splash -exit $script} output]} {
    utl::error FLW 62 "the sta session on the model failed: $output"
  }
  set model [dict create]
  foreach line [split $output \n] {
    if {[regexp {^slack (\S+) ?(\S*)$} $line -> key value]} {
      dict set model $key $value
    }
  }
  file delete $script $wrapper
  set netlist [dict merge $netlist $split]

  # fitted arcs: a check moves by the model's surplus of slack, a delay by its surplus on setup
  # (the setup library) or by its shortfall on hold (the early library)
  set moved [dict create]
  proc shift {text group delta} {
    set pattern [string map [list GROUP $group] {GROUP\([^)]*\) \{[^\}]*values\("([^"]*)"\)}]
    if {![regexp -indices $pattern $text -> values]} {
      return $text
    }
    set shifted [join [lmap value [split [string range $text {*}$values] ,] { format %.5f [expr {[string trim $value] + $delta}] }] ,]
    return [string replace $text {*}$values $shifted]
  }
  foreach view {setup hold} {
    set result $library
    set order [lsort -decreasing -integer -index 1 [lmap {name entry} $pins { list $name [lindex $entry 0] [lindex $entry 1] }]]
    foreach item $order {
      lassign $item name first last
      set text [string range $result $first $last]
      set clocks [lindex [dict get $pins $name] 2]
      set groups {}
      set at 0
      while {[regexp -indices -start $at {timing\(\) \{} $text whole]} {
        set end [closing $text [lindex $whole 1]]
        set groups [linsert $groups 0 [list [lindex $whole 0] $end]]
        set at $end
      }
      foreach span $groups {
        lassign $span start end
        set group [string range $text $start $end]
        regexp {related_pin : "(\w+)"} $group -> clock
        regexp {timing_type : (\w+)} $group -> type
        if {$type ni {setup_rising hold_rising rising_edge}} {
          continue
        }
        set key $name
        if {[llength $clocks] > 1} {
          append key ,$clock
        }
        set side [expr {$type eq "setup_rising" || ($type eq "rising_edge" && $view eq "setup") ? "max" : "min"}]
        foreach edge {rise fall} {
          set ours [dict get $netlist $key,$side,$edge]
          set theirs [expr {[dict exists $model $key,$side,$edge] ? [dict get $model $key,$side,$edge] : ""}]
          if {$ours eq "" || $theirs eq ""} {
            continue
          }
          set delta [expr {$theirs - $ours}]
          if {$type eq "rising_edge"} {
            set group [shift $group cell_$edge [expr {$view eq "setup" ? $delta : -$delta}]]
          } else {
            set group [shift $group ${edge}_constraint $delta]
          }
          dict set moved $type,$side,$edge,$key $delta
        }
        set text [string replace $text $start $end $group]
      }
      set result [string replace $result $first $last $text]
    }
    set suffix [expr {$view eq "setup" ? "" : "_min"}]
    regsub "library \\(${design_name}_\\w+\\)" $result "library (${design_name}_$corner$suffix)" result
    set out [open $handoff_dir/${design_name}_$corner$suffix.lib w]
    puts -nonewline $out $result
    close $out
  }
  file delete $raw
  set largest [dict create]
  dict for {key delta} $moved {
    set type [lindex [split $key ,] 0],[lindex [split $key ,] 1]
    if {![dict exists $largest $type] || abs($delta) > abs([dict get $largest $type])} {
      dict set largest $type $delta
    }
  }
  dict for {type delta} $largest {
    puts [format "model: largest move of %s arcs %+.2f ps" $type $delta]
  }
}
