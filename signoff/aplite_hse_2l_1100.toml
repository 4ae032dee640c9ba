# The 1.1 GHz grade of the two-lane block: the same RTL, outline and grid as
# release 2.0, with clk_core at 0.909 ns. The grid is release 2.0's, so are
# its feed points.
include = ["signoff/aplite_hse_2l_1100.limits.toml", "signoff/aplite_hse_2l.power.toml"]
design = "design_2l_1100.json"
patience = 3

# The 32-byte run keeps both record lanes busy, which the 64-byte workload
# does not, so power and static drop are judged there.
[power]
workload = "+test=records32 +seed=12 +hclk_ns=2.0 +scan_ns=10.0"

[files]
synth = "build/2l_1100/synth/aplite_hse.v"
def = "build/2l_1100/layout/final.def"
gds = "build/2l_1100/layout/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/aplite_hse_2l_1100_func.sdc"]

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
to = ["u_front.u_ingress.*", "clone_*_u_front_u_ingress_u_gate_*_u_icg.ENA"]
reason = "the raw core reset gates the ingress push and, at the ports, ing_tready, stash_tvalid and pay_tvalid, and the enables of the ingress clock gates and of the copies of those gates that the clock tree stage makes, so no beat is taken or offered at the edge where a reset begins; the domain then stays in reset for at least 16 cycles, which clears a metastable capture"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_infra.u_core_reset_sync.stage1", "u_infra.u_core_reset_sync.stage2"]
reason = "the core reset asserts asynchronously and releases through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_infra.u_reg_reset_sync.stage1", "u_infra.u_reg_reset_sync.stage2"]
reason = "the register reset asserts asynchronously and releases through its own synchronizer; the raw hresetn also holds ahb_hreadyout high and ahb_hresp low at the ports"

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
