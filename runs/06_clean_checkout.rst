Run 06: make signoff from a clean checkout
==========================================

Commit ``d67a7c3``, cloned afresh and built with ``make signoff``
(synthesis, every layout stage to GDS, the whole sign-off, then the own
checks), at 10 threads. Synthesis and layout gave the same netlist and the
same figures as runs 04 and 05, and the record of figures was compared for
the first time. The layout picture is that of run 04.

::

  SIGNOFF PASS aplite_hse: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  figures: bench_ingress_gbps=512 synth_cells=69696 cell_area_um2=14300
           power_mw=104.12 setup_slack_ns=0.045849 hold_slack_ns=0.011316

  CHECK xcheck_unknown_control_samples 0 0 PASS
  CHECK slvt_cell_pct 4.26 25 PASS
  CHECK hold_buffer_area_pct 6.41 8 PASS
  CHECK insertion_max_ps_clk_core_func_SS 337.3 350.0 PASS
  CHECK port_spread_ps_clk_core_func_SS 28.0 80.0 PASS
  CHECK port_spread_ps_hclk_func_SS 2.6 80.0 PASS
  CHECK scan_chains_complete 16 16 PASS

All 47 own checks passed. The four-state run in this target used the RTL;
on the final netlist it was run separately on the run 04 layout, which is
the same layout, and passed. Static drop was 1.82%, clock-pin slew at TT
37.7 ps.
