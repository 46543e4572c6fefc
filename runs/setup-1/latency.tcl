# ----------------------------------------------------------------------------
# latency.tcl    Clock arrival at every clk register of a final database
# ----------------------------------------------------------------------------

# usage (from the checkout): RUN_DIR=BUILD OUT=FILE openroad -exit runs/setup-1/latency.tcl
# Slow corner, sign-off's parasitics; a line a register clock pin: name,
# arrival (s), driving pin, cell location (database units).
source runs/setup-1/read_final.tcl
set h [open $out w]
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} continue
  if {[get_name [lindex $clocks 0]] ne "clk"} continue
  set arr [get_property $pin arrival_max_rise]
  set net [get_nets -of_objects $pin]
  set drv [get_pins -of_objects $net -filter "direction==output"]
  set inst [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  puts $h [format "%s %.4f %s %s" [get_full_name $pin] $arr [get_full_name $drv] [join $inst ,]]
}
close $h
