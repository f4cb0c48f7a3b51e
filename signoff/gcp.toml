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
# The LEF copies give each input a gate area, so antenna repair sees the
# macro pins (flow/sram_lef.tcl).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/gcp/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/gcp/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SRAM views allow 0.04 ns on address and mask pins, which no cell meets
# at ss (about 50 ps from buf_16 at 9 fF). The SDC's 0.75 ns limit holds them.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "SRAM address and mask pins carry a 40 ps transition limit that no standard cell meets at the slow corner"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and the four chains are added at placement; the RTL ties scan_out low"

[power]
workload = "case=workload"
