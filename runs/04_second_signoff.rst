Run 04: second whole sign-off
=============================

Commit ``e20e1b7``. The layout carries the fixes that run 03 called for: a
buffer on the scan clock port, the unread AHB inputs listed, the macro
clock buffers in full rows, and the bench's power-up check. The flow left
no router violation, setup +37.9 ps and hold +12.0 ps at FF in both modes.

.. image:: 04_layout.png
   :width: 300

Every check that ran passed except the record of figures, which had no
file to compare with yet::

  PASS  size, placement, design, structure (7 of 7), grid, bench, coverage,
        crossings, lvs, equiv, parasitics, electrical (13 of 13),
        slack (39 of 39), corners, rtl, macros, power, gatesim (22 of 22),
        drc, ir (2 of 2), mutants, routing, exceptions, clocks (13 of 13),
        constrained, sdc, goals
  N/A   frozen, antenna, rebuilt, levels, faults
  ERROR record       0 of 1 items passed
  figures: bench_ingress_gbps=512 synth_cells=69696 cell_area_um2=14300
           power_mw=104.12 setup_slack_ns=0.045849 hold_slack_ns=0.011316

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - setup WNS, func SS (sign-off)
     - met
     - +45.8 ps
   * - hold WNS, worst (func and shift at FF)
     - met
     - +11.3 ps
   * - static drop, worst rail
     - 2.76% (VSS)
     - 1.82% (12.7 mV)
   * - power at the workload
     -
     - 104.1 mW (60.1 mW in the macros)
   * - clock latency, skew (sign-off, all clocks)
     -
     - 275 ps, 89 ps
   * - port-register skew (sign-off)
     -
     - 59.6 ps
   * - clock pin slew, TT
     - 129 ps (run 02)
     - 37.7 ps
   * - cells placed, cell area
     - 91,078, 14,149 um2
     - 93,837, 14,300 um2

The project's own checks on this layout, with the sign-off parasitics::

  CHECK slvt_cell_pct 4.26 25 PASS
  CHECK hold_buffer_area_pct 6.41 8 PASS
  CHECK insertion_max_ps_clk_core_func_SS 337.3 350.0 PASS
  CHECK port_spread_ps_clk_core_func_SS 28.0 80.0 PASS
  CHECK insertion_max_ps_hclk_func_SS 212.1 350.0 PASS
  CHECK port_register_offsets_func_SS 0 0 PASS
  CHECK scan_chains_complete 16 16 PASS
  CHECK scan_shift_mismatches_chain0 .. chain15 0 0 PASS
  CHECK xcheck_unknown_control_samples 0 0 PASS

The skew schedule gives offsets of 49 to 65 ps at SS on six macro write
clock pins, which the tree placed late; no port register and no flop has
an offset over 40 ps. The worst insertion delay, 337 ps at SS, leaves only
13 ps under the cap, and the drop of 1.82% leaves 0.18 points; both rest on
the typical-only macro views, so they are estimates. The scan shift and the
four-state run used this layout's final netlist.
