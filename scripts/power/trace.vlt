`verilator_config

// Trace the design alone. Tracing the testbench's own variables also trips an
// internal error in this Verilator.
tracing_off -scope "*"
tracing_on -scope "trk_power.bench.dut*"
