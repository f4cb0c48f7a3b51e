include = "signoff/gcp.limits.toml"
design = "build/eco/design.json"
patience = 4

# Revision 1: the resynthesised patched RTL, and the base layout patched by
# flow/gcp/eco.tcl
[files]
synth = "build/eco/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gcp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcp_shift.sdc"]

# Everything but the patch stays as the base layout has it: pins, outline,
# macros, the clock tree and every base cell's place. The patch adds no
# register, so the tree gets no new sink. Gates that the patch left without a
# load are removed, and base cells on the patch's paths that the ECO stage
# resized and had to move are listed under except as the stage wrote them.
# Revision 1 is a placement ECO, as in release 1.1, since the metal-only
# stage (ECO_STYLE=metal) does not meet setup on this base (design review,
# N14).
[frozen]
start = "build/gcp/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["met5", "via4"]
reason = "the ECO patches the routed base database; met5 and its vias carry only the power grid, which the patch does not touch; the cells under except are gates that lost every load to the patch and were removed, and base cells on the patch's paths that were resized for its timing and moved by legalisation"
# begin: removed gates, written by scripts/eco_except.py from the ECO stage's removed.txt
except = [
    '_102104_',
]
# end: removed gates

# At most 150 cells added or moved by the patch
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 150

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
workload = "case=workload,case_root=cases"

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

# Views that a neighbour reads, committed and rebuilt by make handoff-rev1
[[rebuilt]]
committed = "views/rev1/*.lef"
built = "build/handoff/rev1/*.lef"

[[rebuilt]]
committed = "views/rev1/*.lib"
built = "build/handoff/rev1/*.lib"

[[rebuilt]]
committed = "views/rev1/*.sdc"
built = "build/handoff/rev1/*.sdc"
