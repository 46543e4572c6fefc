# ----------------------------------------------------------------------------
# endpoints.tcl    Worst setup endpoints of a final database, as sign-off reads it
# ----------------------------------------------------------------------------

# usage (from the checkout): RUN_DIR=BUILD OUT=FILE openroad -exit runs/setup-1/endpoints.tcl
# Reads BUILD's final database with sign-off's slow parasitics (from a
# signoff --release run in BUILD/signoff-release) and the func constraints,
# and writes each clk endpoint of the 3,000 worst a line: name, slack,
# launch clock latency, capture clock delay, skew and data arrival, in ns.
# The path to port_address[62] is written beside it in full.
source runs/setup-1/read_final.tcl
set h [open $out w]
foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack] {
  puts $h [format "%s %.4f %.4f %.4f %.4f %.4f" [get_full_name [$path pin]] \
    [expr {[$path slack] * 1e9}] [expr {[$path source_clk_latency] * 1e9}] \
    [expr {[$path target_clk_delay] * 1e9}] [expr {[$path clk_skew] * 1e9}] \
    [expr {[$path data_arrival_time] * 1e9}]]
}
close $h
report_checks -path_delay max -to {u_storage.u_banks.port_address[62]$_DFF_PN0_/D} \
  -format full_clock_expanded -digits 4 > $out.path62
