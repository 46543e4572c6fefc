# ----------------------------------------------------------------------------
# rosella.limits.toml    Sign-off limits of the specification
# ----------------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned size, as a ceiling on the synthesized netlist. The size
# is planned at 100,000 cells, as measured at the frozen RTL with two lanes
# (100,697 logic cells), in place of the first estimate of 31,000.
cells = 200000

# Static drop at the virus power. The specification allows 2% at 1.25 times
# that power, and drop is linear in current, so 2% / 1.25 = 1.6%.
[limits]
ir_drop_pct = 1.6

# Drop and power on the power virus
[power]
workload = "test=virus"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Functional clocks
# Setup uncertainty is 3% of each period.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.2913]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 19.416
uncertainty_ns = [0.05, 0.5825]

[[timing.clock]]
name = ["tck"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan shift and capture at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Demodulator interfaces
# The demodulator abuts the block.
[[timing.port]]
name = ["tone_*", "din_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 20

# Framer interface
# The framer is across the die, so its ready input takes the same 4.9 ns
# as the outputs.
[[timing.port]]
name = ["dout_*"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 40

# AXI4-Lite
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver = "sg13g2_buf_4"
load_ff = 20

# TAP ports
# Half of the TCK period lies outside the block.
[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every other port in every mode
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 20

# Lane capacity
# Two lanes at one byte a cycle give 206 MB/s. The bench measures over a
# window of whole codewords, and the bound allows 0.5% for its edges.
[[goal]]
figure = "bench_decode_mbps"
min = 205

# Combined line peak
[[goal]]
figure = "bench_line_mbps"
min = 60

# Outline at RTL freeze
# 52% utilization at 1.6:1 on the frozen netlist gives 3385.44 x 2116.80 um.
# The bounds hold the die to that outline within 0.1%.
[[goal]]
figure = "die_area_um2"
min = 7159000
max = 7173500
