Run 17: release 1.3, a new base with spare cells, from a clean checkout
=======================================================================

Commit ``98d5a2e``, cloned afresh beside the locked files with an empty
``build/``, at 8 threads. ``make signoff`` synthesized the folded RTL, laid
it out with the spare cells and signed it off; ``make release-1.2`` ran
beside it, rebuilding release 1.1 without spares and release 1.2's ECO on
it, each signed off with its own configuration.

Command lines and times (the two chains ran side by side, 16 threads on
15 cores)::

  make signoff THREADS=8                                   43 min
  make handoff THREADS=8                                    1 min
  make check-readback-case THREADS=8
  make hold-buffers RUN=17 HOLD_DOC=doc/hold_buffers_1.3.txt   2 min
  make skew-schedule RUN=17 SKEW_DOC=doc/skew_schedule_1.3.txt
  make spare-report-doc RUN=17
  make spare-picture
  make doc/layout.png
  signoff run signoff/aplite_hse.toml --release -j 8 --out build/signoff/release   33 min
  signoff lock
  make release-1.2 THREADS=8                               64 min

.. image:: 17_spares.png
   :width: 350

The release 1.3 placement without wires, with the spare flops and the
spare gates and ties in two highlight colours. Clusters stand on a grid of
six columns and nine rows, less the twelve points over the macro banks.

Release 1.3
-----------

::

  PASS  slack        39 of 39 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  goals        2 of 2 items passed
  PASS  record       19 of 19 items passed
  figures: synth_cells=59519 die_area_um2=26377 cell_area_um2=12104
           wire_length_um=7.4841e+05 power_mw=99.045
           setup_slack_ns=0.031495 hold_slack_ns=0.004124
  SIGNOFF PASS aplite_hse: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

These are the figures of the record run of run 16, to the last digit. All
78 own checks passed: the four-state run on the final netlist, cells and
hold buffers, clocks and the skew schedule at SS and FF in both modes,
the scan trace and the shift simulation through all 16 chains, the
spare-cell check, the floorplan check on the final layout, and the failing
cases of the spare-cell, scan and clock checks, each of which failed or
passed as expected::

  spare_removed: fail, expected fail
  spare_output_connected: fail, expected fail
  spare_used_moved: fail, expected fail
  scan_spare_on_chain_trace: fail, expected fail
  scan_spare_used_off_chain_trace: fail, expected fail
  clocks_spare_clocked_SS: fail, expected fail
  clocks_spare_used_unclocked_FF: fail, expected fail

From the own checks::

  CHECK hold_buffer_count 2188 4000 PASS
  CHECK hold_buffer_target_pct 1.38 2.5 PASS
  CHECK slvt_cell_pct 3.00 25 PASS
  CHECK insertion_max_ps_clk_core_func_SS 299.9 350.0 PASS
  CHECK port_spread_ps_clk_core_func_SS 24.2 80.0 PASS
  CHECK port_spread_ps_clk_core_func_FF 23.7 80.0 PASS
  check_floorplan: floorplan and scan targets met

Release run (``--release``)::

  PASS  record       19 of 19 items passed
  SIGNOFF PASS aplite_hse: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  report: verdict PASS, release true, nothing left unrun

``signoff lock``: LOCK PASS, 0 of 17 locked files missing or changed.

``make handoff`` read the views back at SS and FF with a worst difference
of 0.7 ps (``READBACK PASS at SS and FF``), and its failing case failed
(``readback_missing_arc: fail, expected fail``).

The spare-cell report (``doc/spare_cells_1.3.txt``): 42 clusters, 1,302
spare cells, 161.05 um2, 1.26% of cell area by the flow's count, pitch
21.52 um in x and 20.62 um in y, largest distance from a row site to a
spare flop 29.97 um, 28 spare flops near the hclk logic in ten clusters.

The hold-buffer report (``doc/hold_buffers_1.3.txt``) counts 2,188 hold
buffers: 1,258 on the ingress inputs, needed at SS and FF in both modes,
139 in the command crossing, needed in shift mode, 74 on macro pins, and
536 that its estimate finds needed in no mode or corner (201 in release
1.1). The flow keeps a buffer whose path would fall under its 6 ps margin
plus a 2 ps guard, while the report counts only those whose path would
miss hold outright; 479 of the 536 sit in the tracker.

Release 1.2, rebuilt
--------------------

::

  SIGNOFF PASS aplite_hse_r11: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  figures: synth_cells=58934 cell_area_um2=11762 power_mw=98.698
           setup_slack_ns=0.048505 hold_slack_ns=0.003832
  SIGNOFF PASS aplite_hse_eco: 30 passed; not applicable: antenna,
  rebuilt, levels, faults
  figures: synth_cells=59519 cell_area_um2=11855 power_mw=98.843
           setup_slack_ns=0.048344 hold_slack_ns=0.004082

These are run 14's and run 15's figures. The own checks of both layouts
passed (131 CHECK lines), the tap check's failing case failed as it must,
and in run 16's trial of the same target the rebuilt release 1.1 DEF and
release 1.2's ECO DEF equalled those of runs 14 and 15.

Figures moved against release 1.2
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 15)
     - release 1.3 (run 17)
   * - setup WNS, SS
     - +48.3 ps
     - +31.5 ps
   * - hold WNS, FF
     - +4.1 ps (shift), +6.1 ps (func)
     - +4.1 ps (both)
   * - hold buffers
     - 1,555 (1.03%)
     - 2,188 (1.38%)
   * - clk_core insertion max, SS
     - 291.8 ps
     - 299.9 ps
   * - clk_core port-register spread, SS and FF
     - 22.1 and 20.1 ps
     - 24.2 and 23.7 ps
   * - hclk port-register spread, SS
     - 2.1 ps
     - 11.6 ps
   * - SLVT
     - 2.17%
     - 3.00%
   * - cell area
     - 11,855 um2
     - 12,104 um2
   * - placed cells
     - 70,950
     - 73,213
   * - power, TT workload
     - 98.84 mW
     - 99.05 mW
   * - static IR drop
     - 1.59%
     - 1.77%
   * - wire length
     - 749.5k um
     - 748.4k um
   * - clk_core chains
     - 1,123 to 1,175 flops
     - 1,130 or 1,131 flops
   * - hand-off read-back, worst
     - 0.5 ps
     - 0.7 ps

Synthesized cells (59,519), the bench's cycles (5,511), rate (512 Gb/s)
and latency (9 cycles) are unchanged.

Landing checks
--------------

``.ci/run`` in a fresh clone of ``9962637`` with an empty ``HOME``: 9
passed, 0 failed, in 9.3 minutes. The steps are the function sign-off
(lock, design, bench, coverage, mutants), the unit benches (11 passed, 1
listed miss: ``front:rate``), placement, the touch check and its failing
case, the floorplan check, equivalence of the placed netlist with its
spare cells, the early sign-off and the four-state run. The commits after
it change documents only.
