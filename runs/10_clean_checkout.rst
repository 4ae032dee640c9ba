Run 10: make signoff from a clean checkout, after the bench fix
===============================================================

Commit ``f968df4``, cloned afresh beside the locked files and built with
``make signoff`` at 8 threads, then ``make handoff`` and
``make check-readback-case``. It took 29 minutes. Against run 09 only the
testbench changed: the regs run's stimulus held a connection's traffic
while writing its INIT, as the interface asks, and the reference model
dropped the results of commands cut by a register reset. The layout is
the same, to the byte of the final DEF, so the layout picture is run
08's.

::

  SIGNOFF PASS aplite_hse: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  figures: bench_ingress_gbps=512 synth_cells=58934 die_area_um2=26377
           core_area_um2=24963 cell_area_um2=12389 power_mw=99.13
           setup_slack_ns=0.041161 hold_slack_ns=0.011587

  coverage  lines 100 % (763 of 763), branches 100 % (341 of 341)
  mutants   all 30 of 30 caught (1 proved equivalent), control 20 of 20

  CHECK xcheck_unknown_control_samples 0 0 PASS
  CHECK slvt_cell_pct 2.56 25 PASS
  CHECK hold_buffer_area_pct 5.91 8 PASS
  CHECK insertion_max_ps_clk_core_func_SS 290.0 350.0 PASS
  CHECK port_spread_ps_clk_core_func_SS 42.3 80.0 PASS
  CHECK schedule_macro_clock_pins_SS 16 16 PASS
  CHECK scan_chains_complete 16 16 PASS

  READBACK PASS at SS and FF
  readback_missing_arc: fail, expected fail

All 58 own checks passed, the lock and record checks among the sign-off's.
The skew schedule report of this run is kept with the documents.

Unchecked here, as in every run: the macro's timing and power views are
typical only, so the paths through the macros, their clock offsets and the
drop are estimates, and the DRC deck ran on 56 of the die's 280 windows.
