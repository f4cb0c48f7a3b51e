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
# macro pins (flow/sram_lef.tcl). The Liberty copies hold the address and
# mask pins to 0.10 ns in place of the views' 0.04 ns, which no cell meets at
# ss (about 50 ps from a buf_16 at 9 fF beside the pin), see flow/sram_lib.tcl.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/gcp/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/gcp/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/gcp/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/gcp/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and the four chains are added at placement; the RTL ties scan_out low"

[power]
workload = "case=workload"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the last core_clk register and the ring_clk registers of scan chain 3"

# Crossings between ring_clk and core_clk, and the asynchronous resets

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta_reg", "u_core_reset.synced_reg"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through the two-stage reset synchroniser on core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_ring_reset.meta_reg", "u_ring.u_ring_reset.synced_reg"]
modes = ["func"]
reason = "the ring reset asserts asynchronously and is released through the two-stage reset synchroniser on ring_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan shift, scan_mode hands both resets straight to the registers, so the tester drives them and no synchroniser is in the path"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_toggle_reg"]
to = ["u_ring.u_request_sync.meta_reg"]
reason = "the ring end toggles this register once for each transfer, and the core end takes it through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ack_toggle_reg"]
to = ["u_ring.u_ack_sync.meta_reg"]
reason = "the core end toggles this register once for each answer, and the ring end takes it through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_running_reg"]
to = ["u_ring.u_ring_up.meta_reg"]
reason = "the ring running flag is low from the ring reset to the first ring_clk edge after it; the core takes it through a two-stage synchroniser without reset, which keeps following it during a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_running_reg"]
to = ["u_ring.u_core_up.meta_reg"]
reason = "the core running flag is low from the core reset to the first core_clk edge after it; the ring end takes it through a two-stage synchroniser without reset, which keeps following it during a ring reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_command", "u_ring.held_address", "u_ring.held_data"]
to = ["u_ring.request_command", "read_address", "u_regs.write_data"]
reason = "command, address and data of a transfer are held on ring_clk from launch until the answer; the core loads them on the edge of the synchronised request toggle, two core_clk cycles after its synchroniser, and only while the synchronised ring running flag is high"

[[crossing]]
scheme = "other"
from = ["u_ring.u_ring_reset.synced_reg"]
to = ["scan_out"]
reason = "the last register of scan chain 3 (the scan report, build/gcp/scan_chains.rpt) drives scan_out[3], which carries data only in scan shift, where both clocks come from one source and the shift SDC times the port against ring_clk; in functional operation the port is not read"

[[crossing]]
scheme = "qualified"
from = ["read_data"]
to = ["u_ring.line_data"]
reason = "the read value is loaded on core_clk one cycle before the answer toggle changes and is held until the next read; the ring puts it into the frame only after it has seen that toggle change through its synchroniser"

# Views that a neighbour reads, committed and rebuilt by make handoff-rev0
[[rebuilt]]
committed = "views/rev0/*.lef"
built = "build/handoff/rev0/*.lef"

[[rebuilt]]
committed = "views/rev0/*.lib"
built = "build/handoff/rev0/*.lib"

[[rebuilt]]
committed = "views/rev0/*.sdc"
built = "build/handoff/rev0/*.sdc"
