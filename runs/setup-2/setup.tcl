# setup.tcl    Run setup-2: func setup at the slow corner on a round's own
# extraction (ECO_SOURCE names the round), and the path to the endpoint
# that trial-33 missed

source flow/settings.tcl
source flow/routing.tcl
set source $::env(ECO_SOURCE)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell $macro_cells { read_liberty $sram_dir/lib/${cell}_slow_1p08V_125C.lib }
read_db $design_dir/$source.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script
read_spef $design_dir/${source}_slow.spef
report_checks -path_delay max -group_path_count 5 -format end
puts "STA wns [worst_slack -max] tns [total_negative_slack -max]"
report_checks -path_delay max -to [get_pins {u_storage.probe_last_symbol[9]$_DFF_PN0_/D}] -format end
