# ----------------------------------------------------------------------------
# scan_enable_capture.tcl    Capture setup of the scan enable paths
# ----------------------------------------------------------------------------

source flow/settings.tcl
set source  [expr {[info exists ::env(SCAN_SOURCE)] ? $::env(SCAN_SOURCE) : "5_detail_place"}]
set reports [stage_reports $source]
set port    $scan(enable_port)

read_libraries
read_db $design_dir/$source.odb
read_sdc constraints/capture.sdc
source $rc_script
estimate_parasitics -placement

# ============================================================================
# Worst paths from the port
# ============================================================================

# Clocks are ideal before the clock tree, so the slack counts the tree's
# delay against the 16 ns input budget and leaves clock skew out.
set gates [get_pins -of_objects [get_cells -filter "ref_name =~ *lgcp*"] -filter "direction == input"]
set handle [open $reports/scan_enable_capture.rpt w]
puts $handle "Capture setup from $port in $source, slow corner, placement parasitics"
puts $handle ""
foreach {label to} [list "worst path" {} "to a clock gate" $gates] {
  set path [lindex [find_timing_paths -from [get_ports $port] {*}[expr {[llength $to] ? [list -to $to] : {}}] \
    -path_delay max -sort_by_slack] 0]
  puts $handle [format "%-24s%10.3f ns  %s" $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $handle

report_checks -from [get_ports $port] -path_delay max -group_path_count 3 -format full \
  >> $reports/scan_enable_capture.rpt
puts [exec head -n 4 $reports/scan_enable_capture.rpt]
