# ----------------------------------------------------------------------------
# capture_figures.tcl    Worst setup and hold slack of one mode and corner
# ----------------------------------------------------------------------------

# Reads ECO_SOURCE's database at CHECK_CORNER (slow unless set) alone, with
# its own extraction of that corner and the constraints of CHECK_MODE,
# prints the worst setup and hold slack and writes the worst setup paths.
source flow/settings.tcl
set source $::env(ECO_SOURCE)
set mode $::env(CHECK_MODE)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set library(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C]
set library(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]
lassign $library($corner) cell_lib macro_corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $cell_lib
foreach cell $macro_cells {
  read_liberty $sram_dir/lib/${cell}_$macro_corner.lib
}
read_db $design_dir/$source.odb
set ::clock_tree_built 1
source $rc_script
read_spef $design_dir/${source}_$corner.spef
read_sdc constraints/$mode.sdc
puts [format "%-28s%14.3f" "$mode $corner setup wns ns" [worst_slack -max]]
puts [format "%-28s%14.3f" "$mode $corner hold wns ns" [worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  > $design_dir/${source}_${mode}_${corner}_setup.rpt
