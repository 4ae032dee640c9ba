Run 11: release 1.0 from a clean checkout
=========================================

Commit ``ffbcc45``, cloned afresh beside the locked files with an empty
``build/``, at 8 threads. Against run 10's commit ``f968df4`` only the
configuration's copy of the specification's limits changed: it now ends
with the goal on ``die_area_um2`` (at most 26,377 um2) and equals the
locked limits. No design, constraint or flow file changed.

Command lines, in this order::

  make signoff THREADS=8                                    24 min
  make handoff THREADS=8                                    under 1 min
  make check-readback-case THREADS=8
  signoff run signoff/aplite_hse.toml --release -j 8 --out build/signoff/release
                                                            18 min

43 minutes in all. ``make handoff`` took under a minute because the views
need only the routed database and the sign-off parasitics that
``make signoff`` had just made.

Layout: the same as run 10's. The synthesized netlist and the final DEF
are byte for byte those of run 08's build, which run 10 reproduced. The
two GDS files differ as bytes, but KLayout's layout comparison of them
found no difference in cells, shapes or texts. The layout picture is
therefore run 08's.

Sign-off, ``make signoff``::

  PASS  goals        2 of 2 items passed
  SIGNOFF PASS aplite_hse: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  figures: bench_ingress_gbps=512 synth_cells=58934 die_area_um2=26377
           core_area_um2=24963 cell_area_um2=12389 power_mw=99.13
           setup_slack_ns=0.041161 hold_slack_ns=0.011587

  goals     bench_ingress_gbps  512 (at least 512)
            die_area_um2        26377 (at most 26377); measured 26376.50

Release run, ``--release``::

  SIGNOFF PASS aplite_hse: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  report: verdict PASS, release true, nothing left unrun

The release run barred nothing that the ordinary run passed. The items
not applicable are so for reasons of the design and the kit: nothing is
frozen (no start database), ASAP7 has no antenna rules, no committed view
is listed to be rebuilt, the macros are the kit's and no hardened block
of ours, and no fault is planted.

Own checks (58 of 58 passed, none failed)::

  CHECK xcheck_unknown_control_samples 0 0 PASS
  CHECK slvt_cell_pct 2.56 25 PASS
  CHECK hold_buffer_area_pct 5.91 8 PASS
  CHECK insertion_max_ps_clk_core_func_SS 290.0 350.0 PASS
  CHECK port_spread_ps_clk_core_func_SS 42.3 80.0 PASS
  CHECK port_spread_ps_hclk_func_SS 3.0 80.0 PASS
  CHECK schedule_macro_clock_pins_SS 16 16 PASS
  CHECK scan_chains_complete 16 16 PASS

Read-back of the hand-off views::

  READBACK PASS at SS and FF
  readback_missing_arc: fail, expected fail

Coverage 100% of 763 lines and 341 branches; mutants 30 of 30 caught
(1 proved equivalent), control 20 of 20. Static drop 1.64% (11.5 mV) on
VSS, 1.58% on VDD; power 99.13 mW at TT on the workload, 60.1 mW of it in
the macros. Every figure equals run 10's, so ``runs/signoff.csv`` was not
recorded again.

After the runs the hold-buffer report was made from this build with
``make hold-buffers RUN=11 COMMIT=ffbcc45`` (the report's scripts were
committed after ``ffbcc45``; they read the build and change nothing in
it), and its table-cut case failed as it must. The report is kept with
the documents; its figures are summarised in the release notes, section
Hold buffers.

Unchecked here, as in every run: the macro's timing and power views are
typical only, so the paths through the macros, their clock offsets and the
drop are estimates; the DRC deck ran on 56 of the die's 280 windows; no
parent level has read the hand-off views.
