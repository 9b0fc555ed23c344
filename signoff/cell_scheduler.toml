include = "signoff/cell_scheduler.limits.toml"
design = "design.json"

[files]
synth = "build/cell_scheduler/synth/synth.v"
def = "build/cell_scheduler/final/final.def"
gds = "build/cell_scheduler/final/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
