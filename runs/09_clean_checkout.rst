Run 09: make signoff from a clean checkout
==========================================

Commit ``ec27b9c``, cloned afresh and built with ``make signoff``
(synthesis, every layout stage to GDS, the whole sign-off, then the own
checks) at 8 threads, then ``make handoff`` and
``make check-readback-case``. It took 30 minutes. The placement and the
final DEF are identical to run 08's, so the layout picture is run 08's.

::

  SIGNOFF PASS aplite_hse: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults
  figures: bench_ingress_gbps=512 synth_cells=58934 die_area_um2=26377
           core_area_um2=24963 cell_area_um2=12389 power_mw=99.13
           setup_slack_ns=0.041161 hold_slack_ns=0.011587

  CHECK xcheck_unknown_control_samples 0 0 PASS
  CHECK slvt_cell_pct 2.56 25 PASS
  CHECK hold_buffer_area_pct 5.91 8 PASS
  CHECK insertion_max_ps_clk_core_func_SS 290.0 350.0 PASS
  CHECK port_spread_ps_clk_core_func_SS 42.3 80.0 PASS
  CHECK schedule_macro_clock_pins_SS 16 16 PASS
  CHECK scan_chains_complete 16 16 PASS

  READBACK PASS at SS and FF
  readback_missing_arc: fail, expected fail

All 58 own checks passed, the four-state run on the final netlist among
them. The record check compared the figures with those of run 08 and
passed. The lock check had nothing to compare in the fresh clone, which
holds no copy of the locked files beside it; in the working tree the same
commit's lock check passes. The skew schedule report of this run is kept
with the documents.

Unchecked here, as in every run: the macro's timing and power views are
typical only, so the paths through the macros, their clock offsets and the
drop are estimates, and the DRC deck ran on 56 of the die's 280 windows.
