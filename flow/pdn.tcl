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
