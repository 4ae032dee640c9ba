Run 07: one record lane, first whole sign-off
=============================================

Commit ``3d08514`` with the flow of commit ``1072ea8``, signed off with
``--record`` at 8 threads. The RTL is built with one record lane (RTL
freeze at ``6edd624``), so synthesis gives 58,934 cells and the outline is
derived again from that netlist: a core of 128.41 x 194.40 um and a die of
132.73 x 198.72 um (26,376 um2). The whole flow to GDS takes about three
minutes at this size, so each idea below was judged on a routed layout.

.. image:: 07_layout.png
   :width: 300

The sign-off failed on one check, crossings, whose entry for the raw core
reset named the ingress gates by a pattern that matched a cloned gate of an
earlier layout and nothing in this one. The entry was corrected in
``7fca0ba`` and crossings passed on this layout in a run of its own::

  PASS  27 checks, among them slack (39 of 39), clocks (13 of 13),
        electrical (13 of 13), bench (17 of 17), mutants, gatesim (24 of 24),
        drc, lvs, ir (2 of 2), routing
  FAIL  crossings    8 of 10 items passed
  figures: bench_ingress_gbps=512 synth_cells=58934 die_area_um2=26377
           cell_area_um2=12372 power_mw=99.344 setup_slack_ns=0.055041
           hold_slack_ns=0.01137

Macro clocks
------------

In run 06 the worst insertion delay, 337 ps at SS, sat on the macro write
clocks, 49 to 65 ps after the mean. Each wclk hung on a leaf net and then
got a buffer of its own, one tree level too many. The layouts of this run
tried the tap in turn:

.. list-table::
   :header-rows: 1

   * - tap (levels above the leaf driver's input) and buffer place
     - wclk offset, SS
     - rclk offset, SS
     - worst insertion, SS
   * - run 06: leaf net, buffer at the macro
     - +49 to +65 ps
     - -0.4 to +14 ps
     - 337 ps
   * - wclk 0, rclk 1, buffer at the macro
     - +9 to +24 ps
     - -16 to -20 ps
     - 277 ps
   * - wclk 0, rclk 1, buffer at the macro, after the port fix
     - +20 to +45 ps
     - -4 to -17 ps
     - 308 ps (flow)
   * - wclk 0, rclk 2, buffer at the macro
     - +28 to +55 ps
     - -10 to -24 ps
     - 321 ps (flow)
   * - one buffer for each bank and pin, wclk 0, rclk 1
     - rclk 55 ps late
     -
     - 334 ps (flow)
   * - wclk 0, rclk 1, buffer at the tap
     - +17 to +39 ps
     - -4 to -18 ps
     - 302 ps (flow)
   * - wclk 1, rclk 2, buffer at the tap (kept)
     - -4.6 to +11.9 ps
     - -10.7 to -28.5 ps
     - 295.1 ps

The second row was on the layout before the port fix below, whose extra
buffers moved the tree. Figures marked (flow) are from the router's own
extraction, the others from the sign-off parasitics. A buffer at the macro hangs a long stub on the tree
net, which slows every sink below it. One buffer for a bank drives four 25
fF pins at the end of a 60 um wire. With the buffer beside the tap's
driver, the tree net gains only a short stub and the buffer drives the
wire. The worst insertion is now on tracker flops at the end of the
longest branch, 31.6 ps after the mean, inside the plan's 320 ps budget.

Output ports
------------

The timing views of run 06, read back in a wrapper, gave stash output
setup 314 ps worse than the block. ``stash_tkeep[64]`` drove the 63 hold
buffers of the other upper keep bits on its own port net, so a parent's
load on that port slowed all of them. More generally, 1,540 outputs of the
two slices read their own port nets back. Each such port now gets a buffer,
with the driver and the inside loads moved to a net of their own. A first
version of that move left the inside net with the port's name, which joins
the two nets in the written netlist: equivalence and structure failed on
1,540 loops, and the layout was built again.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 06 (two lanes)
     - run 07 (one lane)
   * - synthesized cells
     - 69,696
     - 58,934
   * - placed cells, cell area
     - 93,837, 14,300 um2
     - 79,679, 12,372 um2
   * - core, die
     - 138.13 x 205.20 um, 29,847 um2 die
     - 128.41 x 194.40 um, 26,376 um2 die
   * - setup WNS, SS
     - +45.8 ps
     - +55.0 ps
   * - hold WNS, FF
     - +11.3 ps
     - +11.4 ps
   * - clock insertion, clk_core at SS, max and mean
     - 337.3 ps, 272.4 ps
     - 295.1 ps, 263.6 ps
   * - port-register spread, clk_core and hclk at SS
     - 28.0 ps, 2.6 ps
     - 35.3 ps, 3.2 ps
   * - hold buffers, SLVT cells
     - 6.41%, 4.26%
     - 5.98%, 2.03%
   * - power at the workload, static drop
     - 104.1 mW, 1.82%
     - 99.3 mW, 1.70% (11.9 mV)
   * - ingress rate
     - 512 Gb/s, 32-byte records
     - 512 Gb/s, 64-byte records

All own checks passed on this layout with its sign-off parasitics, the
four-state run on the final netlist among them::

  CHECK xcheck_unknown_control_samples 0 0 PASS
  CHECK insertion_max_ps_clk_core_func_SS 295.1 350.0 PASS
  CHECK port_spread_ps_clk_core_func_SS 35.3 80.0 PASS
  CHECK hold_buffer_area_pct 5.98 8 PASS
  CHECK slvt_cell_pct 2.03 25 PASS
  CHECK schedule_macro_clock_pins_SS 16 16 PASS
  CHECK scan_chains_complete 16 16 PASS

The read-back of this layout's views then found the ingress, stash and
payload interfaces within 0.7 ps of the block, and AHB input hold 6.5 ps
better in the view than in the block at SS (5.2 ps at FF), past the 5 ps
tolerance. ``ahb_haddr[8]`` drove an inverter far inside over 23 fF of
port wire. Run 08 puts every input on one buffer at its pin.
