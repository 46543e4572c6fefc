# ----------------------------------------------------------------------------
# cross_clocks.tcl    Worst paths between clk and aclk, propagated clocks
# ----------------------------------------------------------------------------

# Reads the final database with one corner's Liberty and the views' SPEF
# of that corner, in a session of its own, and prints the worst setup and
# hold path of each direction between the two clocks (the 0.1 ns reserve
# of the second review's case 6 is in the SDC). Run from the checkout:
#
#     env CORNER=slow openroad -exit runs/trial-17/cross_clocks.tcl
#     env CORNER=fast openroad -exit runs/trial-17/cross_clocks.tcl
#
# DESIGN_DIR names another build folder (default build/rosella).
set ::clock_tree_built 1
set d [expr {[info exists ::env(DESIGN_DIR)] ? $::env(DESIGN_DIR) : "build/rosella"}]
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach c {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/lib/${c}_$sram_suffix.lib
}
read_db $d/final.odb
read_sdc constraints/func.sdc
read_spef $d/views/rosella_$corner.spef
foreach {from to} {clk aclk aclk clk} {
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts "CROSS $corner $from->$to $delay [get_property $path slack] [get_full_name [get_property $path endpoint]]"
    } else {
      puts "CROSS $corner $from->$to $delay none"
    }
  }
}
