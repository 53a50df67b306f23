# chain order by clock-tree leaf
# Sourced by the clock tree stage once the tree is built, before hold repair. The
# scan stage orders each chain by location, so neighbours often sit on different
# leaves, and every such link needs hold buffers for the skew between them. Each
# chain keeps its flops, its first and last unit and every synchroniser's stages
# together and in order. The units between are grouped by the net at their clock
# pin, the groups ordered by their mean position in the old chain and the units of
# a group by their old position, so that the chain crosses from leaf to leaf about
# once a leaf. The chain file of the scan stage is read and a new one written.

proc scan_order_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# the cell that feeds a flop's scan input through buffers, and the buffers next to
# the input that serve this link alone, which the new order leaves without loads
proc scan_order_source {inst} {
  set net [[$inst findITerm SI] getNet]
  set buffers {}
  set alone 1
  while 1 {
    set driver [scan_order_driver $net]
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      return [list "" $buffers]
    }
    set source [$driver getInst]
    if {![regexp {^BUF} [[$source getMaster] getName]]} {
      return [list $source $buffers]
    }
    if {[llength [$net getITerms]] != 2} {
      set alone 0
    }
    if {$alone} {
      lappend buffers $source
    }
    set net [[$source findITerm A] getNet]
  }
}

proc scan_order_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc scan_order_chains {in_file out_file} {
  set block [ord::get_db_block]
  set by_name [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set by_name [string map {\\ ""} [$inst getName]] $inst
    }
  }
  set header {}
  set chains [dict create]
  set order {}
  set file [open $in_file r]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
      lappend header $line
    } elseif {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+) (\d+)$} $line -> chain clock length scan_in scan_out parity]} {
      lappend order $chain
      dict set chains $chain [dict create line $line length $length flops {}]
    } elseif {[regexp {^(\d+) (\d+) (\S+) (\d+)$} $line -> chain position name inverted]} {
      if {![dict exists $by_name $name]} {
        utl::error FLW 30 "scan order: $name of chain $chain is not in the design"
      }
      set inst [dict get $by_name $name]
      dict with chains $chain {
        if {$position != [llength $flops]} {
          utl::error FLW 31 "scan order: chain $chain lists position $position out of order"
        }
        lappend flops $inst
      }
    } else {
      utl::error FLW 32 "scan order: unread line in $in_file: $line"
    }
  }
  close $file

  set out [open $out_file w]
  puts $out [join $header \n]
  set crossings_before 0
  set crossings_after 0
  set emptied {}
  foreach chain $order {
    set flops [dict get $chains $chain flops]
    if {[llength $flops] != [dict get $chains $chain length]} {
      utl::error FLW 33 "scan order: chain $chain lists [llength $flops] flops, not [dict get $chains $chain length]"
    }

    # the links as the scan stage made them
    set sources {}
    foreach inst $flops {
      lappend sources [scan_order_source $inst]
    }
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set previous [lindex $flops [expr {$index - 1}]]
      if {[lindex $sources $index 0] ne $previous} {
        utl::error FLW 34 "scan order: [[lindex $flops $index] getName] is not fed from [$previous getName]"
      }
    }

    # units: a synchroniser's stages stay together
    set units {}
    set index 0
    while {$index < [llength $flops]} {
      set unit [list [lindex $flops $index]]
      incr index
      if {[regexp $::scan_order_synchroniser [[lindex $unit 0] getName]]} {
        while {$index < [llength $flops] && [scan_order_feeds [lindex $unit end] [lindex $flops $index]]} {
          lappend unit [lindex $flops $index]
          incr index
        }
      }
      lappend units $unit
    }

    # groups by leaf, between the fixed first and last units
    set middle [lrange $units 1 end-1]
    set groups [dict create]
    set position 0
    foreach unit $middle {
      dict lappend groups [scan_order_leaf [lindex $unit 0]] [list $position $unit]
      incr position
    }
    set ranked {}
    dict for {leaf members} $groups {
      set sum 0.0
      foreach member $members {
        set sum [expr {$sum + [lindex $member 0]}]
      }
      lappend ranked [list [expr {$sum / [llength $members]}] $members]
    }
    set reordered [list [lindex $units 0]]
    foreach entry [lsort -real -index 0 $ranked] {
      foreach member [lindex $entry 1] {
        lappend reordered [lindex $member 1]
      }
    }
    if {[llength $units] > 1} {
      lappend reordered [lindex $units end]
    }
    set new_flops [concat {*}$reordered]
    if {[llength $new_flops] != [llength $flops] || [lsort $new_flops] ne [lsort $flops]} {
      utl::error FLW 35 "scan order: chain $chain lost or gained flops"
    }

    # restitch: the first flop keeps its source, every other one takes the
    # previous flop's output net directly
    for {set index 1} {$index < [llength $new_flops]} {incr index} {
      set inst [lindex $new_flops $index]
      set previous [lindex $new_flops [expr {$index - 1}]]
      set old_index [lsearch -exact $flops $inst]
      if {$old_index > 0 && [lindex $flops [expr {$old_index - 1}]] eq $previous} {
        continue
      }
      set pin [$inst findITerm SI]
      if {$old_index > 0} {
        lappend emptied {*}[lindex $sources $old_index 1]
      }
      $pin disconnect
      $pin connect [[$previous findITerm QN] getNet]
    }
    if {[lindex $new_flops end] ne [lindex $flops end]} {
      utl::error FLW 36 "scan order: chain $chain must keep its last flop"
    }

    for {set index 1} {$index < [llength $flops]} {incr index} {
      if {[scan_order_leaf [lindex $flops $index]] ne [scan_order_leaf [lindex $flops [expr {$index - 1}]]]} {
        incr crossings_before
      }
      if {[scan_order_leaf [lindex $new_flops $index]] ne [scan_order_leaf [lindex $new_flops [expr {$index - 1}]]]} {
        incr crossings_after
      }
    }

    puts $out [dict get $chains $chain line]
    set position 0
    foreach inst $new_flops {
      puts $out [format "%d %d %s %d" $chain $position [string map {\\ ""} [$inst getName]] [expr {$position % 2}]]
      incr position
    }
  }
  close $out

  # buffers that fed only a moved link
  set removed 0
  set left [lsort -unique $emptied]
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach buffer $left {
      set output [[$buffer findITerm Y] getNet]
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
        set changed 1
      } else {
        lappend kept $buffer
      }
    }
    set left $kept
  }
  puts "scan order: links across clock leaves $crossings_before before, $crossings_after after; $removed link buffers removed"
}

# whether a flop's data input is driven by another's output, through buffers and
# inverters alone
proc scan_order_feeds {source inst} {
  set net [[$inst findITerm D] getNet]
  while 1 {
    set driver [scan_order_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match SDFH* [$master getName]]} {
      return [expr {[$driver getInst] eq $source}]
    }
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
