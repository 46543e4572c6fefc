# ----------------------------------------------------------------------------
# routing.tcl    Antenna rounds and marker count after detailed route
# ----------------------------------------------------------------------------

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode   sg13g2_antennanp

# Free row space takes decap cells, widest first, and the one- and two-site
# fill cells close what is left, since the placer fails on a gap that its
# masters cannot fill exactly (DPL-0002 on a gap of 605 sites with the two
# decap cells alone). sg13g2_fill_8 and sg13g2_fill_4 are left out, so that
# no fill cell takes a place that a decap cell fits. All go in ahead of
# detailed routing, and remove_fillers takes out every kind.
set row_fill {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
proc fill_rows {} {
  global row_fill fillers clock_plan
  filler_placement [expr {$clock_plan ? $row_fill : $fillers}]
  global_connect
}

# A diode added after detailed routing needs room, so the fill is taken out
# for each further round and put back before the router runs again. The
# rounds run and the antenna nets left are returned.
proc antenna_rounds {reports drc_report} {
  global fillers diode
  set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
  set round 0
  while {$antenna_nets > 0 && $round < 3} {
    incr round
    remove_fillers
    repair_antennas $diode -iterations 5 -ratio_margin 10
    fill_rows
    detailed_route -output_drc $drc_report -verbose 1
    set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
  }
  return [list $round $antenna_nets]
}

proc count_markers {drc_report} {
  set markers 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $handle
  }
  return $markers
}
