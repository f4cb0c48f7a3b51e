include = "signoff/gcp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/gcp/synth.v"
odb = "build/gcp/final.odb"
gds = "build/gcp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gcp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcp_shift.sdc"]

# The kit's models print every access; these keep its timing and flag a write
# and a read of one word in the same cycle.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[power]
workload = "case=workload"
