# ----------------------------------------------------------------------------
# scan_enable_tree.tcl    Buffer tree of the scan enable
# ----------------------------------------------------------------------------

set tree_dbu    [$block getDbUnitsPerMicron]
set tree_reach  [expr {round($place(scan_reach) * $tree_dbu)}]
set tree_fanout $place(max_fanout)

# ============================================================================
# Rows
# ============================================================================

# Legal row spans by height, so that each new buffer starts on a row next
# to its centroid and legalization only has to shift it along.
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_heights [lsort -integer [dict keys $row_spans]]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]

proc place_on_row {inst x y} {
  global row_spans row_heights site_width
  set master [$inst getMaster]
  set left   [expr {$x - [$master getWidth] / 2}]
  set bottom [expr {$y - [$master getHeight] / 2}]
  set below  [lsearch -bisect -integer $row_heights $bottom]
  set above  [expr {$below + 1}]
  set best   {}
  while {$below >= 0 || $above < [llength $row_heights]} {
    if {$above >= [llength $row_heights] ||
        ($below >= 0 && $bottom - [lindex $row_heights $below] <= [lindex $row_heights $above] - $bottom)} {
      set row_y [lindex $row_heights $below]
      incr below -1
    } else {
      set row_y [lindex $row_heights $above]
      incr above
    }
    set distance_y [expr {abs($row_y - $bottom)}]
    if {[llength $best] && $distance_y >= [lindex $best 0]} {
      break
    }
    foreach span [dict get $row_spans $row_y] {
      lassign $span low high orient
      set at [expr {min(max($left, $low), $high - [$master getWidth])}]
      set at [expr {$low + ($at - $low) / $site_width * $site_width}]
      set cost [expr {$distance_y + abs($at - $left)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $at $row_y $orient]
      }
    }
  }
  lassign $best cost at row_y orient
  $inst setOrient $orient
  $inst setLocation $at $row_y
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Clustering
# ============================================================================

# Points are {x y iterm}. A set is cut across its longer side until each
# part has at most the fanout limit and lies within the reach of its
# centroid. Cuts over the limit are made at a multiple of the group count,
# so that the groups come out nearly equal. Two points are never parted,
# so that every level has fewer nodes than the one below it.
proc cluster_points {points fanout reach} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set center_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set center_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set farthest 0
  foreach x $xs y $ys {
    set farthest [expr {max($farthest, abs($x - $center_x) + abs($y - $center_y))}]
  }
  if {$count <= $fanout && ($count <= 2 || $farthest <= $reach)} {
    return [list $points]
  }

  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  if {$count > $fanout} {
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set cut [expr {$count * (($groups + 1) / 2) / $groups}]
  } else {
    set cut [expr {$count / 2}]
  }
  return [concat \
    [cluster_points [lrange $points 0 [expr {$cut - 1}]] $fanout $reach] \
    [cluster_points [lrange $points $cut end] $fanout $reach]]
}

proc center_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Buffers
# ============================================================================

# Every buffer starts as the smallest one and is sized once the tree
# stands. A load beyond the reach of its driver is fed through repeaters
# evenly spaced on the straight line between them.
set tree_port    $scan(enable_port)
set tree_buffers {}

proc add_tree_buffer {x y} {
  global block tree_port tree_buffers place
  set index  [expr {[llength $tree_buffers] + 1}]
  set master [[ord::get_db] findMaster [lindex $place(scan_buffers) 0]]
  set inst [odb::dbInst_create $block $master ${tree_port}_tree_$index]
  set net  [odb::dbNet_create $block ${tree_port}_tree_net_$index]
  [$inst findITerm X] connect $net
  place_on_row $inst $x $y
  lappend tree_buffers $inst
  return $inst
}

proc connect_load {net x y iterm} {
  global tree_reach
  lassign [center_of $iterm] load_x load_y
  set steps [expr {(abs($load_x - $x) + abs($load_y - $y) + $tree_reach - 1) / $tree_reach}]
  for {set step 1} {$step < $steps} {incr step} {
    set repeater [add_tree_buffer \
      [expr {$x + ($load_x - $x) * $step / $steps}] \
      [expr {$y + ($load_y - $y) * $step / $steps}]]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc add_group_buffer {group} {
  set center_x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
  set center_y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
  set buffer [add_tree_buffer $center_x $center_y]
  set output [$buffer findITerm X]
  lassign [center_of $output] buffer_x buffer_y
  foreach point $group {
    connect_load [$output getNet] $buffer_x $buffer_y [lindex $point 2]
  }
  return [list $buffer_x $buffer_y [$buffer findITerm A]]
}

# ============================================================================
# Tree
# ============================================================================

# buffer_ports has put a buffer at the port, whose net reaches every sink
set port_buffer [[lindex [[[$block findBTerm $tree_port] getNet] getITerms] 0] getInst]
set source_net  [[$port_buffer findITerm X] getNet]

# Clock gates get a subtree of their own, so that their enables pass fewer
# levels: a gate's clock pin lies ahead of the register clock tree, and
# capture setup at a gate's SCE is the tightest of the port's paths. Each
# subtree grows until at most half the fanout limit of nodes is left, and
# one root takes them all.
set classes [dict create gates {} registers {}]
set sinks 0
foreach iterm [$source_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set class [expr {[string match *lgcp* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
  dict lappend classes $class [list {*}[center_of $iterm] $iterm]
  incr sinks
}

set tops {}
dict for {class points} $classes {
  while {[llength $points] > $tree_fanout / 2} {
    set points [lmap group [cluster_points $points $tree_fanout $tree_reach] {add_group_buffer $group}]
  }
  lappend tops {*}$points
}
set root [add_group_buffer $tops]
connect_load $source_net {*}[center_of [$port_buffer findITerm X]] [lindex $root 2]

# ============================================================================
# Sizing
# ============================================================================

size_scan_enable_tree $tree_buffers

set tree_worst 0.0
foreach inst $tree_buffers {
  set tree_worst [expr {max($tree_worst, [worst_load_slew $inst])}]
}
puts [format "%s tree: %d buffers for %d pins, worst slew %.3f ns" \
  $tree_port [llength $tree_buffers] $sinks $tree_worst]
