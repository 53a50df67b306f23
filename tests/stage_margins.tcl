set setup_window_ps 100.0
set hold_window_ps 30.0
set percentile 95
# Both databases hold one netlist and are timed with one SDC, so every view must
# have exactly the same endpoints.
set endpoint_mismatch_limit 0
set path_limit 1000000

foreach {variable default} {
  GRT_ODB build/pnr/5_1_grt.odb
  GRT_REPORT build/pnr/5_1_grt_func.rpt
  ROUTE_ODB build/pnr/5_2_route.odb
  ROUTE_SPEF build/pnr/5_2_route.spef
  MARGINS_DIR build/correlation/margins
  BLOCK_TCL blocks/bac/block.tcl
  BLOCK_FLOW_SDC constraints/bac_flow.sdc
} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    set ::env($variable) $default
  }
}
set output_dir $::env(MARGINS_DIR)
set script [file normalize [info script]]
set step [expr {[info exists ::env(STAGE_MARGINS_STEP)] ? $::env(STAGE_MARGINS_STEP) : "all"}]
set views {placement global_route extracted}
set view_title {placement "Placement estimate" global_route "Global route" extracted "Extracted"}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  return $path
}

proc read_file {path} {
  set handle [open [need $path]]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# session set-up of the stages after the clock tree, func figures as in grt_report.tcl
proc open_session {odb} {
  source build/kit/setup.tcl
  source $::env(BLOCK_TCL)
  set_thread_count 4
  read_db [need $odb]
  source flow/scripts/names.tcl
  source $::kit(rc)
  set ::clock_tree_built 1
  read_sdc $::env(BLOCK_FLOW_SDC)
  set_case_analysis 0 [get_ports [list $::design(scan_enable) $::design(test_mode)]]
}

proc netlist_signature {} {
  set lines {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]([[$inst getMaster] getName])/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    lappend lines "[$net getName] [lsort $pins]"
  }
  return [join [lsort $lines] \n]
}

proc endpoint_class {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} {
    return port
  }
  return [expr {[[[$db_pin getInst] getMaster] isBlock] ? "macro" : "register"}]
}

# slack of every timed endpoint, setup at SS and hold at FF, in ps
proc write_slacks {view} {
  global output_dir path_limit
  set lines {}
  foreach {check delay scene} {setup max ss hold min ff} {
    lappend lines [format "worst %s %.3f" $check [expr {[sta::worst_slack_scene [sta::find_scene $scene] $delay] * 1e12}]]
    lappend lines [format "overall %s %.3f" $check [sta::worst_slack -$delay]]
    set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $path_limit \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] >= $path_limit} {
      fail "$view $check: $path_limit paths or more, some endpoints may be missing"
    }
    set slacks [dict create]
    set classes [dict create]
    # an endpoint in several path groups keeps its worst slack
    foreach end $ends {
      set pin [[$end path] pin]
      set name [get_full_name $pin]
      set slack [expr {[$end slack] * 1e12}]
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
        dict set classes $name [endpoint_class $pin]
      }
    }
    dict for {name slack} $slacks {
      lappend lines [format "%s %s %s %.3f" $check [dict get $classes $name] $name $slack]
    }
  }
  write_file $output_dir/$view.txt "[join $lines \n]\n"
  puts "stage margins: $view timed, [llength $lines] lines"
}

proc run_step {name} {
  global script
  puts "stage margins: session $name"
  set ::env(STAGE_MARGINS_STEP) $name
  if {[catch {exec openroad -no_init -no_splash -threads 4 -exit $script >@ stdout 2>@ stderr} message]} {
    fail "session $name stopped: $message"
  }
}

if {$step eq "all"} {
  foreach path [list build/kit/setup.tcl build/kit/rc.tcl flow/scripts/names.tcl $::env(BLOCK_TCL) \
                  $::env(BLOCK_FLOW_SDC) $::env(GRT_ODB) $::env(GRT_REPORT) $::env(ROUTE_ODB) $::env(ROUTE_SPEF)] {
    need $path
  }
  file mkdir $output_dir
  file delete $output_dir/netlist.txt $output_dir/unannotated.txt $output_dir/stage_margins.rpt
  foreach view $views {
    file delete $output_dir/$view.txt $output_dir/$view.csv
  }
  set started [clock seconds]
  run_step estimates
  run_step extracted
  set step compare
}

# placement and global-route estimates on the global-route database
# The database keeps the global router's guides, which the estimate reads without
# routing again. Without them a new global route would not be the one the stage timed.
if {$step eq "estimates"} {
  open_session $::env(GRT_ODB)
  if {![grt::have_routes]} {
    fail "$::env(GRT_ODB) holds no global route"
  }
  write_file $output_dir/netlist.txt [netlist_signature]
  estimate_parasitics -placement
  write_slacks placement
  estimate_parasitics -global_routing
  write_slacks global_route
  exit 0
}

# routed database on its extraction, as the eco stage reads it
if {$step eq "extracted"} {
  open_session $::env(ROUTE_ODB)
  set routed_nets [split [netlist_signature] \n]
  set global_nets [split [read_file $output_dir/netlist.txt] \n]
  if {$routed_nets ne $global_nets} {
    set known [dict create]
    foreach line $global_nets {
      dict set known $line 1
    }
    set differing [llength [lmap line $routed_nets {expr {[dict exists $known $line] ? [continue] : $line}}]]
    fail "$::env(ROUTE_ODB) and $::env(GRT_ODB) differ in their netlists: $differing of [llength $routed_nets]\
      signal nets of the routed database are not in the other"
  }
  foreach corner $::kit_corners {
    read_spef -corner $corner [need $::env(ROUTE_SPEF)]
  }

  # A driver without parasitics times as if it had no wire. Those that drive no
  # load (unused inputs and macro outputs, clock load cells) are expected.
  report_parasitic_annotation -report_unannotated > $output_dir/unannotated.txt
  set block [ord::get_db_block]
  set loaded {}
  set listed 0
  foreach line [split [read_file $output_dir/unannotated.txt] \n] {
    if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
      set expected $count
    } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
      incr expected $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      incr listed
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        fail "no pin $name in timing"
      }
      set db_pin [sta::sta_to_db_pin $pin]
      set net [expr {$db_pin eq "NULL" ? [[$block findBTerm $name] getNet] : [$db_pin getNet]}]
      if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend loaded $name
      }
    } elseif {[string trim $line] ne ""} {
      fail "unparsed line in $output_dir/unannotated.txt: $line"
    }
  }
  if {![info exists expected] || $listed != $expected} {
    fail "$output_dir/unannotated.txt lists $listed drivers against its count"
  }
  if {[llength $loaded] > 0} {
    fail "[llength $loaded] drivers with loads have no parasitics in $::env(ROUTE_SPEF), first [lindex $loaded 0]"
  }
  write_slacks extracted
  exit 0
}

if {$step ne "compare"} {
  fail "unknown step $step"
}

# comparison
set number {-?[0-9]+\.[0-9]+}
foreach view $views {
  set file $output_dir/$view.txt
  foreach check {setup hold} {
    set worst($view,$check) ""
    set overall($view,$check) ""
    set slack($view,$check) [dict create]
    set class($view,$check) [dict create]
  }
  set count 0
  foreach line [split [string trimright [read_file $file] \n] \n] {
    incr count
    if {[regexp "^worst (setup|hold) ($number)\$" $line -> check value]} {
      set worst($view,$check) $value
    } elseif {[regexp "^overall (setup|hold) ($number)\$" $line -> check value]} {
      set overall($view,$check) $value
    } elseif {[regexp "^(setup|hold) (register|port|macro) (\\S+) ($number)\$" $line -> check kind name value]} {
      dict set slack($view,$check) $name $value
      dict set class($view,$check) $name $kind
    } else {
      fail "unparsed line, $file line $count: $line"
    }
  }
  foreach check {setup hold} {
    if {$worst($view,$check) eq "" || $overall($view,$check) eq ""} {
      fail "$file gives no worst $check slack"
    }
    if {[dict size $slack($view,$check)] == 0} {
      fail "$file holds no $check endpoint"
    }
    set least [tcl::mathfunc::min {*}[dict values $slack($view,$check)]]
    if {abs($least - $worst($view,$check)) > 0.002} {
      fail "$view $check: the endpoints give $least ps but the worst slack is $worst($view,$check) ps"
    }
  }
}

# the replay must give the figures of the global-route stage's own report
set stage_report [read_file $::env(GRT_REPORT)]
foreach check {setup hold} delay {max min} {
  if {![regexp -line "^worst slack $delay ($number)\$" $stage_report -> reported]} {
    fail "$::env(GRT_REPORT) has no 'worst slack $delay' line"
  }
  set replayed [format %.2f $overall(global_route,$check)]
  if {$replayed != $reported} {
    fail "the replayed global-route estimate gives $replayed ps $check, $::env(GRT_REPORT) $reported ps"
  }
}

# endpoint sets
set mismatches [dict create]
foreach view {placement global_route} {
  foreach check {setup hold} {
    set missing 0
    set extra 0
    dict for {name value} $slack(extracted,$check) {
      if {![dict exists $slack($view,$check) $name]} {
        incr missing
      }
    }
    dict for {name value} $slack($view,$check) {
      if {![dict exists $slack(extracted,$check) $name]} {
        incr extra
      }
    }
    dict set mismatches "$view $check" [list $missing $extra]
    if {$missing + $extra > $endpoint_mismatch_limit} {
      fail "$view $check: $missing extracted endpoints not timed and $extra endpoints not timed on the extraction,\
        above the limit of $endpoint_mismatch_limit"
    }
  }
}

proc statistics {values} {
  global percentile
  set count [llength $values]
  if {$count == 0} {
    return [list 0 "" "" "" ""]
  }
  set sorted [lsort -real $values]
  set rank [expr {int(ceil($percentile / 100.0 * $count)) - 1}]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  return [list $count $mean [lindex $sorted $rank] [lindex $sorted end] [lindex $sorted 0]]
}

proc signed {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %+.1f $value]
}

proc csv_field {text} {
  if {[regexp {[",]} $text]} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}

# estimate minus extraction, positive when the estimate is optimistic
set lines {}
lappend lines "Stage estimates against extraction, endpoint by endpoint"
lappend lines "global-route database $::env(GRT_ODB), routed database $::env(ROUTE_ODB), extraction $::env(ROUTE_SPEF)"
lappend lines "flow SDC with propagated clocks, scan enable and test mode held at 0"
lappend lines "setup at ss and hold at ff, slack in ps"
lappend lines "difference is estimate minus extraction, positive when the estimate is optimistic"
lappend lines "registers include the enables of clock gates, and macro inputs are the SRAM pins"
lappend lines ""
lappend lines [format "%-20s %10s %10s %16s %16s" View "Setup WNS" "Hold WNS" "Setup endpoints" "Hold endpoints"]
foreach view $views {
  lappend lines [format "%-20s %+10.2f %+10.2f %16d %16d" [dict get $view_title $view] $worst($view,setup) $worst($view,hold) \
    [dict size $slack($view,setup)] [dict size $slack($view,hold)]]
}
lappend lines ""
lappend lines [format "endpoints below %.0f ps setup or %.0f ps hold slack on the extraction" $setup_window_ps $hold_window_ps]
lappend lines [format "%-52s %9s %7s %7s %7s %7s" "Estimate, check" Endpoints Mean "${percentile}th" Largest Least]
foreach view {placement global_route} {
  foreach check {setup hold} window [list $setup_window_ps $hold_window_ps] {
    foreach group {{register port} macro} title {"registers and ports" "macro inputs"} {
      set differences {}
      dict for {name extracted} $slack(extracted,$check) {
        if {$extracted < $window && [dict get $class(extracted,$check) $name] in $group \
            && [dict exists $slack($view,$check) $name]} {
          lappend differences [expr {[dict get $slack($view,$check) $name] - $extracted}]
        }
      }
      lassign [statistics $differences] count mean high largest smallest
      lappend lines [format "%-52s %9d %7s %7s %7s %7s" "[dict get $view_title $view], $check, $title" $count \
        [signed $mean] [signed $high] [signed $largest] [signed $smallest]]
    }
  }
}
lappend lines ""
lappend lines "endpoints timed in one view and not in the extraction (missing, extra)"
dict for {key value} $mismatches {
  lappend lines "  $key: [lindex $value 0], [lindex $value 1]"
}
lappend lines ""
lappend lines [format "the replayed global-route estimate gives %.2f ps setup and %.2f ps hold over both corners, as %s" \
  $overall(global_route,setup) $overall(global_route,hold) $::env(GRT_REPORT)]
lappend lines "not compared: the shift mode, the clock-tree stage's own netlist, sign-off's own timing"
write_file $output_dir/stage_margins.rpt "[join $lines \n]\n"

# one csv per view
foreach view $views {
  set names [lsort -unique [concat [dict keys $slack($view,setup)] [dict keys $slack($view,hold)]]]
  set rows [list "endpoint,class,setup_slack_ps,hold_slack_ps[expr {$view eq "extracted" ? "" : ",setup_difference_ps,hold_difference_ps"}]"]
  foreach name $names {
    set kind [expr {[dict exists $class($view,setup) $name] ? [dict get $class($view,setup) $name] : [dict get $class($view,hold) $name]}]
    set row [list [csv_field $name] $kind]
    foreach check {setup hold} {
      lappend row [expr {[dict exists $slack($view,$check) $name] ? [dict get $slack($view,$check) $name] : ""}]
    }
    if {$view ne "extracted"} {
      foreach check {setup hold} {
        if {[dict exists $slack($view,$check) $name] && [dict exists $slack(extracted,$check) $name]} {
          lappend row [format %.3f [expr {[dict get $slack($view,$check) $name] - [dict get $slack(extracted,$check) $name]}]]
        } else {
          lappend row ""
        }
      }
    }
    lappend rows [join $row ,]
  }
  write_file $output_dir/$view.csv "[join $rows \n]\n"
}

puts [read_file $output_dir/stage_margins.rpt]
if {[info exists started]} {
  puts "stage margins: [expr {([clock seconds] - $started + 30) / 60}] min"
}
puts "stage margins: report and csv files in $output_dir"
