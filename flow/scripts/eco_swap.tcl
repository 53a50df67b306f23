# threshold-voltage swap
# An SLVT cell of the kit has the same footprint and pins as its LVT twin; only the
# implant layer differs. Swapping the cells of failing paths to their twins therefore
# changes neither placement nor routing, and the extracted parasitics stay valid.
# Only the twins that setup repair may use ($::kit(setup_cells): logic and buffers,
# never sequential, clock or tie cells) are taken, and cells of the clock network
# are left alone.

# worst slack in ps over the corners
proc eco_worst_slack {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# Swaps every cell with a twin on the paths to the worst endpoints below TARGET ps of
# setup slack, until the worst slack reaches TARGET, no path offers a cell to swap,
# or the hold slack would fall below HOLD_FLOOR ps. Returns the number of cells swapped.
proc eco_vt_swap {target hold_floor {paths 200}} {
  set allowed [dict create]
  foreach cell $::kit(setup_cells) {
    dict set allowed $cell 1
  }
  set swapped {}
  set pass 0
  while {[eco_worst_slack max] < $target} {
    incr pass
    set candidates {}
    set ends [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
      -slack_max [sta::time_ui_sta $target] -sort_by_slack]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[dict exists $candidates $name] || $name in $swapped} {
          continue
        }
        set master [get_property $inst ref_name]
        if {![string match *_ASAP7_75t_L $master]} {
          continue
        }
        set twin [string range $master 0 end-1]SL
        if {![dict exists $allowed $twin]} {
          continue
        }
        set clock 0
        foreach inst_pin [get_pins -of_objects $inst] {
          if {[sta::is_clock $inst_pin]} {
            set clock 1
            break
          }
        }
        if {!$clock} {
          dict set candidates $name [list $inst $master $twin]
        }
      }
    }
    if {[dict size $candidates] == 0} {
      break
    }
    set before_hold [eco_worst_slack min]
    dict for {name item} $candidates {
      lassign $item inst master twin
      replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    }
    set hold [eco_worst_slack min]
    if {$hold < $hold_floor && $hold < $before_hold} {
      # back out this pass: it cost hold below the floor
      dict for {name item} $candidates {
        lassign $item inst master twin
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
      }
      puts [format "eco: swap pass %d backed out, hold would fall to %.2f ps" $pass $hold]
      break
    }
    foreach name [dict keys $candidates] {
      lappend swapped $name
    }
    puts [format "eco: swap pass %d, %d cells to SLVT, setup %.2f ps, hold %.2f ps" $pass \
      [dict size $candidates] [eco_worst_slack max] $hold]
  }
  return [llength $swapped]
}

# Swaps the driver of each net with a pin over the slew limit (eco_slew_pins) to its
# twin. Returns the number of cells swapped.
proc eco_vt_swap_slew {} {
  set allowed [dict create]
  foreach cell $::kit(setup_cells) {
    dict set allowed $cell 1
  }
  set swapped 0
  foreach pin_name [eco_slew_pins 0] {
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] == 0} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == output"] {
      set inst [$driver instance]
      set master [get_property $inst ref_name]
      set twin [string range $master 0 end-1]SL
      if {[string match *_ASAP7_75t_L $master] && [dict exists $allowed $twin]} {
        replace_cell $inst [lindex [get_lib_cells */$twin] 0]
        puts "eco: [get_full_name $inst] to $twin for the slew at $pin_name"
        incr swapped
      }
    }
  }
  return $swapped
}
