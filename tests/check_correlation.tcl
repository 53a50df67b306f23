set rc_limit_pct 10.0
set slack_limit_ps 25.0
# a layer with less wire than this gives no stable fit
set least_nets 20
set least_wire_um 100.0
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc add {dictionary key amount} {
  upvar 1 $dictionary values
  if {[dict exists $values $key]} {
    set amount [expr {[dict get $values $key] + $amount}]
  }
  dict set values $key $amount
}

proc pct {measured estimate} {
  return [expr {100.0 * ($estimate - $measured) / $measured}]
}

# each net's total capacitance in fF from a spef, by name
proc spef_totals {path} {
  set names [dict create]
  set totals [dict create]
  set scale ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[regexp {^\*C_UNIT 1 (\S+)} $line -> unit]} {
      set scale [dict get {PF 1000.0 FF 1.0} $unit]
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> key capacitance]} {
      if {$scale eq ""} {
        close $file
        error "$path gives no capacitance unit before its first net"
      }
      dict set totals [string map {\\ ""} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]] [expr {$capacitance * $scale}]
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
      dict set names $key $name
    }
  }
  close $file
  if {![dict size $totals]} {
    error "$path holds no net"
  }
  return $totals
}

# a run-time copy of the extraction rules with the coupling and fringe columns of one layer's
# tables (every context, not its resistance) scaled by a factor; returns the rows scaled
proc scaled_rules {rules copy level factor} {
  set in [open $rules]
  set out [open $copy w]
  set scaling 0
  set scaled 0
  while {[gets $in line] >= 0} {
    if {[regexp {^Metal (\d+) (\S+)} $line -> table_level context]} {
      set scaling [expr {$table_level == $level && ![string match RES* $context]}]
    } elseif {[regexp {^END DIST} $line]} {
      set scaling 0
    } elseif {$scaling && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe resistance] && [string is double -strict $distance]} {
      set line [format "%s %.9g %.9g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
      incr scaled
    }
    puts $out $line
  }
  close $in
  close $out
  return $scaled
}

# area of the union of rectangles {xlo ylo xhi yhi}
proc union_area {rects} {
  set xs [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]]
  set area 0
  set x0 [lindex $xs 0]
  foreach x1 [lrange $xs 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect xlo ylo xhi yhi
      if {$xlo <= $x0 && $xhi >= $x1} {
        lappend spans [list $ylo $yhi]
      }
    }
    set covered 0
    set end ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span lo hi
      if {$end eq "" || $lo > $end} {
        incr covered [expr {$hi - $lo}]
        set end $hi
      } elseif {$hi > $end} {
        incr covered [expr {$hi - $end}]
        set end $hi
      }
    }
    incr area [expr {$covered * ($x1 - $x0)}]
    set x0 $x1
  }
  return $area
}

# least squares fit of net totals to lengths per layer and via counts
# returns the fitted values and the diagonal of the inverse normal matrix, for standard errors
proc solve {rows columns} {
  set size [llength $columns]
  set last [expr {2 * $size}]
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $last} {incr j} {
      set matrix($i,$j) [expr {$j == $size + 1 + $i ? 1.0 : 0.0}]
    }
  }
  foreach row $rows {
    lassign $row amounts total
    set values [lmap column $columns {expr {[dict exists $amounts $column] ? [dict get $amounts $column] : 0.0}}]
    for {set i 0} {$i < $size} {incr i} {
      set value [lindex $values $i]
      if {$value == 0.0} {
        continue
      }
      for {set j 0} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) + $value * [lindex $values $j]}]
      }
      set matrix($i,$size) [expr {$matrix($i,$size) + $value * $total}]
    }
  }
  for {set i 0} {$i < $size} {incr i} {
    set pivot $i
    for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
      if {abs($matrix($k,$i)) > abs($matrix($pivot,$i))} {
        set pivot $k
      }
    }
    if {abs($matrix($pivot,$i)) < 1e-12} {
      error "no solution for [lindex $columns $i]"
    }
    for {set j 0} {$j <= $last} {incr j} {
      set swap $matrix($i,$j)
      set matrix($i,$j) $matrix($pivot,$j)
      set matrix($pivot,$j) $swap
    }
    for {set k 0} {$k < $size} {incr k} {
      if {$k == $i} {
        continue
      }
      set factor [expr {$matrix($k,$i) / $matrix($i,$i)}]
      for {set j $i} {$j <= $last} {incr j} {
        set matrix($k,$j) [expr {$matrix($k,$j) - $factor * $matrix($i,$j)}]
      }
    }
  }
  set solution [dict create]
  set inverse [dict create]
  for {set i 0} {$i < $size} {incr i} {
    dict set solution [lindex $columns $i] [expr {$matrix($i,$size) / $matrix($i,$i)}]
    dict set inverse [lindex $columns $i] [expr {$matrix($i,[expr {$size + 1 + $i}]) / $matrix($i,$i)}]
  }
  return [list $solution $inverse]
}

# standard error of each fitted value, in percent of the value
proc spread_pct {rows solution inverse} {
  set residual 0.0
  foreach row $rows {
    lassign $row amounts total
    set fitted 0.0
    dict for {column value} $amounts {
      set fitted [expr {$fitted + $value * [dict get $solution $column]}]
    }
    set residual [expr {$residual + ($total - $fitted) ** 2}]
  }
  set freedom [expr {max(1, [llength $rows] - [dict size $solution])}]
  set errors [dict create]
  dict for {column value} $solution {
    dict set errors $column [expr {100.0 * sqrt($residual / $freedom * abs([dict get $inverse $column])) / abs($value)}]
  }
  return $errors
}

# share of the spread of net totals that the fit explains
proc explained {rows solution} {
  set count 0
  set sum 0.0
  foreach row $rows {
    set sum [expr {$sum + [lindex $row 1]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  set spread 0.0
  set residual 0.0
  foreach row $rows {
    lassign $row amounts total
    set fitted 0.0
    dict for {column value} $amounts {
      if {[dict exists $solution $column]} {
        set fitted [expr {$fitted + $value * [dict get $solution $column]}]
      }
    }
    set spread [expr {$spread + ($total - $mean) ** 2}]
    set residual [expr {$residual + ($total - $fitted) ** 2}]
  }
  return [expr {100.0 * (1.0 - $residual / $spread)}]
}

foreach variable {ODB GRT_REPORT SIGNOFF_REPORT} {
  if {![info exists ::env($variable)]} {
    set ::env($variable) ""
  }
}
if {![file exists build/kit/tech.tcl]} {
  puts "FAIL build/kit/tech.tcl is missing: run make kit"
  exit 1
}
source build/kit/tech.tcl
set rules $::kit(platform)/rcx_patterns.rules
set output_dir [expr {[info exists ::env(CORRELATION_DIR)] ? $::env(CORRELATION_DIR) : "build/correlation"}]
file mkdir $output_dir

# pre-route rc per layer
# set_layer_rc takes liberty units, kohm and fF per um on this kit
set layers {M2 M3 M4 M5 M6 M7}
set rc [expr {[info exists ::env(RC)] ? $::env(RC) : $::kit(rc)}]
set rc_file [open $rc]
set rc_text [read $rc_file]
close $rc_file
foreach line [split $rc_text \n] {
  if {[regexp {^set_layer_rc -layer (M[0-9]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set estimate(r,$layer) [expr {$resistance * 1000.0}]
    set estimate(c,$layer) $capacitance
  }
}
set signal_wire ""
regexp -line {^set_wire_rc -signal -layers \{?([^\}]*)\}?$} $rc_text -> signal_wire
foreach layer $layers {
  if {![info exists estimate(r,$layer)]} {
    fail "$rc sets no resistance and capacitance for $layer"
  }
}

if {$::env(ODB) eq "" || ![file exists $::env(ODB)]} {
  fail "no routed database: set ODB"
} elseif {![file exists $rules]} {
  fail "no extraction rules at $rules"
} else {
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_um2 [expr {[$core dx] * [$core dy] / $micron / $micron}]

  # extraction
  set spef $output_dir/[$block getName].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef

  # routed length per layer and vias per cut, for each signal net
  # clock nets with a non-default rule are left out, because their spacing is not the signal estimate's
  # Resistance is fitted to the centre line, point to point, which is the path of the current.
  # Capacitance is fitted to the drawn length: the area of the union of the net's metal on the
  # layer (each segment with its extension past its end points, and its vias' metal) over the
  # layer's width, since the extractor integrates over the drawn metal. On a known case, twenty
  # M4 pieces of 0.2 um extract at exactly their drawn length of 0.224 um each times the rules'
  # value, and 12% above it per um of centre line (correlation record, "Known cases").
  set decoder [odb::dbWireDecoder]
  set geometry [dict create]
  set drawn_geometry [dict create]
  set via_metal [dict create]
  set routing_layers {}
  foreach tech_layer [[ord::get_db_tech] getLayers] {
    if {[$tech_layer getType] eq "ROUTING"} {
      set name [$tech_layer getName]
      lappend routing_layers $name
      set half($name) [expr {[$tech_layer getWidth] / 2}]
      set width_um($name) [expr {2 * $half($name) / $micron}]
    }
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || $wire eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set amounts [dict create]
    set rects [dict create]
    set layer ""
    set previous ""
    set previous_ext ""
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set previous ""
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set values [$decoder getPoint]
        set point [lrange $values 0 1]
        # a point's extension is half the width unless the point gives its own
        set ext [expr {$opcode == $odb::dbWireDecoder_POINT_EXT && [llength $values] > 2 ? [lindex $values 2] : ""}]
        if {$previous ne ""} {
          set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / $micron}]
          add amounts $layer $length
          if {[info exists half($layer)]} {
            lassign $previous x0 y0
            lassign $point x1 y1
            set h $half($layer)
            set e0 [expr {$previous_ext ne "" ? $previous_ext : $h}]
            set e1 [expr {$ext ne "" ? $ext : $h}]
            if {$y0 == $y1} {
              set rect [list [expr {min($x0, $x1) - ($x0 <= $x1 ? $e0 : $e1)}] [expr {$y0 - $h}] \
                [expr {max($x0, $x1) + ($x0 <= $x1 ? $e1 : $e0)}] [expr {$y0 + $h}]]
            } else {
              set rect [list [expr {$x0 - $h}] [expr {min($y0, $y1) - ($y0 <= $y1 ? $e0 : $e1)}] \
                [expr {$x0 + $h}] [expr {max($y0, $y1) + ($y0 <= $y1 ? $e1 : $e0)}]]
            }
            dict lappend rects $layer $rect
          }
        }
        set previous $point
        set previous_ext $ext
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        add amounts V[[$via getBottomLayer] getRoutingLevel] 1
        # the via stands on the path's last point; its metal on each measured layer
        if {$previous ne ""} {
          if {![dict exists $via_metal $via]} {
            set boxes {}
            foreach box [$via getBoxes] {
              set box_layer [$box getTechLayer]
              if {$box_layer ne "NULL" && [$box_layer getName] in $routing_layers} {
                lappend boxes [list [$box_layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
              }
            }
            dict set via_metal $via $boxes
          }
          lassign $previous px py
          foreach box [dict get $via_metal $via] {
            lassign $box box_layer bx0 by0 bx1 by1
            dict lappend rects $box_layer [list [expr {$px + $bx0}] [expr {$py + $by0}] [expr {$px + $bx1}] [expr {$py + $by1}]]
          }
        }
        set previous_ext ""
        set layer [[$decoder getLayer] getName]
      }
    }
    set name [string map {\\ ""} [$net getName]]
    dict set geometry $name $amounts
    set drawn [dict create]
    dict for {rect_layer list} $rects {
      dict set drawn $rect_layer [expr {[union_area $list] / $micron / $micron / $width_um($rect_layer)}]
    }
    dict set drawn_geometry $name $drawn
  }

  # net totals from the spef
  set names [dict create]
  set totals [dict create]
  set spef_file [open $spef]
  set section ""
  set net ""
  array set scale {PF 1000.0 FF 1.0 OHM 1.0 KOHM 1000.0}
  set c_scale ""
  set r_scale ""
  while {[gets $spef_file line] >= 0} {
    if {[regexp {^\*C_UNIT 1 (\S+)} $line -> unit]} {
      set c_scale [expr {[info exists scale($unit)] ? $scale($unit) : ""}]
    } elseif {[regexp {^\*R_UNIT 1 (\S+)} $line -> unit]} {
      set r_scale [expr {[info exists scale($unit)] ? $scale($unit) : ""}]
    } elseif {[regexp {^\*NAME_MAP} $line]} {
      set section names
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> key capacitance]} {
      set net [string map {\\ ""} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
      if {$c_scale eq "" || $r_scale eq ""} {
        error "$spef gives no capacitance or resistance unit that this script reads"
      }
      dict set totals $net [list [expr {$capacitance * $c_scale}] 0.0]
      set section net
    } elseif {[regexp {^\*RES} $line]} {
      set section res
    } elseif {[regexp {^\*(CAP|CONN|END)} $line]} {
      set section net
    } elseif {$section eq "names" && [regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
      dict set names $key $name
    } elseif {$section eq "res" && [regexp {^[0-9]+ \S+ \S+ (\S+)} $line -> resistance]} {
      lassign [dict get $totals $net] capacitance total
      dict set totals $net [list $capacitance [expr {$total + $resistance * $r_scale}]]
    }
  }
  close $spef_file

  set r_rows {}
  set c_rows {}
  set unmatched 0
  set used [dict create]
  set wire_um [dict create]
  set drawn_um [dict create]
  dict for {net amounts} $geometry {
    if {![dict exists $totals $net]} {
      incr unmatched
      continue
    }
    lassign [dict get $totals $net] capacitance resistance
    set lengths [dict filter $amounts key M*]
    set drawn [dict get $drawn_geometry $net]
    lappend r_rows [list $amounts $resistance]
    lappend c_rows [list $drawn $capacitance]
    dict for {layer length} $lengths {
      add used $layer 1
      add wire_um $layer $length
    }
    dict for {layer length} $drawn {
      add drawn_um $layer $length
    }
  }
  if {$unmatched > 0} {
    fail "$unmatched routed nets have no entry in $spef"
  }

  # each layer's capacitance as the extractor gives it, without a fit: the block is extracted again
  # with a copy of the rules whose capacitance columns of that layer alone are scaled by
  # 1 + share_delta, and the change of each signal net's total, over share_delta, is the
  # capacitance of its wires on that layer. The extractor is linear in the tables, so the layers'
  # shares add up to the nets' totals; a sum off by more than share_tolerance_pct stops the check.
  # Summed over the signal nets and divided by their drawn length on the layer, it is the layer's
  # capacitance per um. A least-squares fit of net totals to lengths per layer, which this check
  # used before, read M4 of release-3 17% and M7 14% high and M6 of route-2 7% low against these shares
  # (correlation record, "Capacitance per layer without a fit").
  set share_delta 0.1
  set share_tolerance_pct 1.0
  set share [dict create]
  set stray [dict create]
  set share_sum 0.0
  set base_sum 0.0
  dict for {net amounts} $geometry {
    if {[dict exists $totals $net]} {
      set base_sum [expr {$base_sum + [lindex [dict get $totals $net] 0]}]
    }
  }
  foreach layer $layers {
    set copy $output_dir/rules_$layer.rules
    set level [expr {[lsearch -exact $routing_layers $layer] + 1}]
    if {[scaled_rules $rules $copy $level [expr {1.0 + $share_delta}]] == 0} {
      fail "the extraction rules have no capacitance table of $layer to scale"
      continue
    }
    extract_parasitics -ext_model_file $copy
    set scaled_spef $output_dir/[$block getName]_$layer.spef
    write_spef $scaled_spef
    set scaled [spef_totals $scaled_spef]
    dict for {net drawn} $drawn_geometry {
      if {![dict exists $totals $net]} {
        continue
      }
      if {![dict exists $scaled $net]} {
        fail "$net has no entry in $scaled_spef"
        continue
      }
      set change [expr {([dict get $scaled $net] - [lindex [dict get $totals $net] 0]) / $share_delta}]
      set share_sum [expr {$share_sum + $change}]
      if {[dict exists $drawn $layer] && [dict get $drawn $layer] > 0} {
        add share $layer $change
      } else {
        add stray $layer $change
      }
    }
    file delete $scaled_spef $copy
  }
  set share_pct [expr {$base_sum > 0 ? 100.0 * $share_sum / $base_sum : 0.0}]
  if {abs($share_pct - 100.0) > $share_tolerance_pct} {
    fail [format "the shares of %s add up to %.2f%% of the signal nets' capacitance, not 100%% within %.0f%%" $layers $share_pct $share_tolerance_pct]
  }

  set r_columns {}
  set c_columns {}
  foreach row $r_rows {
    lappend r_columns {*}[dict keys [lindex $row 0]]
  }
  set r_columns [lsort -unique $r_columns]
  foreach row $c_rows {
    lappend c_columns {*}[dict keys [lindex $row 0]]
  }
  set c_columns [lsort -unique $c_columns]
  if {[catch {
    lassign [solve $r_rows $r_columns] r_fit r_inverse
    lassign [solve $c_rows $c_columns] c_fit c_inverse
    set r_error [spread_pct $r_rows $r_fit $r_inverse]
    set c_error [spread_pct $c_rows $c_fit $c_inverse]
  } message]} {
    fail "the per-layer fit failed: $message"
  } else {
    puts [format "%d signal nets from %s, extracted with %s" [llength $r_rows] $::env(ODB) [file tail $rules]]
    puts [format "the fit explains %.2f%% of the spread of net resistance and %.2f%% of net capacitance" \
      [explained $r_rows $r_fit] [explained $c_rows $c_fit]]
    puts [format "the layers' capacitance shares add up to %.2f%% of the signal nets' total" $share_pct]
    puts ""
    # track use: routed length over the core's track length, macros included
    puts "track use is the layer's signal wire over the core's tracks; r_extract is fitted to the centre line (wire_um),"
    puts "with its standard error as spread; c_extract is the layer's share of the extracted capacitance over its drawn"
    puts "metal (drawn_um), c_fit the least-squares fit of net totals to drawn length, shown only"
    puts ""
    puts [format "%-6s %6s %9s %9s %6s  %9s %9s %6s %7s  %9s %9s %9s %7s  %s" layer nets wire_um drawn_um use \
      r_ohm_um r_extract spread r_diff c_ff_um c_extract c_fit c_diff result]
    foreach layer $layers {
      set nets [expr {[dict exists $used $layer] ? [dict get $used $layer] : 0}]
      set wire [expr {[dict exists $wire_um $layer] ? [dict get $wire_um $layer] : 0.0}]
      if {$nets < $least_nets || $wire < $least_wire_um} {
        puts [format "%-6s %6d %9.1f %9s %6s  %9.2f %9s %6s %7s  %9.4f %9s %9s %7s  %s" $layer $nets $wire - - \
          $estimate(r,$layer) - - - $estimate(c,$layer) - - - miss]
        fail [format "%s carries %d nets and %.1f um, too little to measure (%d nets and %.0f um at least)" $layer $nets $wire $least_nets $least_wire_um]
        continue
      }
      set r_extract [dict get $r_fit $layer]
      set drawn [expr {[dict exists $drawn_um $layer] ? [dict get $drawn_um $layer] : 0.0}]
      if {![dict exists $share $layer] || $drawn <= 0} {
        fail "$layer has no extracted capacitance share"
        continue
      }
      set c_extract [expr {[dict get $share $layer] / $drawn}]
      set r_diff [pct $r_extract $estimate(r,$layer)]
      set c_diff [pct $c_extract $estimate(c,$layer)]
      set result [expr {abs($r_diff) <= $rc_limit_pct && abs($c_diff) <= $rc_limit_pct ? "ok" : "miss"}]
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      set pitch [expr {([$tech_layer getDirection] eq "HORIZONTAL" ? [$tech_layer getPitchY] : [$tech_layer getPitchX]) / $micron}]
      set use [expr {100.0 * $wire * $pitch / $core_um2}]
      puts [format "%-6s %6d %9.1f %9.1f %5.1f%%  %9.2f %9.2f %5.1f%% %+6.1f%%  %9.4f %9.4f %9.4f %+6.1f%%  %s" $layer $nets $wire $drawn $use \
        $estimate(r,$layer) $r_extract [dict get $r_error $layer] $r_diff \
        $estimate(c,$layer) $c_extract [dict get $c_fit $layer] $c_diff $result]
      if {$result ne "ok"} {
        fail [format "%s pre-route R %+.1f%% and C %+.1f%% against extraction, limit %.0f%%" $layer $r_diff $c_diff $rc_limit_pct]
      }
    }
    puts "share of each layer's capacitance on nets without wire on it: [join [lmap layer $layers {format "%s %.2f%%" $layer [expr {[dict exists $stray $layer] && $share_sum != 0 ? 100.0 * [dict get $stray $layer] / ([dict get $stray $layer] + ([dict exists $share $layer] ? [dict get $share $layer] : 0.0)) : 0.0}]}] {, }]"
    # the placement estimate averages its layers, the routed block weights them by length
    set mix_wire 0.0
    set mix_r 0.0
    set mix_c 0.0
    set mix_drawn 0.0
    foreach layer $layers {
      if {[dict exists $wire_um $layer] && [dict exists $r_fit $layer] && [dict exists $drawn_um $layer] && [dict exists $c_fit $layer]} {
        set wire [dict get $wire_um $layer]
        set drawn [dict get $drawn_um $layer]
        set mix_wire [expr {$mix_wire + $wire}]
        set mix_drawn [expr {$mix_drawn + $drawn}]
        set mix_r [expr {$mix_r + $wire * [dict get $r_fit $layer]}]
        set mix_c [expr {$mix_c + ([dict exists $share $layer] ? [dict get $share $layer] : 0.0)}]
      }
    }
    set signal_layers [lsearch -all -inline -regexp $signal_wire {^M[0-9]+$}]
    set known [llength $signal_layers]
    foreach layer $signal_layers {
      if {![info exists estimate(r,$layer)]} {
        set known 0
      }
    }
    if {$mix_wire > 0 && $known} {
      set signal_r [expr {[tcl::mathop::+ {*}[lmap layer $signal_layers {set estimate(r,$layer)}]] / [llength $signal_layers]}]
      set signal_c [expr {[tcl::mathop::+ {*}[lmap layer $signal_layers {set estimate(c,$layer)}]] / [llength $signal_layers]}]
      puts ""
      puts [format "placement wire estimate (%s): %.2f ohm/um and %.4f fF/um; the routed mix of M2 to M7: %.2f and %.4f (%+.1f%% and %+.1f%%)" \
        $signal_layers $signal_r $signal_c [expr {$mix_r / $mix_wire}] [expr {$mix_c / $mix_drawn}] \
        [pct [expr {$mix_r / $mix_wire}] $signal_r] [pct [expr {$mix_c / $mix_drawn}] $signal_c]]
    }
    set vias [lsearch -all -inline $r_columns V*]
    puts ""
    puts "via resistance from the fit, ohm: [join [lmap via $vias {format "%s %.2f" $via [dict get $r_fit $via]}] {, }]"
  }
}

# global route against sign-off
# setup is judged, hold is shown beside it for the stage margins
puts ""
set grt_slack [dict create]
if {$::env(GRT_REPORT) eq "" || ![file exists $::env(GRT_REPORT)]} {
  fail "no global-route report: set GRT_REPORT"
} else {
  set report [open $::env(GRT_REPORT)]
  foreach line [split [read $report] \n] {
    if {[regexp {^worst slack (max|min) (\S+)$} $line -> kind value] && ![dict exists $grt_slack $kind]} {
      dict set grt_slack $kind $value
    }
  }
  close $report
  if {![dict exists $grt_slack max] || ![string is double -strict [dict get $grt_slack max]]} {
    fail "$::env(GRT_REPORT) has no line 'worst slack max VALUE'"
    set grt_slack [dict create]
  }
}
set signoff_slack [dict create]
if {$::env(SIGNOFF_REPORT) eq "" || ![file exists $::env(SIGNOFF_REPORT)]} {
  fail "no sign-off report: set SIGNOFF_REPORT to its report.json"
} else {
  set report [open $::env(SIGNOFF_REPORT)]
  set text [read $report]
  close $report
  foreach {kind figure} {max setup_slack_ns min hold_slack_ns} {
    if {[regexp "\"$figure\": (-?\[0-9.eE+-\]+)" $text -> value] && [string is double -strict $value]} {
      dict set signoff_slack $kind $value
    }
  }
  if {![dict exists $signoff_slack max]} {
    fail "$::env(SIGNOFF_REPORT) gives no figure setup_slack_ns"
  }
  # the flow times the functional constraints, so the functional figures are shown as well
  foreach figure {setup_slack_func_SS_ns hold_slack_func_FF_ns} {
    if {[regexp "\"$figure\": (-?\[0-9.eE+-\]+)" $text -> value]} {
      puts [format "sign-off %s: %.1f ps" $figure [expr {$value * 1000.0}]]
    }
  }
}
if {[dict exists $grt_slack max] && [dict exists $signoff_slack max]} {
  # the flow reports in ps, like the kit's liberty, and sign-off in ns
  puts [format "%-12s %14s %10s %12s" "worst slack" "global route" sign-off difference]
  foreach {kind name} {max setup min hold} {
    if {![dict exists $grt_slack $kind] || ![dict exists $signoff_slack $kind]} {
      puts [format "%-12s %14s %10s %12s" $name - - -]
      continue
    }
    set grt_ps [dict get $grt_slack $kind]
    set signoff_ps [expr {[dict get $signoff_slack $kind] * 1000.0}]
    set difference [expr {$grt_ps - $signoff_ps}]
    set note ""
    if {$kind eq "max"} {
      set note [format "%s (limit %.0f ps)" [expr {abs($difference) <= $slack_limit_ps ? "ok" : "miss"}] $slack_limit_ps]
    }
    puts [format "%-12s %11.1f ps %7.1f ps %+9.1f ps  %s" $name $grt_ps $signoff_ps $difference $note]
    if {$kind eq "max" && abs($difference) > $slack_limit_ps} {
      fail [format "global-route setup slack is %+.1f ps from sign-off, limit %.0f ps" $difference $slack_limit_ps]
    }
  }
}

puts ""
if {$failures > 0} {
  puts "CORRELATION FAIL: $failures misses"
  exit 1
}
puts "CORRELATION PASS"
