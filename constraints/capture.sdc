# ----------------------------------------------------------------------------
# capture.sdc    Scan capture mode constraints of the rosella block
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# The tester drives every clock at 25 MHz, with clk and aclk in phase.
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name aclk -period 40.0 [get_ports aclk]
create_clock -name tck  -period 40.0 [get_ports tck]

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# clk and aclk may reach the block pins up to 0.1 ns apart (integration
# notes, section 4.2 clk and aclk), so that skew is added to the
# uncertainty of the paths between them, in setup and in hold.
set_clock_uncertainty -setup 1.3    -from [get_clocks clk]  -to [get_clocks aclk]
set_clock_uncertainty -setup 1.3    -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold  0.15   -from [get_clocks clk]  -to [get_clocks aclk]
set_clock_uncertainty -hold  0.15   -from [get_clocks aclk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Mode
# ============================================================================

# Capture holds the test mode on and leaves scan_en a timed input. The TAP
# is on no chain, so it is held in reset.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports trst_n]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.020 [get_ports {tone_ready din_ready}]
set_load 0.040 [get_ports {dout_valid dout_data* dout_line* dout_status*}]
set_load 0.020 [get_ports -filter "direction == output" s_axi_*]
set_load 0.020 [get_ports {tdo tdo_en}]
set_load 0.020 [get_ports scan_out*]

# ============================================================================
# clk: scan ports
# ============================================================================

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 16.0 [get_ports {scan_in* scan_en}]
set_input_delay  {*}$core -min 0.0  [get_ports {scan_in* scan_en}]
set_output_delay {*}$core -max 16.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0  [get_ports scan_out*]

# ============================================================================
# clk: demodulator, framer and reset ports
# ============================================================================

set core_in [get_ports {tone_valid tone_line* tone_last tone_error* tone_margin* din_valid din_data* din_line* din_status* dout_ready rst_n}]
set core_out [get_ports {tone_ready din_ready dout_valid dout_data* dout_line* dout_status*}]
set_input_delay  {*}$core -max 3.4 $core_in
set_input_delay  {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 4.9 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# ============================================================================
# aclk: AXI4-Lite
# ============================================================================

set axi [at_mean_arrival aclk]

set axi_in  [get_ports -filter "direction == input" {s_axi_* aresetn}]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi -max 3.4 $axi_in
set_input_delay  {*}$axi -min 0.0 $axi_in
set_output_delay {*}$axi -max 4.9 $axi_out
set_output_delay {*}$axi -min 0.0 $axi_out

# ============================================================================
# tck: TAP
# ============================================================================

set tap [at_mean_arrival tck]

set_input_delay  {*}$tap -max 3.4 [get_ports {tms tdi}]
set_input_delay  {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -clock_fall -max 4.9 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap -clock_fall -min 0.0 [get_ports {tdo tdo_en}]

# ============================================================================
# Crossings between clk and tck
# ============================================================================

# MBIST status enters the TAP through sync_2ff. One clk period bounds the
# skew between the status bits, and the first stage has no hold relation
# to clk.
set status_sync [get_pins {u_tap.*stage1*/D}]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to $status_sync
set_false_path -hold -from [get_clocks clk] -to $status_sync

# The BIST start toggle enters the clk domain through sync_2ff, bounded to
# one clk period and with no hold relation to tck.
set start_sync [get_pins {u_mbist.*stage1*/D}]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks tck] -to $start_sync
set_false_path -hold -from [get_clocks tck] -to $start_sync
