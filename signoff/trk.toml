include = "signoff/trk.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/trk/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/trk/base/6_final.odb"
gds = "build/flow/results/sky130hd/trk/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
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
