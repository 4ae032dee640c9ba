include = ["signoff/aplite_hse.limits.toml", "signoff/aplite_hse.power.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/aplite_hse.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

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
to = ["u_front.u_ingress.*", "clone_*_u_front_u_ingress_*"]
reason = "the raw core reset gates ing_tready and the ingress push, and the enables of the ingress clock gates, which the tree builder clones as leaf drivers in this layout, so no beat is taken at the edge where a reset begins; the domain then stays in reset for at least 16 cycles, which clears a metastable capture"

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
# Release 1.2 is a functional ECO on the routed layout of release 1.1. Every
# released cell keeps its place, and the clock tree keeps its cells and places.
# The netlist and logic are not kept: the function changes (counter 9 and the
# ID revision), so new cells join released nets and the read data registers
# take the merged read data.
[frozen]
start = "build/r11/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the pass-loaded flag that times the count, a new sink of clk_core
  "u_front.u_tracker.parse_loaded$_DFF_P_",
  # counter 9's increment register, new sinks of clk_core
  "u_counters.increment[18]$_DFF_P_", "u_counters.increment[19]$_DFF_P_",
  # counter 9's segment carries, new sinks of clk_core
  "u_counters.carry[18]$_DFF_P_", "u_counters.carry[19]$_DFF_P_",
  # counter 9's count, new sinks of clk_core
  "u_counters.segment[432]$_DFF_P_", "u_counters.segment[433]$_DFF_P_", "u_counters.segment[434]$_DFF_P_",
  "u_counters.segment[435]$_DFF_P_", "u_counters.segment[436]$_DFF_P_", "u_counters.segment[437]$_DFF_P_",
  "u_counters.segment[438]$_DFF_P_", "u_counters.segment[439]$_DFF_P_", "u_counters.segment[440]$_DFF_P_",
  "u_counters.segment[441]$_DFF_P_", "u_counters.segment[442]$_DFF_P_", "u_counters.segment[443]$_DFF_P_",
  "u_counters.segment[444]$_DFF_P_", "u_counters.segment[445]$_DFF_P_", "u_counters.segment[446]$_DFF_P_",
  "u_counters.segment[447]$_DFF_P_", "u_counters.segment[448]$_DFF_P_", "u_counters.segment[449]$_DFF_P_",
  "u_counters.segment[450]$_DFF_P_", "u_counters.segment[451]$_DFF_P_", "u_counters.segment[452]$_DFF_P_",
  "u_counters.segment[453]$_DFF_P_", "u_counters.segment[454]$_DFF_P_", "u_counters.segment[455]$_DFF_P_",
  "u_counters.segment[456]$_DFF_P_", "u_counters.segment[457]$_DFF_P_", "u_counters.segment[458]$_DFF_P_",
  "u_counters.segment[459]$_DFF_P_", "u_counters.segment[460]$_DFF_P_", "u_counters.segment[461]$_DFF_P_",
  "u_counters.segment[462]$_DFF_P_", "u_counters.segment[463]$_DFF_P_", "u_counters.segment[464]$_DFF_P_",
  "u_counters.segment[465]$_DFF_P_", "u_counters.segment[466]$_DFF_P_", "u_counters.segment[467]$_DFF_P_",
  "u_counters.segment[468]$_DFF_P_", "u_counters.segment[469]$_DFF_P_", "u_counters.segment[470]$_DFF_P_",
  "u_counters.segment[471]$_DFF_P_", "u_counters.segment[472]$_DFF_P_", "u_counters.segment[473]$_DFF_P_",
  "u_counters.segment[474]$_DFF_P_", "u_counters.segment[475]$_DFF_P_", "u_counters.segment[476]$_DFF_P_",
  "u_counters.segment[477]$_DFF_P_", "u_counters.segment[478]$_DFF_P_", "u_counters.segment[479]$_DFF_P_",
  # counter 9's snapshot, new sinks of the released snapshot clock gates
  "u_counters.g_snapshot[0].copy[144]$_DFF_P_", "u_counters.g_snapshot[0].copy[145]$_DFF_P_",
  "u_counters.g_snapshot[0].copy[146]$_DFF_P_", "u_counters.g_snapshot[0].copy[147]$_DFF_P_",
  "u_counters.g_snapshot[0].copy[148]$_DFF_P_", "u_counters.g_snapshot[0].copy[149]$_DFF_P_",
  "u_counters.g_snapshot[0].copy[150]$_DFF_P_", "u_counters.g_snapshot[0].copy[151]$_DFF_P_",
  "u_counters.g_snapshot[0].copy[152]$_DFF_P_", "u_counters.g_snapshot[0].copy[153]$_DFF_P_",
  "u_counters.g_snapshot[0].copy[154]$_DFF_P_", "u_counters.g_snapshot[0].copy[155]$_DFF_P_",
  "u_counters.g_snapshot[0].copy[156]$_DFF_P_", "u_counters.g_snapshot[0].copy[157]$_DFF_P_",
  "u_counters.g_snapshot[0].copy[158]$_DFF_P_", "u_counters.g_snapshot[0].copy[159]$_DFF_P_",
  "u_counters.g_snapshot[1].copy[144]$_DFF_P_", "u_counters.g_snapshot[1].copy[145]$_DFF_P_",
  "u_counters.g_snapshot[1].copy[146]$_DFF_P_", "u_counters.g_snapshot[1].copy[147]$_DFF_P_",
  "u_counters.g_snapshot[1].copy[148]$_DFF_P_", "u_counters.g_snapshot[1].copy[149]$_DFF_P_",
  "u_counters.g_snapshot[1].copy[150]$_DFF_P_", "u_counters.g_snapshot[1].copy[151]$_DFF_P_",
  "u_counters.g_snapshot[1].copy[152]$_DFF_P_", "u_counters.g_snapshot[1].copy[153]$_DFF_P_",
  "u_counters.g_snapshot[1].copy[154]$_DFF_P_", "u_counters.g_snapshot[1].copy[155]$_DFF_P_",
  "u_counters.g_snapshot[1].copy[156]$_DFF_P_", "u_counters.g_snapshot[1].copy[157]$_DFF_P_",
  "u_counters.g_snapshot[1].copy[158]$_DFF_P_", "u_counters.g_snapshot[1].copy[159]$_DFF_P_",
  "u_counters.g_snapshot[2].copy[144]$_DFF_P_", "u_counters.g_snapshot[2].copy[145]$_DFF_P_",
  "u_counters.g_snapshot[2].copy[146]$_DFF_P_", "u_counters.g_snapshot[2].copy[147]$_DFF_P_",
  "u_counters.g_snapshot[2].copy[148]$_DFF_P_", "u_counters.g_snapshot[2].copy[149]$_DFF_P_",
  "u_counters.g_snapshot[2].copy[150]$_DFF_P_", "u_counters.g_snapshot[2].copy[151]$_DFF_P_",
  "u_counters.g_snapshot[2].copy[152]$_DFF_P_", "u_counters.g_snapshot[2].copy[153]$_DFF_P_",
  "u_counters.g_snapshot[2].copy[154]$_DFF_P_", "u_counters.g_snapshot[2].copy[155]$_DFF_P_",
  "u_counters.g_snapshot[2].copy[156]$_DFF_P_", "u_counters.g_snapshot[2].copy[157]$_DFF_P_",
  "u_counters.g_snapshot[2].copy[158]$_DFF_P_", "u_counters.g_snapshot[2].copy[159]$_DFF_P_",
  # counter 9's hclk copy, new sinks of the released copy clock gate
  "u_snapshot_cdc.snapshot_copy[432]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[433]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[434]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[435]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[436]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[437]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[438]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[439]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[440]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[441]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[442]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[443]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[444]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[445]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[446]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[447]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[448]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[449]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[450]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[451]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[452]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[453]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[454]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[455]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[456]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[457]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[458]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[459]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[460]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[461]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[462]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[463]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[464]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[465]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[466]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[467]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[468]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[469]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[470]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[471]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[472]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[473]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[474]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[475]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[476]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[477]$_DFF_P_",
  "u_snapshot_cdc.snapshot_copy[478]$_DFF_P_", "u_snapshot_cdc.snapshot_copy[479]$_DFF_P_",
]
reason = "functional ECO for release 1.2: counter 9 (KEY_SPLIT) and ID revision 2"

# ECO TARGETS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Released cells keep their size as well as their place.
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1500
