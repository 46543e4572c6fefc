# ----------------------------------------------------------------------------
# route.tcl    Global route, antenna repair, fill and detailed route
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/routing.tcl
set reports [stage_reports 8_route]
set ::clock_tree_built 1
read_stage_corners $design_dir/7_cts.odb
routing_layers
routing_adjustments
set_dont_use $place(dont_use)
set block [ord::get_db_block]

# ============================================================================
# Global route
# ============================================================================

# Setup repair strings rebuffer cells in series on side paths, 23 of
# sg13g2_buf_1 (2.6 ns) on a bank address path in run trial-9. Every
# rebuffer cell next to another one is taken out, and repair after global
# route builds those paths again. Removal inside an incremental global
# route crashes the router (run trial-10), so it comes first.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set neighbours 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [string match rebuffer* [[$other getInst] getName]]} {
        incr neighbours
      }
    }
  }
  if {$neighbours > 0} {
    lappend chained [$inst getName]
  }
}
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}

# Weak cells on long nets set the worst paths after routing: an a221oi_1
# at 1.73 ns of slew on 86 fF took 1.42 ns of a -1.139 ns path, and no
# larger a221oi exists to size to (run eco-r2). Data nets are repaired to
# the transition below at the slow corner, in this session only, so that
# such drivers are buffered; the Liberty limits are not changed. This runs
# on placement parasitics ahead of global route: on global-route
# parasitics, with each change rerouted, it had not ended after 20 minutes.
estimate_parasitics -placement
set_max_transition $route(data_slew) [current_design]
set cells_before_slew [llength [$block getInsts]]
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
set slew_cells [expr {[llength [$block getInsts]] - $cells_before_slew}]
# The Liberty limits alone hold again for the repair after global route;
# the timer keeps the tighter of a design limit and a library one.
set_max_transition 1000 [current_design]


# Overflow ends the router with GRT-0116, which is held until the
# congestion report and the database are written.
set congested [catch {
  global_route -verbose -congestion_report_file $reports/congestion.rpt
} message]
if {$congested} {
  write_db $design_dir/8_route_failed.odb
  error "global route: $message"
}
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 > $reports/global_route_setup.rpt
set global_wns [worst_slack -max]
set global_tns [total_negative_slack -max]
set global_hold [worst_slack -min]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_drv.rpt

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

# Without it, storage nets that placement parasitics showed short reached
# -9.172 ns of setup and 9.2 ns of slew after routing (run signoff-1). Each
# round of changes is legalized and its nets rerouted incrementally.
set cells_before [llength [$block getInsts]]
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10
repair_scan_enable_nets -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt
set cells_design [llength [$block getInsts]]

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_passes 50 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
repair_timing -setup -repair_tns 100 -max_passes 50 -skip_last_gasp
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt

# The first round strings buffers on side paths whose delay shows only once
# they are legalized and routed: 55 rebuffer cells in series took a path
# from -0.079 to -1.204 ns (run trial-11). A second round on the rerouted
# nets repairs without buffering, so that it can take such buffers out
# again but adds no new ones.
estimate_parasitics -global_routing
set second_wns [worst_slack -max]
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_passes 50 -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_second.rpt
set cells_timing [llength [$block getInsts]]
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded > $reports/repaired_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded > $reports/repaired_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repaired_drv.rpt
set repaired_wns [worst_slack -max]
set repaired_tns [total_negative_slack -max]
set repaired_hold [worst_slack -min]
write_db $design_dir/8_1_repaired.odb

# A trial of the tree or the placement is judged here, ahead of the router
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "repaired"} {
  puts [format "global route wns %.3f tns %.3f hold %.3f; repaired wns %.3f hold %.3f; cells %d design %d timing %d" \
    $global_wns $global_tns $global_hold $repaired_wns $repaired_hold $cells_before $cells_design $cells_timing]
  exit
}

# ============================================================================
# Antennas and fill
# ============================================================================

set drc_report $reports/drc.rpt

repair_antennas $diode -iterations 5 -ratio_margin 10
check_placement -verbose

fill_rows

# ============================================================================
# Detailed route
# ============================================================================

# Interim marker reports show early where a short will not clear.
detailed_route -output_drc $drc_report -verbose 1 -drc_report_iter_step 4

set antenna_first [check_antennas -report_file $reports/antenna.rpt]
lassign [antenna_rounds $reports $drc_report] round antenna_nets

# ============================================================================
# Stage checks
# ============================================================================

set markers [count_markers $drc_report]
set routed [design_is_routed]

set diodes 0
set fill 0
set decap_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_antennanp"} {
    incr diodes
  } elseif {$master in $fillers} {
    incr fill
  } elseif {[string match sg13g2_decap_* $master]} {
    incr decap_cells
  }
}

set summary [open $reports/summary.rpt w]
puts $summary [format "%-28s%14.3f" "global route wns ns" $global_wns]
puts $summary [format "%-28s%14.3f" "global route tns ns" $global_tns]
puts $summary [format "%-28s%14.3f" "global route hold ns" $global_hold]
puts $summary [format "%-28s%14d" "chained rebuffers removed" [llength $chained]]
puts $summary [format "%-28s%14d" "data slew repair cells" $slew_cells]
puts $summary [format "%-28s%14d" "design repair cells" [expr {$cells_design - $cells_before}]]
puts $summary [format "%-28s%14d" "timing repair cells" [expr {$cells_timing - $cells_design}]]
puts $summary [format "%-28s%14.3f" "first round rerouted wns ns" $second_wns]
puts $summary [format "%-28s%14.3f" "repaired wns ns" $repaired_wns]
puts $summary [format "%-28s%14.3f" "repaired tns ns" $repaired_tns]
puts $summary [format "%-28s%14.3f" "repaired hold ns" $repaired_hold]
puts $summary [format "%-28s%14d" "antenna nets first route" $antenna_first]
puts $summary [format "%-28s%14d" "antenna rounds" $round]
puts $summary [format "%-28s%14d" "antenna nets" $antenna_nets]
puts $summary [format "%-28s%14d" "antenna diodes" $diodes]
puts $summary [format "%-28s%14d" "fill cells" $fill]
puts $summary [format "%-28s%14d" "decap cells" $decap_cells]
puts $summary [format "%-28s%14d" "drc markers" $markers]
puts $summary [format "%-28s%14s" "all nets routed" [expr {$routed ? "yes" : "no"}]]
close $summary
puts [exec cat $reports/summary.rpt]

write_db $design_dir/8_route.odb

# Markers and antenna nets are judged by sign-off on the final database, so
# a dirty route goes on to the GDS and is listed there. Unrouted nets end
# the stage.
if {$markers > 0 || $antenna_nets > 0} {
  puts "WARNING route: $markers drc markers, $antenna_nets antenna nets"
}
if {!$routed} {
  file copy -force $design_dir/8_route.odb $design_dir/8_route_unrouted.odb
  error "route: nets left unrouted"
}
