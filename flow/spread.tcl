# ----------------------------------------------------------------------------
# spread.tcl    Strong clock cells kept apart on shared rails
# ----------------------------------------------------------------------------

# A cell draws its current from the two Metal1 rails of its row, and each
# rail is shared with the next row. Two strong clock cells in the same or
# adjacent rows closer than spread(distance) along the rail load one rail
# segment between the same two feeds, and their drops add (specification,
# section 10.4). A cell of such a pair is moved two or more rows away, where
# it shares no rail with the other, or along the row past the distance.

proc is_strong_clock_cell {inst} {
  global spread
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    return 0
  }
  if {[dict exists $spread(distance) [[$inst getMaster] getName]]} {
    return 1
  }
  foreach pattern $spread(names) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc strong_clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_strong_clock_cell $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Row index and x centre of a cell, in rows and database units
proc rail_place {inst {x ""} {y ""}} {
  global spread
  if {$x eq ""} {
    lassign [$inst getLocation] x y
  }
  set centre [expr {$x + [[$inst getMaster] getWidth] / 2}]
  return [list [expr {int(floor(double($y - $spread(row_origin)) / $spread(row_height) + 0.5))}] $centre]
}

# Cells by row and by bins of the distance along it
proc spread_bins {cells} {
  global spread
  set bins [dict create]
  foreach inst $cells {
    lassign [rail_place $inst] row centre
    dict lappend bins "$row [expr {$centre / $spread(bin)}]" $inst
  }
  return $bins
}

# Distance a cell needs from its neighbours, in database units
proc cell_distance {inst} {
  global spread
  set master [[$inst getMaster] getName]
  if {[dict exists $spread(distance_dbu) $master]} {
    return [dict get $spread(distance_dbu) $master]
  }
  return 0
}

# Strong cells that share a rail with a cell placed at x y, closer than the
# larger of their two distances and the margin given
proc rail_neighbours {bins inst x y margin} {
  global spread
  lassign [rail_place $inst $x $y] row centre
  set column [expr {$centre / $spread(bin)}]
  set own [cell_distance $inst]
  set found {}
  foreach other_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    foreach other_column [list [expr {$column - 1}] $column [expr {$column + 1}]] {
      if {![dict exists $bins "$other_row $other_column"]} {
        continue
      }
      foreach other [dict get $bins "$other_row $other_column"] {
        if {$other eq $inst} {
          continue
        }
        # A clock gate's current is below the bound that sets the distances
        # (specification, section 10.4), so a pair with a gate needs none
        set theirs [cell_distance $other]
        if {$own == 0 || $theirs == 0} {
          continue
        }
        set need [expr {max($own, $theirs)}]
        lassign [rail_place $other] - other_centre
        if {abs($other_centre - $centre) < $need + $margin} {
          lappend found $other
        }
      }
    }
  }
  return $found
}

# Pairs closer than their distance and the margin given, each once
proc spread_pairs {{margin 0}} {
  set cells [strong_clock_cells]
  set bins [spread_bins $cells]
  set pairs {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    foreach other [rail_neighbours $bins $inst $x $y $margin] {
      if {[$inst getId] < [$other getId]} {
        lappend pairs [list $inst $other]
      }
    }
  }
  return $pairs
}

# Free row spans, for the candidate places of a moved cell
proc row_spans {} {
  set spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $spans
}

# Occupied spans of the placed cells, by row and by bins along it
proc occupancy {} {
  global spread
  set used [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    occupy used $inst 1
  }
  return $used
}

proc occupy {used_name inst add} {
  global spread
  upvar 1 $used_name used
  set box [$inst getBBox]
  set low [$box xMin]
  set high [$box xMax]
  set y [$box yMin]
  for {set bin [expr {$low / $spread(free_bin)}]} {$bin <= ($high - 1) / $spread(free_bin)} {incr bin} {
    set key "$y $bin"
    if {$add} {
      dict lappend used $key [list $low $high [$inst getId]]
    } elseif {[dict exists $used $key]} {
      dict set used $key [lsearch -all -inline -not -index 2 [dict get $used $key] [$inst getId]]
    }
  }
}

proc is_free {used x y width} {
  global spread
  for {set bin [expr {$x / $spread(free_bin)}]} {$bin <= ($x + $width - 1) / $spread(free_bin)} {incr bin} {
    if {![dict exists $used "$y $bin"]} {
      continue
    }
    foreach span [dict get $used "$y $bin"] {
      lassign $span low high
      if {$low < $x + $width && $x < $high} {
        return 0
      }
    }
  }
  return 1
}

proc row_at {spans x y width} {
  if {![dict exists $spans $y]} {
    return ""
  }
  foreach span [dict get $spans $y] {
    lassign $span low high orient
    if {$x >= $low && $x + $width <= $high} {
      return $orient
    }
  }
  return ""
}

# The signal nets of a cell: for each, the box of its other pins and the
# centre of the cell's own pin on it, in database units
proc cell_net_boxes {inst} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set own [$iterm getBBox]
    set pin_x [expr {([$own xMin] + [$own xMax]) / 2}]
    set pin_y [expr {([$own yMin] + [$own yMax]) / 2}]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lappend points [$other getBBox]
    }
    foreach other [$net getBTerms] {
      lappend points [$other getBBox]
    }
    if {![info exists points]} {
      continue
    }
    set low_x [set high_x [set low_y [set high_y ""]]]
    foreach box $points {
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$low_x eq ""} {
        lassign [list $centre_x $centre_x $centre_y $centre_y] low_x high_x low_y high_y
      } else {
        set low_x [expr {min($low_x, $centre_x)}]
        set high_x [expr {max($high_x, $centre_x)}]
        set low_y [expr {min($low_y, $centre_y)}]
        set high_y [expr {max($high_y, $centre_y)}]
      }
    }
    unset points
    lappend boxes [list $pin_x $pin_y $low_x $high_x $low_y $high_y]
  }
  return $boxes
}

# Half-perimeter wire that moving a cell by dx dy adds to its nets
proc added_wire {boxes dx dy} {
  set added 0
  foreach box $boxes {
    lassign $box pin_x pin_y low_x high_x low_y high_y
    set old [expr {max($high_x, $pin_x) - min($low_x, $pin_x) + max($high_y, $pin_y) - min($low_y, $pin_y)}]
    set x [expr {$pin_x + $dx}]
    set y [expr {$pin_y + $dy}]
    set new [expr {max($high_x, $x) - min($low_x, $x) + max($high_y, $y) - min($low_y, $y)}]
    incr added [expr {$new - $old}]
  }
  return $added
}

# Moves one cell of each close pair, cells in the list given first, and
# legalizes the moved cells with every other cell held. Strong cells are
# then FIRM, so that later legalizations leave them where they are. The
# moved cells are returned.
proc spread_clock_cells {{preferred {}}} {
  global spread
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set spans [row_spans]
  set preferred_ids [dict create]
  foreach inst $preferred {
    dict set preferred_ids [$inst getId] 1
  }
  set moved [dict create]
  for {set pass 1} {$pass <= $spread(passes)} {incr pass} {
    set pairs [spread_pairs $spread(margin_dbu)]
    if {![llength $pairs]} {
      break
    }

    # The cell with more close neighbours moves, a preferred one first
    set conflicts [dict create]
    foreach pair $pairs {
      foreach inst $pair {
        dict incr conflicts [$inst getId]
      }
    }
    set movers {}
    foreach pair $pairs {
      lassign $pair first second
      set score_first [expr {[dict get $conflicts [$first getId]] + 100 * [dict exists $preferred_ids [$first getId]]}]
      set score_second [expr {[dict get $conflicts [$second getId]] + 100 * [dict exists $preferred_ids [$second getId]]}]
      lappend movers {*}[expr {$score_first >= $score_second ? [list $first $second] : [list $second $first]}]
    }

    # Where the first cell of a pair finds no place, the second one moves
    set bins [spread_bins [strong_clock_cells]]
    set used [occupancy]
    set pass_moved {}
    foreach inst $movers {
      set id [$inst getId]
      lassign [$inst getLocation] x y
      if {![llength [rail_neighbours $bins $inst $x $y $spread(margin_dbu)]]} {
        continue
      }
      set width [[$inst getMaster] getWidth]

      # Of the first free places, nearest first, the one that adds the
      # least wire to the cell's nets is taken: a tree root sg13g2_buf_16
      # moved 134 um from the clock gate that drives it made that gate's
      # 16 registers 0.3 ns late (run setup-1).
      set nets [cell_net_boxes $inst]
      set place ""
      set best_cost ""
      set found 0
      foreach step $spread(steps) {
        lassign $step rows columns
        set base_x [expr {$x + $columns * $spread(target_dbu)}]
        set base_x [expr {$base_x - $base_x % $site_width}]
        set new_y [expr {$y + $rows * $spread(row_height)}]
        foreach shift $spread(shifts) {
          set new_x [expr {$base_x + $shift}]
          set orient [row_at $spans $new_x $new_y $width]
          if {$orient eq "" || ![is_free $used $new_x $new_y $width]} {
            continue
          }
          if {[llength [rail_neighbours $bins $inst $new_x $new_y $spread(margin_dbu)]]} {
            continue
          }
          set cost [added_wire $nets [expr {$new_x - $x}] [expr {$new_y - $y}]]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set place [list $new_x $new_y $orient]
          }
          incr found
          if {$found >= $spread(candidates)} {
            break
          }
        }
        if {$found >= $spread(candidates)} {
          break
        }
      }
      if {$place eq ""} {
        continue
      }
      lassign [rail_place $inst] row centre
      set key "$row [expr {$centre / $spread(bin)}]"
      dict set bins $key [lsearch -all -inline -not -exact [dict get $bins $key] $inst]
      lassign $place new_x new_y orient
      occupy used $inst 0
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation $new_x $new_y
      occupy used $inst 1
      lassign [rail_place $inst] row centre
      dict lappend bins "$row [expr {$centre / $spread(bin)}]" $inst
      lappend pass_moved $inst
      dict set moved $id $inst
    }
    if {![llength $pass_moved]} {
      break
    }

    # Legalize the moved cells alone
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $pass_moved $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }

  foreach inst [strong_clock_cells] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
  return [dict values $moved]
}

# Settings in database units
proc spread_setup {} {
  global spread
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set spread(row_height) [[$row getSite] getHeight]
  set spread(row_origin) [[$row getBBox] yMin]
  set spread(distance_dbu) [dict create]
  set longest 0
  dict for {master distance} $spread(distance) {
    dict set spread(distance_dbu) $master [expr {round($distance * $dbu)}]
    set longest [expr {max($longest, $distance)}]
  }
  set spread(margin_dbu) [expr {round($spread(margin) * $dbu)}]
  set spread(target_dbu) [expr {round(($longest + $spread(margin)) * $dbu)}]
  set spread(bin) $spread(target_dbu)
  set spread(free_bin) [expr {round(5.0 * $dbu)}]

  # Steps in rows and distances, nearest first by displacement. A step of
  # one row or none keeps the rail shared, so it must also clear the
  # distance along the row.
  set steps {}
  for {set rows -$spread(rows)} {$rows <= $spread(rows)} {incr rows} {
    for {set columns -$spread(columns)} {$columns <= $spread(columns)} {incr columns} {
      if {abs($rows) < 2 && $columns == 0} {
        continue
      }
      set moved [expr {abs($rows) * $spread(row_height) + abs($columns) * $spread(target_dbu)}]
      lappend steps [list $moved $rows $columns]
    }
  }
  set spread(steps) [lmap step [lsort -integer -index 0 $steps] {lrange $step 1 2}]

  # Places along the row around each step, nearest first, in whole sites
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set spread(shifts) 0
  for {set sites 1} {$sites * $site_width <= round($spread(search) * $dbu)} {incr sites} {
    lappend spread(shifts) [expr {$sites * $site_width}] [expr {-$sites * $site_width}]
  }
}
