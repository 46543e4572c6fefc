# ----------------------------------------------------------------------------
# pdn.tcl    Power grid, SRAM straps and supply taps
# ----------------------------------------------------------------------------

source flow/settings.tcl
set reports [stage_reports 3_pdn]
read_stage $design_dir/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# No ring and no pins from pdngen. The keep-out carries obstructions on
# every layer, so the straps stop at its edge without closing around it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(top1_width) \
  -pitch $pdn(top1_pitch) -spacing $pdn(top1_spacing) -offset $pdn(top1_offset) \
  -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn(top2_width) \
  -pitch $pdn(top2_pitch) -spacing $pdn(top2_spacing) -offset $pdn(top2_offset)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps over the logic run parallel to the rails. In the core grid
# they stop pdngen's channel repair (PDN-0179), so they get a grid of their own.
define_pdn_grid -name logic -voltage_domains CORE
add_pdn_stripe -grid logic -layer Metal5 -width $pdn(metal5_width) \
  -pitch $pdn(metal5_pitch) -spacing $pdn(metal5_spacing) -offset $pdn(metal5_offset)
add_pdn_connect -grid logic -layers {Metal5 TopMetal1}

# ============================================================================
# SRAM grid
# ============================================================================

# The stock grid never reaches the SRAMs. Their supplies run upright on
# Metal4, so Metal5 straps cross every macro and drop vias onto those pins.
define_pdn_grid -name sram -macro -cells $macro_cells \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $pdn(sram_width) \
  -pitch $pdn(sram_pitch) -offset $pdn(sram_offset)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins -failed_via_report $reports/failed_vias.rpt

# ============================================================================
# Supply taps
# ============================================================================

# Each rail gets a TopMetal2 tap on its TopMetal1 strap nearest to each of
# evenly spaced points on the north edge and on the south edge east of the
# keep-out. The TopMetal1 straps run to the die edge for this, and each tap
# reuses the grid's own TopMetal1 to TopMetal2 via. Taps stay short, so that
# the inner rail's tap never crosses the outer rail's TopMetal2 strap.
set die [$block getDieArea]
set tech [ord::get_db_tech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set keep_right 0
foreach blockage [$block getBlockages] {
  set keep_right [expr {max($keep_right, [[$blockage getBBox] xMax])}]
}
set overlap [expr {round($pdn(top1_width) * $dbu)}]
set die_w [$die xMax]
set span [expr {$die_w - $keep_right}]
set targets(north) {}
set targets(south) {}
for {set i 0} {$i < $pdn(taps_north)} {incr i} {
  lappend targets(north) [expr {(2 * $i + 1) * $die_w / (2 * $pdn(taps_north))}]
}
for {set i 0} {$i < $pdn(taps_south)} {incr i} {
  lappend targets(south) [expr {$keep_right + (2 * $i + 1) * $span / (2 * $pdn(taps_south))}]
}

proc supply_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc stack_via {net} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        set via [$box getBlockVia]
        if {[[$via getBottomLayer] getName] eq "TopMetal1" && [$box getDX] == $::overlap} {
          return $via
        }
      }
    }
  }
  error "no TopMetal1 to TopMetal2 via on [$net getName]"
}

set tap_rows {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
  set swire [lindex [$net getSWires] 0]
  set via [stack_via $net]

  foreach side {north south} {
    if {$side eq "north"} {
      set y1 [expr {[$die yMax] - 2 * $overlap}]
      set y2 [$die yMax]
    } else {
      set y1 [$die yMin]
      set y2 [expr {[$die yMin] + 2 * $overlap}]
    }
    set gap [expr {round(2.0 * $dbu)}]

    # A tap may only sit on a strap whose edge piece stays clear of the
    # other rail's TopMetal2 straps, which move with the die height.
    foreach target $targets($side) {
      set best ""
      foreach box [supply_boxes $net $top1] {
        set reaches [expr {$side eq "north" ? [$box yMax] >= [$die yMax] : [$box yMin] <= [$die yMin]}]
        if {!$reaches || ($side eq "south" && [$box xMin] < $keep_right)} {
          continue
        }
        set clear 1
        foreach other_box [supply_boxes $other $top2] {
          if {[$other_box xMin] < [$box xMax] + $gap && [$other_box xMax] > [$box xMin] - $gap
              && [$other_box yMin] < $y2 + $gap && [$other_box yMax] > $y1 - $gap} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          continue
        }
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $box
          set best_distance $distance
        }
      }
      if {$best eq "" || $best_distance > round($pdn(top1_pitch) * $dbu)} {
        error "no $net_name strap reaches the $side edge clear of [$other getName] near [expr {$target / $dbu}] um"
      }
      set x1 [$best xMin]
      set x2 [$best xMax]
      odb::dbSBox_create $swire $top2 $x1 $y1 $x2 $y2 STRIPE

      # Where the grid already has its own via in the tap, a second array
      # would merge cuts with it and break TV2.a and TV2.b (run signoff-1).
      set joined 0
      foreach grid_wire [$net getSWires] {
        foreach shape [$grid_wire getWires] {
          if {[$shape isVia] && [$shape getBlockVia] ne "NULL"
              && [[[$shape getBlockVia] getBottomLayer] getName] eq "TopMetal1"
              && [$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
            set joined 1
          }
        }
      }
      if {!$joined} {
        odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top2 $x1 $y1 $x2 $y2
      $bpin setPlacementStatus FIRM
      lappend tap_rows [list $net_name $side [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
  }
}

# ============================================================================
# Rail end straps
# ============================================================================

# The rails take current only from the TopMetal1 via stacks, one every
# 100 um on each rail. A row cut at a macro halo or the core edge can end up
# to 95 um past its last stack, and a rail end fed from one side drops four
# times as much as a span of the same length fed from both. Every run of
# rail ends more than pdn(end_reach) from a stack gets a TopMetal1 strap over
# the ends, with the grid's own via stacks down to the rails and its own vias
# up to the TopMetal2 straps that cross it. A TopMetal2 strap that stops
# short of it by less than a pitch is extended to it. Where a full-width
# strap finds no room within reach, a half-width one is tried.
set metal1 [$tech findLayer Metal1]
set reach [expr {round($pdn(end_reach) * $dbu)}]
set pitch1 [expr {round($pdn(top1_pitch) * $dbu)}]
set pitch2 [expr {round($pdn(top2_pitch) * $dbu)}]
set rail_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# The grid's own stack under a strap of this width, as vias and fill
proc rail_stack {net width} {
  set widest ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"
          && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal1" && [$box getDX] < $width
          && ($widest eq "" || [$box getDX] > [$widest getDX])} {
        set widest $box
      }
    }
  }
  if {$widest eq "" || [$widest getDX] <= $width / 2} {
    return {}
  }
  set x [expr {([$widest xMin] + [$widest xMax]) / 2}]
  set y [expr {([$widest yMin] + [$widest yMax]) / 2}]
  set parts {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {abs(([$box xMin] + [$box xMax]) / 2 - $x) > 1 || abs(([$box yMin] + [$box yMax]) / 2 - $y) > 1} {
        continue
      }
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        if {[[[$box getBlockVia] getBottomLayer] getName] ne "TopMetal1"} {
          lappend parts [list via [$box getBlockVia]]
        }
      } elseif {![$box isVia] && [$box getWireShapeType] eq "DRCFILL"} {
        lappend parts [list fill [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
          [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
      }
    }
  }
  return $parts
}

# The grid's own TopMetal1 to TopMetal2 via on a strap of this width
proc up_via {net width} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"
          && [[[$box getBlockVia] getBottomLayer] getName] eq "TopMetal1" && [$box getDX] == $width} {
        return [$box getBlockVia]
      }
    }
  }
  return ""
}

proc overlaps {box x1 y1 x2 y2 margin} {
  expr {[$box xMin] < $x2 + $margin && [$box xMax] > $x1 - $margin
        && [$box yMin] < $y2 + $margin && [$box yMax] > $y1 - $margin}
}

proc blocked {boxes x1 y1 x2 y2 margin} {
  foreach box $boxes {
    if {[overlaps $box $x1 $y1 $x2 $y2 $margin]} {
      return $box
    }
  }
  return ""
}

set end_rows {}
set added_stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set swire [lindex [$net getSWires] 0]
  set widths {}
  foreach width [list $overlap [expr {$overlap / 2}]] {
    set end_stack($width) [rail_stack $net $width]
    set end_via($width) [up_via $net $width]
    if {$end_stack($width) ne "" && $end_via($width) ne ""} {
      lappend widths $width
    }
  }

  # Rails and their stacks
  set rails {}
  array unset feeds
  foreach grid_wire [$net getSWires] {
    foreach box [$grid_wire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        if {[$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal1"} {
          lappend feeds($y) [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[$box getTechLayer] eq $metal1} {
        lappend rails [list [$box xMin] [$box xMax] $y]
      }
    }
  }

  # Rail ends out of reach
  array unset ends
  foreach rail $rails {
    lassign $rail x1 x2 y
    if {![info exists feeds($y)]} {
      continue
    }
    set xs [lsort -integer [lmap x $feeds($y) {expr {$x >= $x1 && $x <= $x2 ? $x : [continue]}}]]
    if {$xs eq ""} {
      continue
    }
    if {[lindex $xs 0] - $x1 > $reach} {
      lappend ends(west,$x1) $y
    }
    if {$x2 - [lindex $xs end] > $reach} {
      lappend ends(east,$x2) $y
    }
  }

  # Runs of ends along one edge
  set runs {}
  foreach key [lsort [array names ends]] {
    lassign [split $key ,] side edge
    set run {}
    foreach y [lsort -integer $ends($key)] {
      if {$run ne "" && $y - [lindex $run end] > 1.5 * $rail_pitch} {
        lappend runs [list $side $edge $run]
        set run {}
      }
      lappend run $y
    }
    lappend runs [list $side $edge $run]
  }

  foreach run $runs {
    lassign $run side edge ys
    set y1 [expr {[lindex $ys 0] - $dbu}]
    set y2 [expr {[lindex $ys end] + $dbu}]
    set where "[expr {$edge / double($dbu)}] um, y [expr {$y1 / double($dbu)}] to [expr {$y2 / double($dbu)}] um"

    # Clear of the keep-out above and below, of the other rail, and of the
    # rail's own straps: a VSS strap pushed east by a VDD one came to overlap
    # a VSS grid strap by 0.76 um, and the two via stacks under the overlap
    # broke Via1 to Via4 width and spacing and TopVia2 spacing (run trial-17,
    # x 925.46 um)
    set blockers [concat [supply_boxes $other $top1] [supply_boxes $net $top1]]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $top1} {
        continue
      }
      if {[$box yMax] <= [lindex $ys 0]} {
        set y1 [expr {max($y1, [$box yMax] + $gap)}]
      } elseif {[$box yMin] >= [lindex $ys end]} {
        set y2 [expr {min($y2, [$box yMin] - $gap)}]
      } else {
        lappend blockers $box
      }
    }
    set found 0
    foreach width $widths {
      set x1 [expr {$side eq "west" ? $edge : $edge - $width}]
      while {[set box [blocked $blockers $x1 $y1 [expr {$x1 + $width}] $y2 $gap]] ne ""} {
        set x1 [expr {$side eq "west" ? [$box xMax] + $gap : [$box xMin] - $gap - $width}]
      }
      if {abs($x1 + $width / 2 - $edge) <= $reach} {
        set found 1
        break
      }
    }
    if {!$found} {
      puts "no room for a $net_name rail end strap at $where"
      continue
    }
    set x2 [expr {$x1 + $width}]
    set center [expr {$x1 + $width / 2}]

    # TopMetal2 straps across the run, or else the nearest one
    set straps2 {}
    foreach box [supply_boxes $net $top2] {
      if {[$box getDX] > [$box getDY]} {
        lappend straps2 $box
      }
    }
    set crossings [lmap box $straps2 {expr {[$box yMin] >= $y1 && [$box yMax] <= $y2 ? $box : [continue]}}]
    if {$crossings eq ""} {
      set nearest ""
      foreach box $straps2 {
        set distance [expr {max([$box yMin] - $y2, $y1 - [$box yMax])}]
        set across [expr {max([$box xMin] - $x2, $x1 - [$box xMax], 0)}]
        if {$distance < $pitch2 && ($nearest eq "" || $distance < $nearest_distance
            || ($distance == $nearest_distance && $across < $nearest_across))} {
          set nearest $box
          set nearest_distance $distance
          set nearest_across $across
        }
      }
      if {$nearest ne ""} {
        set y1 [expr {min($y1, [$nearest yMin])}]
        set y2 [expr {max($y2, [$nearest yMax])}]
        if {[blocked $blockers $x1 $y1 $x2 $y2 $gap] eq ""} {
          set crossings [list $nearest]
        }
      }
    }
    set crossings [lmap box $crossings {expr {[$box xMax] >= $x1 - $pitch1 && [$box xMin] <= $x2 + $pitch1 ? $box : [continue]}}]
    array unset closest
    foreach box $crossings {
      set across [expr {max([$box xMin] - $x2, $x1 - [$box xMax], 0)}]
      if {![info exists closest([$box yMin])] || $across < [lindex $closest([$box yMin]) 1]} {
        set closest([$box yMin]) [list $box $across]
      }
    }
    set crossings [lmap key [lsort -integer [array names closest]] {lindex $closest($key) 0}]
    if {$crossings eq ""} {
      puts "no $net_name TopMetal2 strap reaches the rail end strap at $where"
      continue
    }

    odb::dbSBox_create $swire $top1 $x1 $y1 $x2 $y2 STRIPE
    set extended 0
    foreach box $crossings {
      if {[$box xMax] < $x2} {
        odb::dbSBox_create $swire $top2 [$box xMax] [$box yMin] $x2 [$box yMax] STRIPE
        incr extended [expr {$x2 - [$box xMax]}]
      } elseif {[$box xMin] > $x1} {
        odb::dbSBox_create $swire $top2 $x1 [$box yMin] [$box xMin] [$box yMax] STRIPE
        incr extended [expr {[$box xMin] - $x1}]
      }
      odb::dbSBox_create $swire $end_via($width) $center [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
    }

    # Via stacks onto every rail under the strap
    set stacks 0
    foreach rail $rails {
      lassign $rail rail_x1 rail_x2 y
      if {$y < $y1 || $y > $y2 || $rail_x1 > $x1 || $rail_x2 < $x2} {
        continue
      }
      foreach part $end_stack($width) {
        if {[lindex $part 0] eq "via"} {
          odb::dbSBox_create $swire [lindex $part 1] $center $y STRIPE
        } else {
          lassign $part kind layer left bottom right top
          odb::dbSBox_create $swire $layer [expr {$center + $left}] [expr {$y + $bottom}] \
            [expr {$center + $right}] [expr {$y + $top}] DRCFILL
        }
      }
      incr stacks
    }
    incr added_stacks $stacks
    lappend end_rows [list $net_name $side [expr {$edge / double($dbu)}] [expr {$x1 / double($dbu)}] \
      [expr {$width / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}] \
      [llength $ys] $stacks [llength $crossings] [expr {$extended / double($dbu)}]]
  }
}

set report [open $reports/end_straps.rpt w]
puts $report [format "%-6s%-6s%10s%10s%8s%10s%10s%6s%8s%6s%10s" \
  net end "edge um" "x um" "width" "y from" "y to" ends stacks top2 "top2 ext"]
foreach row $end_rows {
  puts $report [format "%-6s%-6s%10.2f%10.2f%8.2f%10.2f%10.2f%6d%8d%6d%10.2f" {*}$row]
}
puts $report "stacks $added_stacks"
close $report
puts [exec cat $reports/end_straps.rpt]

# ============================================================================
# Checks
# ============================================================================

set report [open $reports/taps.rpt w]
puts $report [format "%-6s%-8s%12s%12s" net edge "x um" "y um"]
foreach row $tap_rows {
  puts $report [format "%-6s%-8s%12.2f%12.2f" {*}$row]
}
close $report

check_power_grid -net VDD -error_file $reports/VDD.rpt
check_power_grid -net VSS -error_file $reports/VSS.rpt

write_db $design_dir/3_pdn.odb
