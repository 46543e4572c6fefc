# ----------------------------------------------------------------------------
# synth.tcl    Yosys synthesis of the rosella block
# ----------------------------------------------------------------------------

yosys -import

set design_dir $::env(DESIGN_DIR)
set reports    $design_dir/reports/synth
file mkdir $reports

# ============================================================================
# Libraries
# ============================================================================

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty -lib $cells
set stat_libs [list -liberty $cells]
foreach macro $::env(MACROS) {
    set view $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -lib $view
    lappend stat_libs -liberty $view
}

# ============================================================================
# RTL
# ============================================================================

set options {}
foreach dir $::env(RTL_INCLUDES) {
    lappend options -I $dir
}
foreach define $::env(RTL_DEFINES) {
    lappend options -D $define
}

read_slang --top rosella --keep-hierarchy --ignore-assertions {*}$options {*}$::env(RTL_FILES)

# Initial values from slang would give flops without a reset a power-up
# state that no cell has, so drop them.
setattr -unset init

hierarchy -check -top rosella

# ============================================================================
# Generic synthesis by unit
# ============================================================================

# Register arrays are mapped to flops word by word before synth. Its
# memory pass would merge the writes of an array into wide words and name
# the flops after them (evaluator_term[1][0] would hold bit 0 of
# evaluator_term[8]), which pairs the wrong registers in equivalence.
yosys proc
memory -nowiden

synth -top rosella

# The hierarchy table counts each instance without its submodules, so the
# rows below each unit of the top are summed into its total.
set summary [tee -q -s result.string stat]
set hierarchy [string range $summary [string first "=== design hierarchy ===" $summary] end]
set totals [dict create]
foreach line [split $hierarchy "\n"] {
    if {![regexp {^ +([0-9]+) ( *)\S+\$rosella\.(\S+)$} $line -> count indent instance]} continue
    if {$indent eq ""} { set unit $instance }
    dict incr totals $unit $count
}

set handle [open $reports/stat_by_unit.txt w]
puts $handle "Generic cells by unit of rosella, before mapping\n"
dict for {unit count} $totals {
    puts $handle [format "%-24s %8d" $unit $count]
}
puts $handle [format "%-24s %8d\n" total [tcl::mathop::+ {*}[dict values $totals]]]
puts $handle $hierarchy
close $handle

# ============================================================================
# Flat mapping
# ============================================================================

# Registers are named after their own bit before mapping, so that
# equivalence and the scan flow find them by their RTL names. This must
# come before any clean-up after flatten, which would rename an output
# register after the net of the parent that it drives.
flatten
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Clock gates come only from the clock_gate wrapper, and the bus keeper
# serves no net here.
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold} {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty $cells {*}$dont_use
opt

setundef -zero

set constraints $design_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle

# ABC sees neither wires nor the buffer trees that the fanout limit of 8
# adds after placement, which took a third of the period on the trial
# placement. It therefore maps for two thirds of the clk period.
abc -D 6500 -liberty $cells -constr $constraints {*}$dont_use

splitnets
opt_clean -purge

hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ============================================================================
# Reports and netlist
# ============================================================================

tee -q -o $reports/check.txt check -assert -mapped
tee -q -o $reports/stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $design_dir/synth.v
