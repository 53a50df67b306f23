set endpoint_count 20
set slack_tolerance_ps 0.05

foreach {variable default} {
  GRT_ODB build/pnr/5_1_grt.odb
  ROUTE_ODB build/pnr/5_2_route.odb
  ROUTE_SPEF build/pnr/5_2_route.spef
  CORRELATION_DIR build/correlation/paths
} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    set ::env($variable) $default
  }
}
set output_dir $::env(CORRELATION_DIR)
set script [file normalize [info script]]
set step [expr {[info exists ::env(PATH_CORRELATION_STEP)] ? $::env(PATH_CORRELATION_STEP) : "all"}]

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

# spef, odb and report spell names differently, so every name is compared without escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc add {dictionary key amount} {
  upvar 1 $dictionary values
  if {[dict exists $values $key]} {
    set amount [expr {[dict get $values $key] + $amount}]
  }
  dict set values $key $amount
}

proc spef_pin {report_pin} {
  set cut [string last / $report_pin]
  if {$cut < 0} {
    return $report_pin
  }
  return "[string range $report_pin 0 [expr {$cut - 1}]]:[string range $report_pin [expr {$cut + 1}] end]"
}

# report parsing
# Every line of a report_checks path must be one of the forms below, or the run stops.
set number {(-?[0-9]+\.[0-9]+)}
set pin_with_load "^\\s*(\[0-9\]+)\\s+${number}\\s+${number}\\s+${number}\\s+${number} (\[v^\]) (\\S+) \\((\[^)\]*)\\)\$"
set pin_without_load "^\\s+${number}\\s+${number}\\s+${number} (\[v^\]) (\\S+) \\((\[^)\]*)\\)\$"
set pin_time_only "^\\s+${number} (\[v^\]) (\\S+) \\((\[^)\]*)\\)\$"
set value_line "^\\s+${number}\\s+${number}(?: (\[v^\]))?\\s+(\\S.*)\$"
set total_line "^\\s+${number}\\s+(data arrival time|data required time)\$"
set slack_line "^\\s+${number}\\s+slack \\((MET|VIOLATED)\\)\$"
set known_values {{clock network delay (ideal)} {clock network delay (propagated)} {clock source latency}
  {input external delay} {output external delay} {clock uncertainty} {clock reconvergence pessimism}
  {library setup time} max_delay {time borrowed from endpoint}}

proc finish_path {path where} {
  if {[llength [dict get $path data]] == 0} {
    fail "empty data path to [dict get $path end], $where"
  }
  foreach key {end arrival required slack} {
    if {[dict get $path $key] eq ""} {
      fail "no $key in the path to [dict get $path end], $where"
    }
  }
  return $path
}

proc parse_paths {file} {
  global pin_with_load pin_without_load pin_time_only value_line total_line slack_line known_values
  set paths {}
  set path ""
  set count 0
  foreach line [split [read_file $file] \n] {
    incr count
    set where "$file line $count"
    if {[regexp {^Startpoint: (\S+)(.*)$} $line -> start rest]} {
      if {$path ne ""} {
        lappend paths [finish_path $path $where]
      }
      set path [dict create start $start port [string match "*input port*" $rest] end "" section launch \
        launch {} data {} capture {} values {} arrival "" required "" slack ""]
      continue
    }
    if {[string trim $line] eq "" || [regexp {^-+$} $line]} {
      continue
    }
    if {$path eq ""} {
      fail "unparsed line, $where: $line"
    }
    set section [dict get $path section]
    if {[regexp {^Endpoint: (\S+)} $line -> end]} {
      dict set path end $end
    } elseif {[regexp {^\s+\(.*\)$} $line] || [regexp {^(Path Group|Path Type|Corner|Scene): } $line]
              || [regexp {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} $line]} {
      continue
    } elseif {[regexp $pin_with_load $line -> fanout cap slew delay time edge pin cell]} {
      dict lappend path $section [dict create pin $pin edge $edge kind out fanout $fanout cap $cap \
        slew $slew delay $delay time $time cell $cell]
    } elseif {[regexp $pin_without_load $line -> slew delay time edge pin cell]} {
      dict lappend path $section [dict create pin $pin edge $edge kind in fanout "" cap "" \
        slew $slew delay $delay time $time cell $cell]
      # a register start leaves the launch clock at its own clock pin
      if {$section eq "launch" && ![dict get $path port] && [string first "[dict get $path start]/" $pin] == 0} {
        dict set path section data
      }
    } elseif {[regexp $pin_time_only $line -> time edge pin cell]} {
      dict set path required_pin $pin
    } elseif {[regexp $total_line $line -> time kind]} {
      if {$kind eq "data arrival time" && $section eq "data"} {
        dict set path arrival $time
        dict set path section capture
      } elseif {$kind eq "data required time" && $section eq "capture"} {
        dict set path required $time
        dict set path section summary
      } elseif {$section ne "summary"} {
        fail "'$kind' out of order, $where"
      }
    } elseif {[regexp $slack_line $line -> slack]} {
      dict set path slack $slack
    } elseif {[regexp $value_line $line -> delay time edge text]} {
      if {[regexp {^clock \S+ \((rise|fall) edge\)$} $text]} {
        set text "clock edge"
      } elseif {$text ni $known_values} {
        fail "unparsed line, $where: $line"
      }
      if {$text eq "input external delay"} {
        dict set path section data
        set section data
      }
      dict lappend path values [list $section $text $delay]
    } else {
      fail "unparsed line, $where: $line"
    }
  }
  if {$path ne ""} {
    lappend paths [finish_path $path "end of $file"]
  }
  if {[llength $paths] == 0} {
    fail "$file holds no path"
  }
  return $paths
}

# the pins and edges that pin a path down in another view
proc path_spec {path} {
  set data [dict get $path data]
  if {[dict get $path port]} {
    set from [lindex $data 0]
    set through [lrange $data 1 end-1]
  } else {
    set from [lindex [dict get $path launch] end]
    set through [lrange $data 0 end-1]
  }
  set spec [list [list [dict get $from pin] [dict get $from edge]]]
  foreach row $through {
    lappend spec [list [dict get $row pin] [dict get $row edge]]
  }
  lappend spec [list [dict get [lindex $data end] pin] [dict get [lindex $data end] edge]]
  return $spec
}

proc pin_object {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    fail "no pin $name in the design"
  }
  return $pin
}

proc spec_arguments {spec} {
  set edge_word {^ rise v fall}
  set arguments {}
  set last [expr {[llength $spec] - 1}]
  set index 0
  foreach item $spec {
    lassign $item pin edge
    set option [expr {$index == 0 ? "from" : ($index == $last ? "to" : "through")}]
    lappend arguments -[dict get $edge_word $edge]_$option [pin_object $pin]
    incr index
  }
  return $arguments
}

proc worst_path {paths} {
  return [lindex [lsort -real -index 1 [lmap path $paths {list $path [dict get $path slack]}]] 0 0]
}

proc report_path {arguments file} {
  report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 2 {*}$arguments >> $file
}

# session set-up as in the stage scripts, func figure as in grt_report.tcl
proc open_session {odb} {
  set ::kit_corners ss
  source build/kit/setup.tcl
  set_thread_count 4
  read_db [need $odb]
  source flow/scripts/names.tcl
  source $::kit(rc)
  set ::clock_tree_built 1
  read_sdc constraints/bac_flow.sdc
  set_case_analysis 0 [get_ports {scan_en test_mode}]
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

proc worst_slack_ps {} {
  return [format %.2f [sta::worst_slack -max]]
}

# per-net route graphs
# Nodes are "x y layer" in database units, so wires that the router wrote as separate
# paths join where their ends meet, and a branch that lands inside a segment splits it.
proc split_edges {edges} {
  set by_row [dict create]
  set by_column [dict create]
  foreach edge $edges {
    foreach node [lrange $edge 0 1] {
      lassign $node x y layer
      dict set by_row "$layer $y" $x 1
      dict set by_column "$layer $x" $y 1
    }
  }
  set result {}
  foreach edge $edges {
    lassign $edge from to layer length
    lassign $from x0 y0
    lassign $to x1 y1
    if {![string match M* $layer] || ($x0 != $x1 && $y0 != $y1)} {
      lappend result $edge
      continue
    }
    if {$y0 == $y1} {
      set stops [lsort -integer [dict keys [dict get $by_row "$layer $y0"]]]
      set low [expr {min($x0, $x1)}]
      set high [expr {max($x0, $x1)}]
      set inner [lmap x $stops {expr {$x > $low && $x < $high ? $x : [continue]}}]
      set points [concat $low $inner $high]
      set previous ""
      foreach x $points {
        if {$previous ne ""} {
          lappend result [list [list $previous $y0 $layer] [list $x $y0 $layer] $layer [expr {$x - $previous}]]
        }
        set previous $x
      }
    } else {
      set stops [lsort -integer [dict keys [dict get $by_column "$layer $x0"]]]
      set low [expr {min($y0, $y1)}]
      set high [expr {max($y0, $y1)}]
      set inner [lmap y $stops {expr {$y > $low && $y < $high ? $y : [continue]}}]
      set points [concat $low $inner $high]
      set previous ""
      foreach y $points {
        if {$previous ne ""} {
          lappend result [list [list $x0 $previous $layer] [list $x0 $y $layer] $layer [expr {$y - $previous}]]
        }
        set previous $y
      }
    }
  }
  return $result
}

proc routed_edges {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set edges {}
  set layer ""
  set last ""
  set points [dict create]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set junction [$decoder getJunctionValue]
      set last [expr {[dict exists $points $junction] ? [concat [dict get $points $junction] $layer] : ""}]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set node [list $x $y $layer]
      if {$last ne "" && $last ne $node} {
        lassign $last x0 y0
        lappend edges [list $last $node $layer [expr {abs($x - $x0) + abs($y - $y0)}]]
      }
      set last $node
      dict set points [$decoder getJunctionId] [list $x $y]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      set layer [[$decoder getLayer] getName]
      if {$last ne ""} {
        lassign $last x y
        lappend edges [list [list $x $y [$bottom getName]] [list $x $y [$top getName]] V[$bottom getRoutingLevel] 0]
        set last [list $x $y $layer]
        dict set points [$decoder getJunctionId] [list $x $y]
      }
    }
  }
  return [split_edges $edges]
}

# global-route segments: "x0 y0 layer0 x1 y1 layer1", a layer change being a via
proc global_edges {segments} {
  global level_of
  set edges {}
  foreach segment $segments {
    lassign $segment x0 y0 layer0 x1 y1 layer1
    if {$layer0 eq $layer1} {
      lappend edges [list [list $x0 $y0 $layer0] [list $x1 $y1 $layer1] $layer0 [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    } else {
      set low [expr {min($level_of($layer0), $level_of($layer1))}]
      set high [expr {max($level_of($layer0), $level_of($layer1))}]
      for {set level $low} {$level < $high} {incr level} {
        lappend edges [list [list $x0 $y0 M$level] [list $x0 $y0 M[expr {$level + 1}]] V$level 0]
      }
    }
  }
  return [split_edges $edges]
}

proc distance_to_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

# nodes of a pin: those on its layer within reach of its shapes, else the nearest on any layer
proc pin_nodes {nodes pin reach} {
  set best {}
  set best_distance ""
  foreach node $nodes {
    lassign $node x y layer
    set distance ""
    foreach shape [dict get $pin shapes] {
      lassign $shape shape_layer box
      set penalty [expr {$shape_layer eq $layer ? 0 : 1000000}]
      set value [expr {[distance_to_box $x $y $box] + $penalty}]
      if {$distance eq "" || $value < $distance} {
        set distance $value
      }
    }
    if {$distance eq ""} {
      continue
    }
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $node]
      set best_distance $distance
    } elseif {$distance == $best_distance} {
      lappend best $node
    }
  }
  if {$best_distance eq "" || $best_distance % 1000000 > $reach} {
    return {}
  }
  return $best
}

# length per layer and cuts per via layer from the driver to each load, and for the whole net
proc trace_net {edges pins driver loads reach} {
  global micron
  set neighbours [dict create]
  set nodes [dict create]
  set whole [dict create]
  foreach edge $edges {
    lassign $edge from to layer length
    dict lappend neighbours $from [list $to $layer $length]
    dict lappend neighbours $to [list $from $layer $length]
    dict set nodes $from 1
    dict set nodes $to 1
    add whole $layer [expr {[string match V* $layer] ? 1 : $length / $micron}]
  }
  set result [dict create whole $whole]
  # a net inside one global-route cell has no segments
  if {[dict size $nodes] == 0} {
    foreach load $loads {
      lassign [dict get $pins $driver center] dx dy
      lassign [dict get $pins $load center] lx ly
      dict set result $load [dict create length 0.0 layers {} steps {} manhattan [expr {(abs($lx - $dx) + abs($ly - $dy)) / $micron}]]
    }
    return $result
  }
  set starts [pin_nodes [dict keys $nodes] [dict get $pins $driver] $reach]
  if {[llength $starts] == 0} {
    return [dict set result error "driver $driver reaches no wire"]
  }
  set parent [dict create]
  foreach start $starts {
    dict set parent $start ""
  }
  set queue $starts
  while {[llength $queue] > 0} {
    set queue [lassign $queue node]
    if {![dict exists $neighbours $node]} {
      continue
    }
    foreach next [dict get $neighbours $node] {
      lassign $next other layer length
      if {![dict exists $parent $other]} {
        dict set parent $other [list $node $layer $length]
        lappend queue $other
      }
    }
  }
  foreach load $loads {
    set ends [pin_nodes [dict keys $nodes] [dict get $pins $load] $reach]
    set best ""
    foreach end $ends {
      if {![dict exists $parent $end]} {
        continue
      }
      set layers [dict create]
      set steps {}
      set total 0.0
      set node $end
      while {[dict get $parent $node] ne ""} {
        lassign [dict get $parent $node] previous layer length
        add layers $layer [expr {[string match V* $layer] ? 1 : $length / $micron}]
        set total [expr {$total + $length / $micron}]
        set steps [linsert $steps 0 [list $layer [expr {$length / $micron}]]]
        set node $previous
      }
      if {$best eq "" || $total < [dict get $best length]} {
        set best [dict create length $total layers $layers steps $steps]
      }
    }
    if {$best eq ""} {
      return [dict set result error "load $load is not reached from $driver"]
    }
    lassign [dict get $pins $driver center] dx dy
    lassign [dict get $pins $load center] lx ly
    dict set best manhattan [expr {(abs($lx - $dx) + abs($ly - $dy)) / $micron}]
    dict set result $load $best
  }
  return $result
}

# route as a string of layers, with consecutive pieces on one layer joined
proc route_text {steps} {
  set words {}
  set layer ""
  set length 0.0
  foreach step [concat $steps {{end 0}}] {
    lassign $step next amount
    if {$next ne $layer && $layer ne ""} {
      lappend words [expr {[string match V* $layer] ? $layer : [format "%s:%.1f" $layer $length]}]
      set length 0.0
    }
    set layer $next
    set length [expr {$length + $amount}]
  }
  return [join $words " "]
}

# spef sections of the named nets, resistance in ohm and capacitance in fF
proc spef_nets {file wanted} {
  array set scale {PF 1000.0 FF 1.0 OHM 1.0 KOHM 1000.0}
  set handle [open [need $file]]
  set names [dict create]
  set nets [dict create]
  set c_scale ""
  set r_scale ""
  set section ""
  set current ""
  while {[gets $handle line] >= 0} {
    if {$current eq ""} {
      if {[regexp {^\*C_UNIT 1 (\S+)} $line -> unit]} {
        set c_scale $scale($unit)
      } elseif {[regexp {^\*R_UNIT 1 (\S+)} $line -> unit]} {
        set r_scale $scale($unit)
      } elseif {[string match {\*NAME_MAP*} $line]} {
        set section names
      } elseif {$section eq "names" && [regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
        dict set names $key [plain $name]
      } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> key total]} {
        set section ""
        set name [expr {[dict exists $names $key] ? [dict get $names $key] : [plain $key]}]
        if {[dict exists $wanted $name]} {
          if {$c_scale eq "" || $r_scale eq ""} {
            fail "$file gives no unit of capacitance or resistance"
          }
          set current $name
          set section conn
          set net_total [expr {$total * $c_scale}]
          set caps {}
          set resistors {}
        }
      }
      continue
    }
    if {[string match {\*END*} $line]} {
      dict set nets $current [dict create total $net_total caps $caps resistors $resistors]
      set current ""
      set section ""
      continue
    } elseif {[string match {\*CAP*} $line]} {
      set section caps
      continue
    } elseif {[string match {\*RES*} $line]} {
      set section resistors
      continue
    } elseif {[string match {\*CONN*} $line] || $section eq "conn"} {
      continue
    }
    set words {}
    foreach word [split [string trim $line]] {
      if {[regexp {^(\*[0-9]+)(:.*)?$} $word -> key rest] && [dict exists $names $key]} {
        set word [dict get $names $key]$rest
      }
      lappend words [plain $word]
    }
    # ground capacitors name one node, coupling capacitors two
    if {$section eq "caps" && [llength $words] == 3} {
      lappend caps [list [lindex $words 1] "" [expr {[lindex $words 2] * $c_scale}]]
    } elseif {$section eq "caps" && [llength $words] == 4} {
      lappend caps [list [lindex $words 1] [lindex $words 2] [expr {[lindex $words 3] * $c_scale}]]
    } elseif {$section eq "resistors" && [llength $words] == 4} {
      lappend resistors [list [lindex $words 1] [lindex $words 2] [expr {[lindex $words 3] * $r_scale}]]
    } else {
      fail "unparsed line of $current in $file: $line"
    }
  }
  close $handle
  dict for {name value} $wanted {
    if {![dict exists $nets $name]} {
      fail "$file has no parasitics for net $name"
    }
  }
  return $nets
}

# resistance and Elmore delay from the driver to a load, the delay split into the
# part charged by wire capacitance and the part charged by pin capacitance
proc spef_path {network driver load pin_caps} {
  set neighbours [dict create]
  foreach resistor [dict get $network resistors] {
    lassign $resistor from to ohm
    dict lappend neighbours $from [list $to $ohm]
    dict lappend neighbours $to [list $from $ohm]
  }
  set wire_cap [dict create]
  set listed 0.0
  foreach cap [dict get $network caps] {
    lassign $cap first second value
    set node [expr {[dict exists $neighbours $first] || $second eq "" ? $first : $second}]
    add wire_cap $node $value
    set listed [expr {$listed + $value}]
  }
  # The estimate's spef leaves out the capacitance of pin nodes, so the part of the
  # net total that its nodes lack goes to the pins in proportion to their stubs.
  set missing [expr {[dict get $network total] - $listed}]
  if {$missing > 1e-3 * [dict get $network total]} {
    set stubs [dict create]
    set stub_total 0.0
    dict for {node links} $neighbours {
      if {[dict exists $pin_caps $node] || $node eq $driver} {
        set ohm [tcl::mathop::+ {*}[lmap link $links {lindex $link 1}]]
        dict set stubs $node $ohm
        set stub_total [expr {$stub_total + $ohm}]
      }
    }
    dict for {node ohm} $stubs {
      add wire_cap $node [expr {$missing * $ohm / $stub_total}]
    }
  }
  if {[dict size $neighbours] == 0} {
    return [dict create ohm 0.0 elmore_wire 0.0 elmore_pin 0.0 missing $missing]
  }
  if {![dict exists $neighbours $driver] || ![dict exists $neighbours $load]} {
    fail "spef network lacks the node $driver or $load"
  }
  set parent [dict create $driver ""]
  set order [list $driver]
  set queue [list $driver]
  while {[llength $queue] > 0} {
    set queue [lassign $queue node]
    foreach link [dict get $neighbours $node] {
      lassign $link other ohm
      if {![dict exists $parent $other]} {
        dict set parent $other [list $node $ohm]
        lappend order $other
        lappend queue $other
      }
    }
  }
  set below_wire [dict create]
  set below_pin [dict create]
  foreach node [lreverse $order] {
    add below_wire $node [expr {[dict exists $wire_cap $node] ? [dict get $wire_cap $node] : 0.0}]
    add below_pin $node [expr {[dict exists $pin_caps $node] ? [dict get $pin_caps $node] : 0.0}]
    if {[dict get $parent $node] ne ""} {
      set up [lindex [dict get $parent $node] 0]
      add below_wire $up [dict get $below_wire $node]
      add below_pin $up [dict get $below_pin $node]
    }
  }
  if {![dict exists $parent $load]} {
    fail "spef network does not join $driver to $load"
  }
  set ohms 0.0
  set elmore_wire 0.0
  set elmore_pin 0.0
  set node $load
  while {[dict get $parent $node] ne ""} {
    lassign [dict get $parent $node] up ohm
    set ohms [expr {$ohms + $ohm}]
    set elmore_wire [expr {$elmore_wire + $ohm * [dict get $below_wire $node] * 1e-3}]
    set elmore_pin [expr {$elmore_pin + $ohm * [dict get $below_pin $node] * 1e-3}]
    set node $up
  }
  return [dict create ohm $ohms elmore_wire $elmore_wire elmore_pin $elmore_pin missing $missing]
}

# layer values of the generated kit, in ohm per um and ohm per cut
proc layer_resistance {} {
  set values [dict create]
  foreach line [split [read_file build/kit/rc.tcl] \n] {
    if {[regexp {^set_layer_rc -layer (M[0-9]) -resistance (\S+)} $line -> layer value]} {
      dict set values $layer [expr {$value * 1000.0}]
    } elseif {[regexp {^set_layer_rc -via (V[0-9]) -resistance (\S+)} $line -> via value]} {
      dict set values $via [expr {$value * 1000.0}]
    }
  }
  foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    if {![dict exists $values $name]} {
      fail "build/kit/rc.tcl gives no resistance for $name"
    }
  }
  return $values
}

proc geometric_ohm {layers resistance} {
  set wire 0.0
  set via 0.0
  dict for {layer amount} $layers {
    if {[string match V* $layer]} {
      set via [expr {$via + $amount * [dict get $resistance $layer]}]
    } else {
      set wire [expr {$wire + $amount * [dict get $resistance $layer]}]
    }
  }
  return [list $wire $via]
}

proc layer_text {layers} {
  set words {}
  foreach layer [lsort [dict keys $layers]] {
    set amount [dict get $layers $layer]
    lappend words [expr {[string match V* $layer] ? "$layer $amount" : [format "%s %.1f" $layer $amount]}]
  }
  return [join $words ", "]
}

proc run_step {name} {
  global script
  puts "path correlation: step $name"
  set ::env(PATH_CORRELATION_STEP) $name
  if {[catch {exec openroad -no_init -no_splash -threads 4 -exit $script >@ stdout 2>@ stderr} message]} {
    fail "step $name stopped: $message"
  }
}

if {$step eq "all"} {
  foreach path [list build/kit/setup.tcl build/kit/rc.tcl flow/scripts/names.tcl constraints/bac_flow.sdc \
                  $::env(GRT_ODB) $::env(ROUTE_ODB) $::env(ROUTE_SPEF)] {
    need $path
  }
  file mkdir $output_dir
  foreach file {global.spef global_slack.txt global_worst.rpt global_segments.txt global_netlist.txt routed_slack.txt
                routed_paths.rpt paths.txt stages.txt routed_nets.txt global_paths.rpt global_nets.txt path_correlation.rpt} {
    file delete $output_dir/$file
  }
  run_step global
  run_step routed
  run_step estimate
  set step compare
}

# global route, as the stage timed it
# The estimate is made on the global-route database, whose guides reach every pin. On
# the routed database it misses the route to many pins (EST-0026, past its 1,000 messages).
if {$step eq "global"} {
  open_session $::env(GRT_ODB)
  # The spef serves only for path resistance. It leaves out the capacitance of pin
  # nodes, and timing read back from it is about 7 ps optimistic on the worst path.
  estimate_parasitics -global_routing -spef_file $output_dir/global.spef
  write_file $output_dir/global_slack.txt "worst slack max [worst_slack_ps]\n"
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    fail "the global-route estimate gives no path"
  }
  report_path [list -to [[$worst path] pin]] $output_dir/global_worst.rpt
  grt::write_segments $output_dir/global_segments.txt
  write_file $output_dir/global_netlist.txt [netlist_signature]
  exit 0
}

# routed block on its extraction
if {$step eq "routed"} {
  open_session $::env(ROUTE_ODB)
  if {[netlist_signature] ne [read_file $output_dir/global_netlist.txt]} {
    fail "$::env(ROUTE_ODB) and $::env(GRT_ODB) differ in their netlists"
  }
  read_spef [need $::env(ROUTE_SPEF)]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  write_file $output_dir/routed_slack.txt "worst slack max [worst_slack_ps]\ndatabase units $units\n"

  # worst endpoints
  # A report to one endpoint shows the worst path of every group that reaches it, so
  # the worst of those is kept and reported again by its own pins.
  # Path ends die with the next report, so pins and slacks are taken first.
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack] {
    set pin [[$end path] pin]
    if {[get_full_name $pin] ni [lmap known $ends {get_full_name [lindex $known 0]}]} {
      lappend ends [list $pin [expr {[$end slack] * 1e12}]]
    }
  }
  set specs {}
  set scratch $output_dir/endpoint.rpt
  foreach end [lrange $ends 0 [expr {$endpoint_count - 1}]] {
    lassign $end pin slack
    file delete $scratch
    report_path [list -to $pin] $scratch
    set worst [worst_path [parse_paths $scratch]]
    if {abs([dict get $worst slack] - $slack) > 0.01} {
      fail "the report to [get_full_name $pin] shows [dict get $worst slack] ps, unlike its path end ($slack)"
    }
    lappend specs [path_spec $worst]
  }
  file delete $scratch
  if {[llength $specs] < $endpoint_count} {
    fail "the extracted block has [llength $specs] endpoints with paths, fewer than $endpoint_count"
  }
  set reports $output_dir/routed_paths.rpt
  foreach spec $specs {
    report_path [spec_arguments $spec] $reports
  }
  set routed [parse_paths $reports]
  if {[llength $routed] != $endpoint_count} {
    fail "$reports holds [llength $routed] paths, expected $endpoint_count"
  }
  set labels {}
  for {set i 1} {$i <= $endpoint_count} {incr i} {
    lappend labels "extracted $i"
  }

  # the global-route worst path, timed on the extraction
  set global_spec [path_spec [worst_path [parse_paths $output_dir/global_worst.rpt]]]
  set same [lsearch -exact $specs $global_spec]
  if {$same >= 0} {
    lset labels $same "[lindex $labels $same], global-route worst"
  } else {
    report_path [spec_arguments $global_spec] $reports
    lappend specs $global_spec
    lappend labels "global-route worst"
    set routed [parse_paths $reports]
    if {[llength $routed] != [llength $specs]} {
      fail "the global-route worst path was not found on the extraction"
    }
  }
  set handle [open $output_dir/paths.txt w]
  foreach label $labels spec $specs {
    puts $handle [list $label $spec]
  }
  close $handle

  # nets of every stage
  set block [ord::get_db_block]
  set stages [dict create]
  foreach path $routed {
    foreach section {launch data capture} {
      set driver ""
      foreach row [dict get $path $section] {
        if {[dict get $row kind] eq "out"} {
          set driver [dict get $row pin]
          continue
        }
        if {$driver eq ""} {
          continue
        }
        set load [dict get $row pin]
        set pin [pin_object $load]
        set db_pin [sta::sta_to_db_pin $pin]
        set db_net [expr {$db_pin eq "NULL" ? [[$block findBTerm $load] getNet] : [$db_pin getNet]}]
        set net [plain [$db_net getName]]
        dict set stages $load [list $net $driver]
        dict set nets $net driver [spef_pin $driver]
        dict set nets $net loads [spef_pin $load] 1
        set sta_net [sta::find_net $net]
        if {$sta_net eq "" || $sta_net eq "NULL"} {
          fail "no net $net in timing"
        }
        dict set nets $net sta $sta_net
        dict set nets $net db $db_net
        set driver ""
      }
    }
  }
  set handle [open $output_dir/stages.txt w]
  dict for {load value} $stages {
    puts $handle [list $load {*}$value]
  }
  close $handle

  # pins, wire capacitance and routed geometry of those nets
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set handle [open $output_dir/routed_nets.txt w]
  dict for {net value} $nets {
    set db_net [dict get $value db]
    set pins [dict create]
    set pin_caps [dict create]
    foreach iterm [$db_net getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set name [plain "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"]
      set shapes [lmap geometry [$iterm getGeometries] {
        lassign $geometry layer box
        list [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }]
      lassign [$iterm getAvgXY] found x y
      dict set pins $name [dict create shapes $shapes center [list $x $y]]
    }
    foreach bterm [$db_net getBTerms] {
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
      set box [$bterm getBBox]
      dict set pins [plain [$bterm getName]] [dict create shapes $shapes \
        center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    foreach pin [get_pins -of_objects [dict get $value sta]] {
      set port [$pin liberty_port]
      if {$port ne "" && $port ne "NULL" && [get_property $pin direction] eq "input"} {
        dict set pin_caps [spef_pin [get_full_name $pin]] [expr {[$port capacitance ss max] * 1e15}]
      }
    }
    if {[$db_net getWire] eq "NULL"} {
      fail "net $net has no routed wire"
    }
    set route [trace_net [routed_edges [$db_net getWire]] $pins [dict get $value driver] [dict keys [dict get $value loads]] 200]
    if {[dict exists $route error]} {
      fail "routed net $net: [dict get $route error]"
    }
    set wire_cap [expr {[[dict get $value sta] wire_capacitance ss max] * 1e15}]
    puts $handle [list $net [dict create driver [dict get $value driver] wire_cap $wire_cap pins $pins \
      pin_caps $pin_caps route $route]]
  }
  close $handle
  exit 0
}

# the same paths on the global-route estimate
if {$step eq "estimate"} {
  open_session $::env(GRT_ODB)
  estimate_parasitics -global_routing
  set slack [worst_slack_ps]
  if {"worst slack max $slack" ne [string trim [read_file $output_dir/global_slack.txt]]} {
    fail "the estimate gave $slack ps, unlike its first session"
  }
  set reports $output_dir/global_paths.rpt
  set count 0
  foreach line [split [string trim [read_file $output_dir/paths.txt]] \n] {
    report_path [spec_arguments [lindex $line 1]] $reports
    incr count
  }
  if {[llength [parse_paths $reports]] != $count} {
    fail "$reports holds fewer paths than $output_dir/paths.txt"
  }
  set handle [open $output_dir/global_nets.txt w]
  foreach line [split [string trim [read_file $output_dir/stages.txt]] \n] {
    lassign $line load net
    set sta_net [sta::find_net $net]
    if {$sta_net eq "" || $sta_net eq "NULL"} {
      fail "no net $net in timing"
    }
    set wire_cap [expr {[$sta_net wire_capacitance ss max] * 1e15}]
    puts $handle [list $net $wire_cap]
  }
  close $handle
  exit 0
}

if {$step ne "compare"} {
  fail "unknown step $step"
}

# comparison
if {![regexp {database units ([0-9]+)} [read_file $output_dir/routed_slack.txt] -> micron]} {
  fail "$output_dir/routed_slack.txt gives no database units"
}
set micron [expr {double($micron)}]
array set level_of {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
set resistance [layer_resistance]
regexp {worst slack max (\S+)} [read_file $output_dir/global_slack.txt] -> global_wns
regexp {worst slack max (\S+)} [read_file $output_dir/routed_slack.txt] -> routed_wns
if {![info exists global_wns] || ![info exists routed_wns]} {
  fail "no worst slack in $output_dir"
}
set labels {}
foreach line [split [string trim [read_file $output_dir/paths.txt]] \n] {
  lappend labels [lindex $line 0]
}
set global_paths [parse_paths $output_dir/global_paths.rpt]
set routed_paths [parse_paths $output_dir/routed_paths.rpt]
if {[llength $global_paths] != [llength $labels] || [llength $routed_paths] != [llength $labels]} {
  fail "the two views hold [llength $global_paths] and [llength $routed_paths] paths for [llength $labels] labels"
}
set stages [dict create]
foreach line [split [string trim [read_file $output_dir/stages.txt]] \n] {
  lassign $line load net driver
  dict set stages $load [list $net $driver]
}
set routed_nets [dict create]
foreach line [split [string trim [read_file $output_dir/routed_nets.txt]] \n] {
  dict set routed_nets [lindex $line 0] [lindex $line 1]
}
set global_caps [dict create]
foreach line [split [string trim [read_file $output_dir/global_nets.txt]] \n] {
  dict set global_caps [lindex $line 0] [lindex $line 1]
}

# global-route segments of the nets in the paths
set segments [dict create]
set handle [open [need $output_dir/global_segments.txt]]
set current ""
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "(" || $line eq ""} {
    continue
  } elseif {$line eq ")"} {
    set current ""
  } elseif {$current eq "" && [llength $line] == 1} {
    set name [plain $line]
    set current [expr {[dict exists $routed_nets $name] ? $name : "-"}]
    if {$current ne "-"} {
      dict set segments $current {}
    }
  } elseif {[regexp {^-?[0-9]+ -?[0-9]+ M[0-9] -?[0-9]+ -?[0-9]+ M[0-9]$} $line]} {
    if {$current ne "-"} {
      dict lappend segments $current $line
    }
  } else {
    fail "unparsed line in global_segments.txt: $line"
  }
}
close $handle

set global_spef [spef_nets $output_dir/global.spef $routed_nets]
set routed_spef [spef_nets $::env(ROUTE_SPEF) $routed_nets]

# per net: estimate against extraction, global route against detailed route
set net_rows [dict create]
dict for {net value} $routed_nets {
  if {![dict exists $segments $net]} {
    fail "global route has no segments for net $net"
  }
  set driver [dict get $value driver]
  set pins [dict get $value pins]
  set loads [lmap load [dict keys [dict get $value route]] {expr {$load eq "whole" ? [continue] : $load}}]
  # a global-route pin sits at the centre of its cell, up to half a cell from the pin
  set global_route [trace_net [global_edges [dict get $segments $net]] $pins $driver $loads 600]
  if {[dict exists $global_route error]} {
    fail "global route of $net: [dict get $global_route error]"
  }
  foreach load $loads {
    set estimate [spef_path [dict get $global_spef $net] $driver $load [dict get $value pin_caps]]
    set extracted [spef_path [dict get $routed_spef $net] $driver $load [dict get $value pin_caps]]
    set global_path [dict get $global_route $load]
    set routed_path [dict get $value route $load]
    set elmore_global [expr {[dict get $estimate elmore_wire] + [dict get $estimate elmore_pin]}]
    set elmore_routed [expr {[dict get $extracted elmore_wire] + [dict get $extracted elmore_pin]}]
    set global_cap [dict get $global_caps $net]
    set routed_cap [dict get $value wire_cap]
    # extracted resistance and tree at the estimate's wire capacitance
    set scale [expr {$routed_cap > 0 ? $global_cap / $routed_cap : 1.0}]
    set r_part [expr {[dict get $extracted elmore_wire] * $scale + [dict get $extracted elmore_pin] - $elmore_global}]
    lassign [geometric_ohm [dict get $global_path layers] $resistance] global_wire_ohm global_via_ohm
    lassign [geometric_ohm [dict get $routed_path layers] $resistance] routed_wire_ohm routed_via_ohm
    dict set net_rows $load [dict create net $net driver $driver global_cap $global_cap routed_cap $routed_cap \
      global_whole [dict get $global_route whole] routed_whole [dict get $value route whole] \
      global_path $global_path routed_path $routed_path global_ohm [dict get $estimate ohm] routed_ohm [dict get $extracted ohm] \
      elmore_global $elmore_global elmore_routed $elmore_routed r_part $r_part c_part [expr {$elmore_routed - $elmore_global - $r_part}] \
      global_wire_ohm $global_wire_ohm global_via_ohm $global_via_ohm routed_wire_ohm $routed_wire_ohm routed_via_ohm $routed_via_ohm \
      global_vias [tcl::mathop::+ 0 {*}[dict values [dict filter [dict get $global_path layers] key V*]]] \
      routed_vias [tcl::mathop::+ 0 {*}[dict values [dict filter [dict get $routed_path layers] key V*]]]]
  }
}

# stage by stage
set out [open $output_dir/path_correlation.rpt w]
proc say {text} {
  global out
  puts $out $text
}
say "Global-route estimate of $::env(GRT_ODB) against extraction $::env(ROUTE_SPEF) of $::env(ROUTE_ODB)"
say "func (scan_en and test_mode at 0), ss corner, flow SDC; times in ps, capacitance in fF, resistance in ohm, length in um"
say [format "worst setup slack: global route %.2f, extracted %.2f, difference %.2f" $global_wns $routed_wns [expr {$global_wns - $routed_wns}]]
say ""
say "loss is global-route slack minus extracted slack; each part is what that section adds to it"
say [format "%-36s %-44s %8s %8s %7s  %7s %7s %7s %7s %7s %7s %7s %7s" label endpoint grt spef loss \
  launch data_wire data_cell capture crpr setup gain_wire macro_pin]

set totals [dict create]
set details {}
foreach label $labels global $global_paths routed $routed_paths {
  set parts [dict create launch 0.0 data_wire 0.0 data_cell 0.0 data_other 0.0 capture 0.0 crpr 0.0 setup 0.0 \
    uncertainty 0.0 gain_wire 0.0 gain_cell 0.0 macro_pin 0.0]
  set rows {}
  set row_count 0
  foreach section {launch data capture} {
    set global_rows [dict get $global $section]
    set routed_rows [dict get $routed $section]
    set global_pins [lmap row $global_rows {list [dict get $row pin] [dict get $row edge]}]
    set routed_pins [lmap row $routed_rows {list [dict get $row pin] [dict get $row edge]}]
    if {$global_pins ne $routed_pins} {
      fail "$label: the $section pins differ between the views"
    }
    foreach a $global_rows b $routed_rows {
      set change [expr {[dict get $b delay] - [dict get $a delay]}]
      incr row_count
      set kind [dict get $a kind]
      if {$section eq "launch"} {
        dict set parts launch [expr {[dict get $parts launch] + $change}]
      } elseif {$section eq "capture"} {
        dict set parts capture [expr {[dict get $parts capture] - $change}]
      } elseif {$kind eq "in"} {
        dict set parts data_wire [expr {[dict get $parts data_wire] + $change}]
      } else {
        dict set parts data_cell [expr {[dict get $parts data_cell] + $change}]
      }
      if {$section eq "data" && $kind eq "in"} {
        set driver [lindex [dict get $stages [dict get $a pin]] 1]
        if {[string match gain* $driver]} {
          dict set parts gain_wire [expr {[dict get $parts gain_wire] + $change}]
        }
        if {[regexp {^(fakeregfile|fakeram)} [dict get $a cell]]} {
          dict set parts macro_pin [expr {[dict get $parts macro_pin] + $change}]
        }
      }
      if {$section eq "data" && $kind eq "out" && [string match gain* [dict get $a pin]]} {
        dict set parts gain_cell [expr {[dict get $parts gain_cell] + $change}]
      }
      lappend rows [list $section $a $b $change]
    }
  }
  set buckets {{input external delay} data_other {output external delay} setup {clock uncertainty} uncertainty
    {clock reconvergence pessimism} crpr {library setup time} setup max_delay setup {time borrowed from endpoint} setup}
  foreach view {global routed} direction {-1 1} {
    foreach value [dict get [set $view] values] {
      lassign $value section text delay
      if {[dict exists $buckets $text]} {
        set name [dict get $buckets $text]
      } else {
        set name [expr {$section eq "capture" ? "capture" : "launch"}]
      }
      set sign [expr {$section eq "capture" ? -1 : 1}]
      dict set parts $name [expr {[dict get $parts $name] + $sign * $direction * $delay}]
    }
  }
  set loss [expr {[dict get $global slack] - [dict get $routed slack]}]
  set sum [expr {[dict get $parts launch] + [dict get $parts data_wire] + [dict get $parts data_cell] \
    + [dict get $parts data_other] + [dict get $parts capture] + [dict get $parts crpr] + [dict get $parts setup] \
    + [dict get $parts uncertainty]}]
  if {abs($sum - $loss) > $slack_tolerance_ps + 0.005 * $row_count} {
    fail [format "%s: the stages add to %.2f ps but the slack moved %.2f ps" $label $sum $loss]
  }
  say [format "%-36s %-44s %8.2f %8.2f %7.2f  %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f" $label [dict get $routed end] \
    [dict get $global slack] [dict get $routed slack] $loss [dict get $parts launch] [dict get $parts data_wire] \
    [dict get $parts data_cell] [dict get $parts capture] [dict get $parts crpr] [dict get $parts setup] \
    [dict get $parts gain_wire] [dict get $parts macro_pin]]
  lappend details [list $label $global $routed $rows $parts]
}

# data wires of each path
say ""
say "data wires of each path: change of wire delay, of Elmore delay split into resistance and tree (r_part) and"
say "wire capacitance (c_part), and of the driver-to-load geometry's wire and via resistance"
say [format "%-36s %9s %8s %8s %8s %10s %10s %12s" label wire_delay r_part c_part vias_grt vias_routed wire_ohm via_ohm]
foreach detail $details {
  lassign $detail label global routed rows parts
  set sums [dict create wire 0.0 r_part 0.0 c_part 0.0 global_vias 0 routed_vias 0 wire_ohm 0.0 via_ohm 0.0]
  foreach row $rows {
    lassign $row section a b change
    if {$section ne "data" || [dict get $a kind] ne "in"} {
      continue
    }
    set item [dict get $net_rows [spef_pin [dict get $a pin]]]
    add sums wire $change
    add sums r_part [dict get $item r_part]
    add sums c_part [dict get $item c_part]
    add sums global_vias [dict get $item global_vias]
    add sums routed_vias [dict get $item routed_vias]
    add sums wire_ohm [expr {[dict get $item routed_wire_ohm] - [dict get $item global_wire_ohm]}]
    add sums via_ohm [expr {[dict get $item routed_via_ohm] - [dict get $item global_via_ohm]}]
  }
  say [format "%-36s %+9.2f %+8.2f %+8.2f %8d %10d %+10.0f %+12.0f" $label [dict get $sums wire] [dict get $sums r_part] \
    [dict get $sums c_part] [dict get $sums global_vias] [dict get $sums routed_vias] [dict get $sums wire_ohm] [dict get $sums via_ohm]]
}

# stage tables
foreach detail $details {
  lassign $detail label global routed rows parts
  say ""
  say "$label: [dict get $global start] to [dict get $global end]"
  say [format "  %-7s %-52s %-4s %8s %8s %7s  %7s %7s  %7s %7s" section pin kind delay_grt delay_spef change cap_grt cap_spef slew_grt slew_spef]
  foreach row $rows {
    lassign $row section a b change
    say [format "  %-7s %-52s %-4s %8.2f %8.2f %+7.2f  %7s %7s  %7.2f %7.2f" $section \
      "[dict get $a pin] ([dict get $a cell])" [expr {[dict get $a kind] eq "in" ? "wire" : "cell"}] \
      [dict get $a delay] [dict get $b delay] $change [dict get $a cap] [dict get $b cap] [dict get $a slew] [dict get $b slew]]
  }
}

# wires of the data stages, estimate against extraction
say ""
say "data-path wires: wire delay from the reports, wire capacitance from timing, path R and Elmore delay from"
say "the two spef networks, geometry along the driver-to-load path from the global-route segments and the"
say "routed wires; R split is wire and via resistance of that geometry at the kit's per-layer values"
say "elmore split: r_part is the change with extracted R and topology at the estimate's wire capacitance, c_part the rest"
set seen [dict create]
set layer_sums [dict create]
foreach detail $details {
  lassign $detail label global routed rows parts
  foreach row $rows {
    lassign $row section a b change
    if {$section ne "data" || [dict get $a kind] ne "in" || [dict exists $seen [dict get $a pin]]} {
      continue
    }
    set load [dict get $a pin]
    dict set seen $load 1
    set item [dict get $net_rows [spef_pin $load]]
    set global_path [dict get $item global_path]
    set routed_path [dict get $item routed_path]
    say ""
    say [format "%s -> %s (net %s)" [dict get $item driver] [spef_pin $load] [dict get $item net]]
    say [format "  wire delay %.2f -> %.2f (%+.2f)   net wire C %.2f -> %.2f   path R %.0f -> %.0f   elmore %.2f -> %.2f (r_part %+.2f, c_part %+.2f)" \
      [dict get $a delay] [dict get $b delay] $change [dict get $item global_cap] [dict get $item routed_cap] \
      [dict get $item global_ohm] [dict get $item routed_ohm] [dict get $item elmore_global] [dict get $item elmore_routed] \
      [dict get $item r_part] [dict get $item c_part]]
    say [format "  path length %.1f -> %.1f, manhattan %.1f, detour %.2f -> %.2f   vias %d -> %d   R of geometry: wire %.0f -> %.0f, via %.0f -> %.0f" \
      [dict get $global_path length] [dict get $routed_path length] [dict get $routed_path manhattan] \
      [expr {[dict get $global_path length] / max([dict get $routed_path manhattan], 0.1)}] \
      [expr {[dict get $routed_path length] / max([dict get $routed_path manhattan], 0.1)}] \
      [dict get $item global_vias] [dict get $item routed_vias] [dict get $item global_wire_ohm] [dict get $item routed_wire_ohm] \
      [dict get $item global_via_ohm] [dict get $item routed_via_ohm]]
    say "  global route: [route_text [dict get $global_path steps]]"
    say "  routed:       [route_text [dict get $routed_path steps]]"
    say "  whole net: global [layer_text [dict get $item global_whole]]"
    say "             routed [layer_text [dict get $item routed_whole]]"
    foreach view {global routed} {
      dict for {layer amount} [dict get [set ${view}_path] layers] {
        add layer_sums "$view $layer" $amount
      }
    }
  }
}

# layers over every data stage of the paths
say ""
say "driver-to-load paths of all data stages above, summed per layer"
say [format "  %-5s %10s %10s %10s %10s" layer global routed change R_change]
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  set global_amount [expr {[dict exists $layer_sums "global $layer"] ? [dict get $layer_sums "global $layer"] : 0}]
  set routed_amount [expr {[dict exists $layer_sums "routed $layer"] ? [dict get $layer_sums "routed $layer"] : 0}]
  say [format "  %-5s %10.1f %10.1f %+10.1f %+10.0f" $layer $global_amount $routed_amount \
    [expr {$routed_amount - $global_amount}] [expr {($routed_amount - $global_amount) * [dict get $resistance $layer]}]]
}

# largest stage changes of the worst path
lassign [lindex $details 0] label global routed rows parts
say ""
say "largest stage changes on $label"
set ranked [lsort -real -decreasing -index 3 [lmap row $rows {lassign $row section a b change; list $section [dict get $a pin] [dict get $a kind] $change}]]
foreach item [lrange $ranked 0 9] {
  lassign $item section pin kind change
  say [format "  %+7.2f %-7s %-4s %s" $change $section [expr {$kind eq "in" ? "wire" : "cell"}] $pin]
}
foreach item [lrange [lsort -real -increasing -index 3 $ranked] 0 4] {
  lassign $item section pin kind change
  say [format "  %+7.2f %-7s %-4s %s" $change $section [expr {$kind eq "in" ? "wire" : "cell"}] $pin]
}
close $out

puts [read_file $output_dir/path_correlation.rpt]
puts "path correlation: report in $output_dir/path_correlation.rpt"
