Run 14: release 1.1 from a clean checkout
=========================================

Commit ``6d86c96``, cloned afresh beside the locked files with an empty
``build/``, at 8 threads. Against run 13's build it takes the hclk delay
chain out again and balances the port registers after the scan order, the
scan ports included. The RTL, testbench, constraints, outline and locked
limits are those of release 1.0; ``signoff lock`` passed.

Command lines, in this order::

  make signoff THREADS=8                                    33 min
  make handoff THREADS=8                                    1 min
  make check-readback-case THREADS=8
  make hold-buffers RUN=14 COMMIT=6d86c96                   2 min
  make skew-schedule RUN=14
  signoff run signoff/aplite_hse.toml --release -j 8 --out build/signoff/release
                                                            24 min

60 minutes in all. ``make signoff`` includes synthesis and the whole
layout, which took about 8 minutes to GDS. ``runs/signoff.csv`` holds the
cell area recorded after run 13; the record check passed against it, so no
figure was recorded again.

Sign-off, ``make signoff``::

  PASS  slack        39 of 39 items passed
  PASS  clocks       13 of 13 items passed
  PASS  goals        2 of 2 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS aplite_hse: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  figures: cell_area_um2=11762 power_mw=98.698 setup_slack_ns=0.048505
           hold_slack_ns=0.003832 die_area_um2=26377

Release run, ``--release``::

  SIGNOFF PASS aplite_hse: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  report: verdict PASS, release true, nothing left unrun

Own checks (60 of 60 passed, none failed)::

  CHECK hold_buffer_area_pct 1.03 8 PASS
  CHECK hold_buffer_target_pct 1.03 2.5 PASS
  CHECK hold_buffer_count 1543 4000 PASS
  CHECK slvt_cell_pct 2.11 25 PASS
  CHECK insertion_max_ps_clk_core_func_SS 290.6 350.0 PASS
  CHECK port_spread_ps_clk_core_func_SS 22.0 80.0 PASS
  CHECK port_spread_ps_clk_core_func_FF 20.0 80.0 PASS
  CHECK scan_chains_complete 16 16 PASS
  CHECK scan_chains_ending_on_first_stage 0 0 PASS

Read-back: ``READBACK PASS at SS and FF``, every interface within 0.5 ps
of the flat block. ``make check-readback-case`` failed as it must
(``readback_missing_arc: fail, expected fail``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (release 1.0)
     - run 13
     - run 14 (release 1.1)
   * - hold buffers
     - 11,328, 732.2 um2 (5.91%)
     - 2,620, 210.3 um2 (1.78%)
     - 1,543, 121.7 um2 (1.03%)
   * - setup WNS, SS
     - +41.2 ps
     - +59.3 ps
     - +48.5 ps
   * - hold WNS, FF, func and shift
     - +12.2 and +11.6 ps
     - +5.9 and +4.0 ps
     - +6.0 and +3.8 ps
   * - clk_core port-register spread, SS and FF
     - 42.3 and 30.7 ps
     - 40.3 and 29.5 ps
     - 22.0 and 20.0 ps
   * - clk_core insertion, SS, max
     - 290.0 ps
     - 291.4 ps
     - 290.6 ps
   * - placed cells, cell area
     - 80,022, 12,389 um2
     - 71,167, 11,818 um2
     - 70,349, 11,762 um2
   * - power, TT workload
     - 99.13 mW
     - 98.72 mW
     - 98.70 mW
   * - static drop
     - 1.64%
     - 1.63%
     - 1.59%

The hold-buffer report and the skew schedule of this run are kept with the
documents. Of the 1,543 hold buffers, 1,058 guard the ingress inputs, 90
the macro input pins, 85 the command crossing in shift mode, and 201 are
needed in no session on the sign-off parasitics, against 7,383 in
release 1.0.

.. image:: 14_layout.png
   :width: 400
