# ----------------------------------------------------------------------------
# read_final.tcl    A build folder's final database as sign-off reads it
# ----------------------------------------------------------------------------

# Sourced by endpoints.tcl and latency.tcl from the checkout: reads
# RUN_DIR's final database at the slow corner with the func constraints and
# the slow parasitics of a signoff --release run in RUN_DIR/signoff-release,
# or the database and slow SPEF named by DATABASE and SPEF.
source flow/settings.tcl
set run $::env(RUN_DIR)
set out $::env(OUT)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$run/rosella/final.odb"}]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$run/signoff-release/parasitics/slow_1p08V_125C.spef"}]
