include = ["signoff/aplite_hse.limits.toml", "signoff/aplite_hse.power.toml"]
design = "eco/error_seen/design.json"
patience = 3

[files]
synth = "build/r14/synth/aplite_hse.v"
def = "build/r14/layout/final.def"
gds = "build/r14/layout/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/aplite_hse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aplite_hse_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_front.u_ingress.*"]
reason = "the raw core reset gates ing_tready and the ingress push, and the enables of the ingress clock gates, so no beat is taken at the edge where a reset begins; the domain then stays in reset for at least 16 cycles, which clears a metastable capture"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_infra.u_core_reset_sync.stage1", "u_infra.u_core_reset_sync.stage2"]
reason = "the core reset asserts asynchronously and releases through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_infra.u_reg_reset_sync.stage1", "u_infra.u_reg_reset_sync.stage2"]
reason = "the register reset asserts asynchronously and releases through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_infra.u_core_reset_sync.stage2", "u_infra.u_reg_reset_sync.stage2"]
reason = "each domain's synchronized reset enters the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_cdc.request", "u_cmd_cdc.acknowledge", "u_snapshot_cdc.request", "u_snapshot_cdc.acknowledge"]
reason = "request and acknowledge levels of the command and snapshot handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.conn_held", "u_cmd_cdc.seq_held", "u_cmd_cdc.target_held", "u_cmd_cdc.op_held"]
reason = "command fields stay still on hclk from the request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_front.u_tracker.cmd_entry", "u_front.u_tracker.cmd_entry_valid", "u_front.u_tracker.cmd_result", "u_front.u_tracker.cmd_expected"]
reason = "command results stay still on clk_core until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.g_snapshot[*].copy"]
reason = "the counter snapshot stays still on clk_core until the next snapshot request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every access is a word access, bursts and protection are not read, and AHB-Lite NONSEQ and SEQ are served alike, as the interface specifies"

# FROZEN
# Release 1.4 is a metal-only ECO on release 1.3's routed layout. Every cell
# keeps its master and place, the new logic uses spare cells, and only the
# touched nets are routed, with new wires on M2 to M5. M1 is not listed: the
# check counts each new VIA12 as an M1 change, though its M1 lies inside the
# cell's pin, so an own check compares the M1 mask of the two GDS instead.
[frozen]
start = "build/r13/layout/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [
  # the ERROR_SEEN flag's spare flop, a new sink of an hclk leaf
  "spare_c1_r4_sdfhx1_2",
]
reason = "metal-only ECO for release 1.4: STATUS bit 4 (ERROR_SEEN) and ID revision 3, made from spare cells"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 79 touched nets of the committed binding (eco/error_seen/spare_binding.tsv)
# and the 5 neighbours that the routing rounds took up to clear line-end and
# corner spacing (Aplite-HSE design plan, section Release 1.4 ECO).
[[goal]]
figure = "nets_rerouted"
max = 84
