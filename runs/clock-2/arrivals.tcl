# arrivals.tcl    Run clock-2: quantiles of the clk register pin arrivals of a
# tree-stage database (macro clock pins included), slow corner, placement
# parasitics. Usage: DESIGN_DIR=DIR openroad -exit runs/clock-2/arrivals.tcl

source flow/settings.tcl
set ::clock_tree_built 1
read_stage_corners $design_dir/7_cts.odb
read_sdc $sdc_func
estimate_parasitics -placement
set rows {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![get_property $pin is_register_clock]} continue
  set a [get_property $pin arrival_max_rise]
  set net [get_nets -of_objects $pin]
  set drv [get_full_name [lindex [get_pins -of_objects $net -filter "direction==output"] 0]]
  lappend rows [list $a [get_full_name $pin] $drv]
}
set rows [lsort -real -index 0 $rows]
set n [llength $rows]
puts "SPREAD n $n min [lindex $rows 0 0] max [lindex $rows end 0]"
foreach q {0.005 0.01 0.05 0.25 0.5 0.75 0.95 0.99 0.995} { puts "SPREAD q$q [lindex $rows [expr {int($q*$n)}] 0]" }
set drv_early [dict create]
foreach r [lrange $rows 0 200] { dict incr drv_early [lindex $r 2] }
puts "SPREAD early drivers: $drv_early"
set drv_late [dict create]
foreach r [lrange $rows end-200 end] { dict incr drv_late [lindex $r 2] }
puts "SPREAD late drivers: $drv_late"
foreach r [lrange $rows 0 3] { puts "SPREAD early $r" }
foreach r [lrange $rows end-3 end] { puts "SPREAD late $r" }
