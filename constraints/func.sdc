# ----------------------------------------------------------------------------
# func.sdc    Functional mode constraints of the rosella block
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# aclk is clk divided by two outside the block with rising edges aligned, so
# both start at 0 and are timed together. tck has no phase relation to either.
create_clock -name clk  -period 9.708  [get_ports clk]
create_clock -name aclk -period 19.416 [get_ports aclk]
create_clock -name tck  -period 50.0   [get_ports tck]

# Setup uncertainty is 3% of each period, rounded up
set_clock_uncertainty -setup 0.2913 [get_clocks clk]
set_clock_uncertainty -setup 0.5825 [get_clocks aclk]
set_clock_uncertainty -setup 1.5    [get_clocks tck]
set_clock_uncertainty -hold  0.05   [all_clocks]

# clk and aclk may reach the block pins up to 0.1 ns apart (integration
# notes, section 4.2 clk and aclk), so that skew is added to the
# uncertainty of the paths between them, in setup and in hold.
set_clock_uncertainty -setup 0.6825 -from [get_clocks clk]  -to [get_clocks aclk]
set_clock_uncertainty -setup 0.3913 -from [get_clocks aclk] -to [get_clocks clk]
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

# Test mode and scan shift are off in operation. test_mode selects the
# synchronized resets and opens the macro outputs. scan_en is static in
# operation and toggles only in capture, where it is timed at 25 MHz; timed
# here it would ask a tree to 16,000 scan enables for 103 MHz. Hold on the
# shift paths is judged in the shift mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# clk: demodulator, framer, reset and test ports
# ============================================================================

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]

set demodulator_in [get_ports {tone_valid tone_line* tone_last tone_error* tone_margin* din_valid din_data* din_line* din_status*}]
set_input_delay  {*}$core -max 3.4 $demodulator_in
set_input_delay  {*}$core -min 0.0 $demodulator_in
set_output_delay {*}$core -max 4.9 [get_ports {tone_ready din_ready}]
set_output_delay {*}$core -min 0.0 [get_ports {tone_ready din_ready}]

set framer_out [get_ports {dout_valid dout_data* dout_line* dout_status*}]
set_input_delay  {*}$core -max 4.9 [get_ports dout_ready]
set_input_delay  {*}$core -min 0.0 [get_ports dout_ready]
set_output_delay {*}$core -max 4.9 $framer_out
set_output_delay {*}$core -min 0.0 $framer_out

set control_in [get_ports {rst_n scan_en scan_in*}]
set_input_delay  {*}$core -max 3.4 $control_in
set_input_delay  {*}$core -min 0.0 $control_in
set_output_delay {*}$core -max 4.9 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# ============================================================================
# aclk: AXI4-Lite
# ============================================================================

set axi [at_mean_arrival aclk]

set axi_in  [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi -max 8.7 $axi_in
set_input_delay  {*}$axi -min 0.0 $axi_in
set_output_delay {*}$axi -max 8.7 $axi_out
set_output_delay {*}$axi -min 0.0 $axi_out

set_input_delay  {*}$axi -max 3.4 [get_ports aresetn]
set_input_delay  {*}$axi -min 0.0 [get_ports aresetn]

# ============================================================================
# tck: TAP
# ============================================================================

# Both ends of the TAP launch on the falling edge of tck and sample on the
# rising edge. The half period outside the block is therefore the launch
# offset in each direction. tms and tdi arrive 25 ns after a rising edge,
# and tdo and tdo_en count 25 ns back from the falling edge after their
# launch, which puts the outside sample on the rising edge between.
set tap [at_mean_arrival tck]

set_input_delay  {*}$tap -max 25.0 [get_ports {tms tdi}]
set_input_delay  {*}$tap -min 0.0  [get_ports {tms tdi}]
set_output_delay {*}$tap -clock_fall -max 25.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap -clock_fall -min 0.0  [get_ports {tdo tdo_en}]

# trst_n resets the TAP asynchronously. The default budget only gives it a
# launch point, its release is bounded to half a tck period, and it has no
# removal check, because it has no phase relation to tck.
set_input_delay  {*}$tap -max 3.4 [get_ports trst_n]
set_input_delay  {*}$tap -min 0.0 [get_ports trst_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ============================================================================
# Crossings between clk and tck
# ============================================================================

# MBIST status enters the TAP through sync_2ff. One clk period bounds the
# skew between the status bits, and the first stage has no hold relation
# to clk.
set status_sync [get_pins {u_tap.*stage1*/D}]
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk] -to $status_sync
set_false_path -hold -from [get_clocks clk] -to $status_sync

# The BIST start toggle enters the clk domain through sync_2ff, bounded to
# one clk period and with no hold relation to tck.
set start_sync [get_pins {u_mbist.*stage1*/D}]
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks tck] -to $start_sync
set_false_path -hold -from [get_clocks tck] -to $start_sync
