# ----------------------------------------------------------------------------
# write_sdf.tcl    Typical-corner SDF of the final database
# ----------------------------------------------------------------------------

source flow/settings.tcl
set sdf_file [expr {[info exists ::env(SDF_FILE)] ? $::env(SDF_FILE) : "$design_dir/views/${design_name}_typ.sdf"}]

# Typical corner
read_typical_libraries
read_db $design_dir/final.odb
read_spef $design_dir/views/${design_name}_typ.spef
set ::clock_tree_built 1
read_sdc $sdc_func

write_sdf -divider . -include_typ -digits 4 -no_timestamp $sdf_file
