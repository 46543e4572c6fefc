# ----------------------------------------------------------------------------
# eco_sta.tcl    Worst setup and hold of an ECO database on its extraction
# ----------------------------------------------------------------------------

# STA_DB names the database in the build folder (DESIGN_DIR), whose
# extraction wrote STA_DB_slow.spef and STA_DB_fast.spef.
source flow/settings.tcl
set ::clock_tree_built 1
read_stage_corners $design_dir/$::env(STA_DB).odb
read_spef -corner slow $design_dir/$::env(STA_DB)_slow.spef
read_spef -corner fast $design_dir/$::env(STA_DB)_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
