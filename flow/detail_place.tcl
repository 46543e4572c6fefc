# ----------------------------------------------------------------------------
# detail_place.tcl    Design repair, legal placement and placed timing
# ----------------------------------------------------------------------------

source flow/settings.tcl
set reports [stage_reports 5_detail_place]
read_stage $design_dir/4_global_place.odb
routing_layers
set block [ord::get_db_block]

# Stitching added lockup latches and ties with no supply connection yet
global_connect

# Repair
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
set_dont_use $place(dont_use)
set_max_fanout $place(max_fanout) [current_design]
estimate_parasitics -placement

# scan_en and test_mode are constants in the functional mode, and
# repair_design leaves a constant net unbuffered. Both are freed until the
# trees stand. With the clock plan the scan_en tree is built here and then
# judged by repair_design like any other net; test_mode, constant in every
# mode and on 30 pins, is left to repair_design.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports

# Each switching port gets a buffer of its own, so that the port timing
# does not rest on whatever logic cell sits at the port: 93 ports had none
# in run trial-13.
set cells_before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set port_buffers [expr {[llength [$block getInsts]] - $cells_before}]

set tree_buffers {}
if {$clock_plan} {
  source flow/scan_enable_tree.tcl
}

repair_design
set_case_analysis 0 $test_ports

# Setup repair on placement parasitics, ahead of the clock tree
repair_timing -setup -skip_pin_swap

# Legalize
detailed_placement
optimize_mirroring

# Legalization moves the repaired cells, so setup is repaired once more on
# the legal placement and legalized again.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect

# The read register regions serve this stage only. Kept in the database,
# they crash legalization in the clock tree stage once its clock buffers
# get padding (signal 11 in dpl::PlacementDRC::checkPadding, run read-1).
foreach region [$block getRegions] {
  if {![string match read_* [$region getName]]} {
    continue
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ============================================================================
# Stage checks
# ============================================================================

set problems {}
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend problems "unplaced $name"
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend problems "unconnected supply [[$iterm getMTerm] getName] on $name"
    }
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "macro off the manufacturing grid: $name"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "macro outside the core: $name"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "macro not fixed: $name"
    }
  }
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "macros overlap: [[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}

# ============================================================================
# Placed timing at the slow corner
# ============================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $reports/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/drv.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
report_design_area > $reports/area.rpt
set summary [open $reports/summary.rpt w]
puts $summary [format "%-24s%14.3f" "wns ns" $wns]
puts $summary [format "%-24s%14.3f" "tns ns" $tns]
puts $summary [format "%-24s%14d" "instances" [llength [$block getInsts]]]
puts $summary [format "%-24s%14d" "port buffers" $port_buffers]
puts $summary [format "%-24s%14d" "scan enable buffers" [llength $tree_buffers]]
puts $summary [format "%-24s%14d" "stage problems" [llength $problems]]
close $summary
puts [exec cat $reports/summary.rpt]

write_db $design_dir/5_detail_place.odb

if {[llength $problems] > 0} {
  puts [join [lrange $problems 0 19] "\n"]
  error "[llength $problems] placement problems"
}
