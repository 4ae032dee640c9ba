kind = "block"
kit = "asap7"
cells = 140000                 # ceiling: twice the two-lane build's estimate of 70,000 instances

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909              # the 1.1 GHz grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
# Ingress and payload keep the share of the cycle that the 1.0 GHz
# budgets give the neighbours (40% and 45% of the period), rounded up to
# the picosecond against this block. The stash budget is wire flight
# across the die half, which does not shrink with the clock, so it keeps
# the requirements' 0.55 ns. AHB-Lite stays on the 500 MHz fabric clock
# and keeps its 0.9 ns.
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = ["pay_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["stash_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# GOALS
# Both workloads hold one beat a cycle at 1.1 GHz, 512 bits / 0.909 ns =
# 563.3 Gb/s: 64-byte records, and 32-byte records, which need the second
# record lane.
[[goal]]
figure = "bench_ingress_gbps"
min = 563

[[goal]]
figure = "bench_short_ingress_gbps"
min = 563

# Outline: the 1.0 GHz two-lane block's, so that the faster grade drops
# into the same slot: from its netlist (70,672 cells) with scan flops and
# the eight macros counted, 14,842 um2 over 0.52 gives a core of
# 137.65 x 207.36 um (768 rows, 2,549 sites) and, with 2.16 um all round,
# a die of 141.97 x 211.68 um.
[[goal]]
figure = "die_area_um2"
max = 30052
