include = "signoff/trk.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/trk/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/trk/base/6_final.odb"
gds = "build/flow/results/sky130hd/trk/base/6_final.gds"

# The layout is made with the flow's copy of each SRAM LEF, whose input pins carry
# a gate area for antenna repair (make flow-views).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[mode]]
name = "cruise"
sdc = ["constraints/trk_cruise.sdc"]

[[mode]]
name = "approach"
sdc = ["constraints/trk_approach.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_shift.sdc"]

# Scan is stitched by the flow after placement. The scan ports stand in the RTL with
# their outputs tied low, and functional mode holds the test inputs at 0.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops and chains are added after synthesis; the ports stand in the RTL"

# The SRAMs' Liberty limits the slew at their address and mask pins to 0.04 ns,
# which no cell of the kit can drive. The SDC's design-wide 0.75 ns limit holds there.
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the typical-only SRAM view sets a 0.04 ns slew limit on address and mask pins that no cell meets"

# Clock-domain crossings

# Scan mode holds the output of every reset synchronizer inactive, so in shift the
# resets clear nothing and are static.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_host_n"]
modes = ["shift"]
reason = "scan_mode bypasses every reset synchronizer in shift, so neither reset reaches a register there"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n"]
modes = ["cruise", "approach"]
reason = "both resets assert asynchronously and are released through a two-flop reset synchronizer on each clock that they clear; each also enters the two-flop synchronizer of the report FIFO side that the other domain owns as data, so that it clears that side in step with its clock"

# The write side of the report FIFO takes either reset through two catch flops on
# clk_core, and the read side follows the second of them through its own reset
# synchronizer on clk_host.
[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_rst_wr.caught_n"]
to = ["u_clocks.u_rst_rd.stage1"]
reason = "the read side of the report FIFO enters reset after a core reset alone, and leaves reset after a host reset, only through a two-flop synchronizer on clk_host that follows the write side's second catch flop, which changes at clk_core edges or is cleared at once by either reset"

[[crossing]]
scheme = "synchroniser"
from = ["rate_lo"]
to = ["u_clocks.u_en_hi_select.stage1", "u_clocks.u_en_lo_select.stage1"]
reason = "the rate select is asynchronous and enters a two-flop synchronizer on each leg of the rate mux"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.en_hi_token_q", "u_clocks.en_lo_token_q"]
to = ["u_clocks.u_en_lo_token_sync.stage1", "u_clocks.u_en_hi_token_sync.stage1"]
reason = "each leg sees the other leg's token register through a two-flop synchronizer on its own clock, and a token toggles only after the leg has stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.en_lo_q"]
to = ["u_clocks.u_ack_sync.stage1"]
reason = "rate_ack reports the low leg's enable through a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.pub_gray"]
to = ["u_host.u_wr_sync.stage1"]
reason = "Gray-coded published write pointer of the report FIFO, one bit changes per step"

# Synthesis merges the top bit of the Gray free pointer with the equal top bit of
# the binary one, so free_ptr[4] drives that bit of the synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_host.rd_gray", "u_host.free_ptr[4]"]
to = ["u_host.u_rd_sync.stage1"]
reason = "Gray-coded free pointer of the report FIFO, one bit changes per step"

[[crossing]]
scheme = "qualified"
from = ["u_host.g_word[*].word"]
to = ["u_host.host_data"]
reason = "the host side loads a FIFO word only once the synchronized write pointer has published it, and the word is not written again until the synchronized free pointer has passed it"

# Power over the sustained part of the workload run
[power]
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
