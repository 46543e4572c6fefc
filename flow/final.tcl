# ----------------------------------------------------------------------------
# final.tcl    Final database, DEF, netlist and GDS
# ----------------------------------------------------------------------------

source flow/settings.tcl
set reports [stage_reports 9_final]
set ::clock_tree_built 1
read_stage $design_dir/9_eco3.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Final database
global_connect
write_db $design_dir/final.odb

# The DEF leaves out the routing obstructions of the keep-out, which the
# stream would turn into layers that the map does not name. The database
# and the abstract keep them.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $design_dir/final.def

# Netlist without fill, decap cells kept
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_verilog -remove_cells $fillers $design_dir/final.v

# ============================================================================
# GDS
# ============================================================================

# The KLayout technology is the platform's with every LEF named by its full
# path. KLayout resolves LEF paths from the DEF's folder, and a DEF read
# without its LEFs loses the signal vias with only a warning.
set lef_files [list [file normalize $tech_lef] [file normalize $cell_lef]]
foreach lef $macro_lefs {
  lappend lef_files [file normalize $lef]
}
set handle [open $platform_dir/sg13g2.lyt]
set technology [read $handle]
close $handle
set lef_entries [join [lmap lef $lef_files {string cat "<lef-files>" $lef "</lef-files>"}] ""]
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
regsub {<map-file>[^<]*</map-file>} $technology "<map-file>$platform_dir/sg13g2.map</map-file>" technology
set handle [open $design_dir/final.lyt w]
puts -nonewline $handle $technology
close $handle

set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach cell $macro_cells {
  lappend gds_files $sram_dir/gds/$cell.gds
}

# The SRAM layouts hold empty placeholder cells for their bit kit
set allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

set stream_script [file normalize flow/stream.py]
set here [pwd]
cd $design_dir
set status [catch {
  exec klayout -b -zz -r $stream_script \
    -rd tech_file=final.lyt \
    -rd in_def=final.def \
    -rd design_name=$design_name \
    -rd in_files=[join $gds_files " "] \
    -rd allow_empty=$allow_empty \
    -rd out_file=final.gds \
    -rd report_file=[file normalize $here/$reports/stream.rpt] \
    2>@1
} output]
cd $here
set handle [open $reports/stream.log w]
puts $handle $output
close $handle
puts $output
if {$status} {
  error "GDS stream failed"
}

# ============================================================================
# Summary
# ============================================================================

set cells 0
set fill 0
set decap_cells 0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fillers} {
    incr fill
  } elseif {[string match sg13g2_decap_* [$master getName]]} {
    incr decap_cells
    set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  } else {
    incr cells
  }
}
set summary [open $reports/summary.rpt w]
puts $summary [format "%-28s%14d" "instances without fill" $cells]
puts $summary [format "%-28s%14d" "fill cells" $fill]
puts $summary [format "%-28s%14d" "decap cells" $decap_cells]
puts $summary [format "%-28s%14.0f" "decap area um2" $decap_area]
puts $summary [format "%-28s%14d" "nets" [llength [$block getNets]]]
puts $summary [format "%-28s%14.1f" "gds size MB" [expr {[file size $design_dir/final.gds] / 1e6}]]
close $summary
puts [exec cat $reports/summary.rpt]
