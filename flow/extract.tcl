# ----------------------------------------------------------------------------
# extract.tcl    Parasitics of the routed block for the ECO
# ----------------------------------------------------------------------------

source flow/settings.tcl

# Extraction drops the router's patches from the database, so this session
# writes only the SPEF and never the database.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
read_db $design_dir/8_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $design_dir/8_route.spef
