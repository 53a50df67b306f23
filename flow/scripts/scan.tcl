source build/kit/setup.tcl
source $::env(BLOCK_TCL)
set_thread_count 4
read_db build/pnr/2_1_pdn.odb
source $::kit(rc)
set_dont_use $::kit(dont_use)

set block [ord::get_db_block]
set scan_enable [$block findNet $::design(scan_enable)]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc driver_of_inst {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
}

proc loads_of_inst {inst} {
  set loads {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}

proc loads_of {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}

# scan flops
# swapMaster refuses masters with more pins, so each flop is rebuilt under its own name
set twins [dict create]
foreach {flop scan} $::kit(scan_pairs) {
  dict set twins $flop [[ord::get_db] findMaster $scan]
}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $twins [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [dict get $twins [$master getName]] $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

lassign $::kit(clock_gate) gate_cell gate_enable gate_clock gate_output gate_test
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && [$master getName] ne $gate_cell} {
    lappend others [$inst getName]
  }
}
if {[llength $others] > 0} {
  utl::error FLW 10 "flops without a scan twin: [lrange $others 0 9]"
}

# clock gates
# Synthesis ties the test enable low. It is driven by the scan enable or test mode, so that
# test mode alone holds every gate open, from one OR2 in the first row beside the two pins.
set or_master [[ord::get_db] findMaster OR2x2_ASAP7_75t_L]
set gate_test_net [odb::dbNet_create $block clock_gate_test]
set gate_test_or [odb::dbInst_create $block $or_master clock_gate_test_or]
[$gate_test_or findITerm A] connect $scan_enable
[$gate_test_or findITerm B] connect [$block findNet $::design(test_mode)]
[$gate_test_or findITerm Y] connect $gate_test_net

proc pin_centre_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set row ""
foreach candidate [$block getRows] {
  if {$row eq "" || [lindex [$candidate getOrigin] 1] < [lindex [$row getOrigin] 1]} {
    set row $candidate
  }
}
lassign [$row getOrigin] row_x row_y
set site_width [[$row getSite] getWidth]
set or_width [$or_master getWidth]
set wanted [expr {([pin_centre_x $::design(scan_enable)] + [pin_centre_x $::design(test_mode)]) / 2 - $or_width / 2}]
set x [expr {$row_x + round(double($wanted - $row_x) / $site_width) * $site_width}]

# step east past any tap cell in the way
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] == $row_y} {
    lappend fixed [list [$box xMin] [$box xMax]]
  }
}
set moved 1
while {$moved} {
  set moved 0
  foreach span $fixed {
    lassign $span x0 x1
    if {$x1 > $x && $x0 < $x + $or_width} {
      set x [expr {$row_x + int(ceil(double($x1 - $row_x) / $site_width)) * $site_width}]
      set moved 1
    }
  }
}
$gate_test_or setOrient [$row getOrient]
$gate_test_or setLocation $x $row_y
$gate_test_or setPlacementStatus FIRM
set dbu [$block getDbUnitsPerMicron]
puts [format "scan: %s at %.3f %.3f um" [$gate_test_or getName] [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]

set gates 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_cell} {
    set pin [$inst findITerm $gate_test]
    lappend tie_nets [$pin getNet]
    $pin disconnect
    $pin connect $gate_test_net
    incr gates
  }
}
puts "scan: $gates clock gates enabled by $::design(scan_enable) or $::design(test_mode)"
global_connect

# placement for stitching
global_placement -density 0.6

# clock domains
# the walk goes from a clock pin up through clock gates and buffers to the port
proc clock_port {iterm} {
  lassign $::kit(clock_gate) gate_cell gate_enable gate_clock gate_output
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $gate_cell} {
      set iterm [$inst findITerm $gate_clock]
    } else {
      set iterm [lindex [loads_of_inst $inst] 0]
    }
  }
}

# synchronisers
# a synchroniser's stages go into the chain together and in order, so that no
# chain ends on a first stage; the stages after the first are found by following
# each stage through buffers and inverters to the one flop that it feeds
proc next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  while 1 {
    set loads [loads_of $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set load [lindex $loads 0]
    set master [[$load getInst] getMaster]
    if {[string match SDFH* [$master getName]]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? [$load getInst] : ""}]
    }
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      return ""
    }
    set net [[driver_of_inst [$load getInst]] getNet]
  }
}

set grouped [dict create]
set units [dict create]
foreach {clock count} $::design(scan_chains) {
  dict set units $clock {}
}
set synchronisers 0
foreach inst [$block getInsts] {
  if {[regexp $::design(synchroniser) [$inst getName]]} {
    set group [list $inst]
    while {[set next [next_stage [lindex $group end]]] ne ""} {
      lappend group $next
    }
    foreach member $group {
      dict set grouped $member 1
    }
    set clock [clock_port [$inst findITerm CLK]]
    dict lappend units $clock $group
    incr synchronisers
    puts "scan: synchroniser [join [lmap member $group {$member getName}] { -> }] on $clock"
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $grouped $inst]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $units $clock]} {
    utl::error FLW 11 "[$inst getName] is clocked from '$clock', not from [join [dict keys $units] { or }]"
  }
  dict lappend units $clock [list $inst]
}

# chains
# each chain covers a strip of equal flop count, running north up the west half
# of the strip and back south down the east half, so that both ends lie at the
# south edge beside the scan ports
proc location {unit} {
  return [[lindex $unit 0] getLocation]
}

proc by_x {a b} {
  return [expr {[lindex [location $a] 0] - [lindex [location $b] 0]}]
}

proc by_y {a b} {
  return [expr {[lindex [location $a] 1] - [lindex [location $b] 1]}]
}

proc route_strip {strip} {
  set strip [lsort -command by_x $strip]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -decreasing -command by_y [lrange $strip $half end]]
  return [concat {*}$up {*}$down]
}

proc split_strips {units count} {
  set units [lsort -command by_x $units]
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set strips {}
  set strip {}
  set filled 0
  foreach unit $units {
    lappend strip $unit
    incr filled [llength $unit]
    if {$filled >= $total * ([llength $strips] + 1) / double($count) && [llength $strips] < $count - 1} {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip
  return $strips
}

proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set chains [dict create]
set first 0
foreach {clock count} $::design(scan_chains) {
  set ports {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend ports [list $chain [expr {[port_x "$::design(scan_in)\[$chain\]"] + [port_x "$::design(scan_out)\[$chain\]"]}]]
  }
  set clock_chains [lmap entry [lsort -real -index 1 $ports] {lindex $entry 0}]
  foreach strip [split_strips [dict get $units $clock] $count] chain $clock_chains {
    dict set chains $chain [list $clock [route_strip $strip]]
  }
  incr first $count
}

# stitching
# SDFHx1 has only QN, so each link inverts the data; the chain file gives the parity
proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

set chain_file [open build/pnr/scan_chains.txt w]
puts $chain_file "# chain clock length scan_in scan_out out_inverted"
puts $chain_file "# then one line a flop: chain position instance inverted, where inverted is the"
puts $chain_file "# parity of the value the flop holds against the bit shifted in at scan_in;"
puts $chain_file "# instance names are the netlist's escaped names without the backslash"
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock flops
  set previous [port_net "$::design(scan_in)\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the scan output keeps the buffer that synthesis put in front of it
  set out_net [port_net "$::design(scan_out)\[$chain\]"]
  set buffer_input [lindex [loads_of_inst [[driver_of $out_net] getInst]] 0]
  lappend tie_nets [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous

  set length [llength $flops]
  puts $chain_file [format "chain %d %s %d %s\[%d\] %s\[%d\] %d" $chain $clock $length \
    $::design(scan_in) $chain $::design(scan_out) $chain [expr {$length % 2}]]
  set position 0
  foreach inst $flops {
    puts $chain_file [format "%d %d %s %d" $chain $position [string map {\\ ""} [$inst getName]] \
      [expr {$position % 2}]]
    incr position
  }
  puts [format "scan: chain %d on %s, %d flops" $chain $clock $length]
}
close $chain_file

# the tie cells that held the test enables and scan outputs low are removed once unused
foreach net [lsort -unique $tie_nets] {
  if {[llength [loads_of $net]] == 0} {
    foreach pin [$net getITerms] {
      odb::dbInst_destroy [$pin getInst]
    }
    odb::dbNet_destroy $net
  }
}

write_db build/pnr/3_scan.odb
