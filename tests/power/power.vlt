// ----------------------------------------------------------------------------
// power.vlt    Trace settings of the activity runs
// ----------------------------------------------------------------------------

`verilator_config

// Only the netlist and its cells are recorded. The rules go by scope,
// because a rule on the bench file also drops the dut, whose instance
// line is in that file.
tracing_off -scope "power_bench.*"
tracing_on  -scope "power_bench.bench.dut.*"
