# distribution trees for wide control nets
# The loads of the net are split in halves across the longer side of their box
# until each group has at most the leaf fanout, and each group gets a buffer at
# its centre. The buffers are grouped the same way, level by level, until the
# driver has at most the branch fanout. Loads that the caller keeps stay on the
# driver's net, ahead of the tree. Later repair may still size the tree's
# cells and add repeaters on its long branches.

proc distribution_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [distribution_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [distribution_split [lrange $sorted $half end] $limit]]
}

proc distribution_build {net prefix leaf_fanout branch_fanout leaf_cell branch_cell {keep {}}} {
  set block [ord::get_db_block]

  # loads with their positions
  set items {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && $pin ni $keep} {
      lassign [[$pin getInst] getLocation] x y
      lappend items [list $pin $x $y]
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    utl::error FLW 51 "distribution: [$net getName] reaches a port"
  }
  set loads [llength $items]

  set level 0
  set cell $leaf_cell
  set limit $leaf_fanout
  set buffers 0
  set tree_nets {}
  while {[llength $items] > $branch_fanout} {
    set next {}
    foreach group [distribution_split $items $limit] {
      incr buffers
      set name ${prefix}_${level}_[llength $next]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      set output [odb::dbNet_create $block ${name}_net]
      lappend tree_nets $output
      set x 0
      set y 0
      foreach item $group {
        lassign $item pin item_x item_y
        $pin disconnect
        $pin connect $output
        incr x $item_x
        incr y $item_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $output
      [$buffer findITerm A] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set items $next
    set cell $branch_cell
    set limit $branch_fanout
    incr level
  }
  puts "distribution: [$net getName] as $prefix, $loads loads, $level levels, $buffers buffers"
  return $tree_nets
}
