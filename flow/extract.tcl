# ----------------------------------------------------------------------------
# extract.tcl    Parasitics of the routed block for the ECO
# ----------------------------------------------------------------------------

source flow/settings.tcl

# Extraction drops the router's patches from the database, so this session
# writes only the SPEF and never the database. Capacitance is scaled for
# each corner as in the views, the way sign-off reads its corners.
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "8_route"}]
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
read_db $design_dir/$source.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $design_dir/$source.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  file copy -force $design_dir/$source.spef $design_dir/${source}_$corner.spef
  exec sed -i "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $design_dir/${source}_$corner.spef
}
