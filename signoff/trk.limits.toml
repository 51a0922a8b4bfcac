# jacksmelt-trk sign-off limits

kind = "block"
kit = "sky130hd"

# Ceiling on synthesized cells, twice the planned 38,000
cells = 76000

[limits]
ir_drop_pct = 3

# Signals on met1 to met4, met5 for the grid only
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Full load at the cruise rate. Power is assigned by macro type, so the two leakage
# banks count at the accumulation banks' 6 mW, which is above their 3 mW.
[power]
mode = "cruise"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

# Clock periods by mode
[[timing.clock]]
name = ["clk_hi", "clk_core"]
modes = ["cruise"]
period_ns = 11.574

[[timing.clock]]
name = ["clk_lo", "clk_core"]
modes = ["approach"]
period_ns = 17.361

[[timing.clock]]
name = ["clk_scan", "clk_core"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["clk_host"]
modes = ["cruise", "approach"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.35]

# Range-FFT stream, abutting neighbor
[[timing.port]]
name = ["fft_*"]
modes = ["cruise", "approach"]
input_ns = [0.0, 4.2]

# Chirp synthesizer and receiver gain control
[[timing.port]]
name = ["slope_*", "gain_*"]
modes = ["cruise", "approach"]
output_ns = [0.0, 4.6]

# Avionics interface, across the die
[[timing.port]]
name = ["host_*"]
modes = ["cruise", "approach"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 50

# Scan shift, every port against clk_scan
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Clock port drivers
[[timing.port]]
name = ["clk_*"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# Every other port and mode, about 30% of the cruise period outside
[[timing.port]]
name = ["*"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Update deadline after the last bin of an averaged pair
[[goal]]
figure = "bench_max_update_latency_cycles"
max = 800

# One bin accepted every clock in the sustained workload
[[goal]]
figure = "bench_bins_per_kcycle"
min = 1000

# Outline fixed at RTL freeze: 2,219.96 x 1,635.30 um from 44% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3630301
