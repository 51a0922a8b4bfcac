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
