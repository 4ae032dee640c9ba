Run 22: release 2.0 from a clean checkout
=========================================

A fresh clone of ``5968c1e`` with an empty ``build/``, beside a copy of the
locked files, at 8 threads. ``make signoff`` synthesized the two-lane
netlist, laid it out into ``build/2l/``, wrote its feed points, signed it
off and ran its own checks. The hand-off views with their read-back, the
reports, the pictures, the release run and the lock check followed.
``make release-1.4`` ran in a clone of ``240303c`` and ``make
release-1.2`` in a clone of ``00068fb``, and CI was rehearsed on
``00068fb``. The layout equals the working checkout's layout G of run 21
(same DEF checksum).

.. image:: 22_placement.png
   :width: 400

.. image:: 22_layout.png
   :width: 400

The first picture is the placement with each unit's registers in a colour
of its own: ingress (light green) on the west edge, window (yellow) in the
south-west and middle, tracker and table logic with the macros (teal)
between the macro rows, lane 0 and the split head (orange) and lane 1
(pink) from the north middle to the south-east, stash build and slice
(green) in the north-east, payload (brown) in the south-east, and
registers, counters and crossings (blue) in the west. The second is the
routed layout.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make signoff``, ``aplite_hse_2l``
     - SIGNOFF PASS, 29 passed (lock and record among them); frozen,
       antenna, rebuilt, levels and faults N/A
   * - own checks
     - 81 CHECK lines passed and the 19 small cases gave their expected
       results. The first pass failed when the machine's disk filled
       (``no space left on device`` in the clock check); it was run again
       on the same layout and sign-off parasitics and passed
   * - hand-off views
     - READBACK PASS at SS and FF, worst 0.8 ps; the read-back failing
       case failed as expected
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 passed, release true, nothing left unrun
   * - ``signoff lock``
     - LOCK PASS
   * - ``make release-1.4`` at ``240303c``
     - SIGNOFF PASS for release 1.3 (29 passed) and 1.4 (30 passed); 169
       own-check lines passed, the M2 mask case and the floorplan's
       used-spare case failed as expected; both DEFs and both GDS (dates
       left out) equal run 19's; 72 minutes
   * - ``make release-1.2`` at ``00068fb``
     - not finished: the machine was shut down while release 1.2's
       sign-off ran, after release 1.1's had passed (29 passed). Run 23
       rebuilt release 1.2 in clones of ``3164f3f`` and ``54785a7``
   * - CI rehearsal (``.ci/run``, empty HOME) at ``00068fb``
     - 15 passed, 0 failed, 15.9 minutes beside the release runs: the
       one-lane function items (lock, design, bench, coverage, mutants),
       the two-lane design and bench, the unit benches at one and two lanes
       (12 passed each), the latency testbench and its failing case, the
       notice proof, and the two-lane placement, touch and stamp cases,
       floorplan check, equivalence, early sign-off and four-state run. A
       first rehearsal failed three steps when the machine's disk filled

The files that ``make release-1.4`` reads changed after ``240303c`` only
by settings that are off for one lane (the port-buffer lock and the fix
stage's leaf raise, ``5968c1e``).

Sign-off excerpt::

  PASS  slack        39 of 39 items passed, 737 s
  PASS  ir           2 of 2 items passed, 1137 s
  PASS  routing      6 of 6 items passed, 1161 s
  PASS  drc          3 of 3 items passed, 1239 s
  figures: bench_ingress_gbps=512 bench_short_ingress_gbps=512
           bench_short_latency_cycles=9 synth_cells=70672 die_area_um2=30051
           cell_area_um2=14039 power_mw=104.14 setup_slack_ns=0.028112
           hold_slack_ns=0.006077
  SIGNOFF PASS aplite_hse_2l: 29 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults

Own checks::

  CHECK insertion_max_ps_clk_core_func_SS 301.0 350.0 PASS
  CHECK port_spread_ps_clk_core_func_SS 26.5 80.0 PASS
  CHECK port_spread_ps_clk_core_func_FF 16.6 80.0 PASS
  CHECK hold_buffer_area_pct 1.20 8 PASS
  CHECK slvt_cell_pct 5.17 25 PASS
  CHECK spare_flop_distance_um 27.11 30.0 PASS
  CHECK scan_chains_complete 16 16 PASS

Worst paths
-----------

Setup, +28.1 ps at SS: from ``stash_tready`` through its port buffer, a
hold cell (HB1xp67, 48 ps), an OR2 and the ready buffer tree to
``u_stash_out.head[62]``. The input budget of 550 ps counts from a payload
head register whose clock arrives at 272.5 ps, 23 ps after the mean of
249.9 ps. The hold cell serves the ready input's short paths at FF; the
late reference comes from the payload slice's leaves (run 21). The flow's
timer read +40.7 ps on the same layout.

Hold, +6.1 ps at FF in both modes: from ``u_tracker.parse_beat[1120]``
through one inverter to ``u_payload.third[26]``, whose clock arrives 37 ps
after the launch's. It keeps the flow's 6 ps margin.

Loop paths at SS on the sign-off parasitics, from a timing session of our
own with the functional constraints: update register to update register
+120.1 ps, into the update registers +52.8 ps (from ``repeat_pass``),
S1-to-S2 gate enable +64.4 ps, lane sequence registers +71.5 ps. The
script of that session was not kept; run 23's committed report (``make
2l-loop-paths``) reads +120.0, +46.3, +62.0 and +71.3 ps on this layout.

Against release 1.4 and run 06
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 22, two lanes
     - run 19, release 1.4
     - run 06, two lanes
   * - setup WNS, SS
     - +28.1 ps
     - +32.1 ps
     - +45.8 ps
   * - hold WNS, FF
     - +6.1 ps
     - +4.1 ps
     - +11.3 ps
   * - clk_core insertion max, SS
     - 301.0 ps
     - 300.0 ps
     - 337.3 ps
   * - clk_core port spread, SS
     - 26.5 ps
     - 24.2 ps
     - 28.0 ps
   * - hold buffers, SLVT
     - 1.20%, 5.2%
     - 1.38%, 3.0%
     - 6.41%, 4.26%
   * - power, static drop
     - 104.1 mW, 1.71% (32-byte run)
     - 99.1 mW, 1.77%
     - 104.1 mW, 1.82%
   * - synthesized and placed cells
     - 70,672 and 85,914
     - 59,519 and 73,213
     - 69,696 and 93,837
   * - die
     - 30,051.4 um2
     - 26,376.5 um2
     - 29,847 um2
   * - ingress rate, 64-byte and 32-byte records
     - 512 and 512 Gb/s
     - 512 and 260 Gb/s
     - 512 Gb/s (32-byte)

Run 06's figures come from the run 07 record.

Not checked or open
-------------------

- Setup misses the project's +30 ps aim by 1.9 ps and the port spread the
  25 ps aim by 1.5 ps; both meet the requirements' limits.
- The record check compared this layout with run 20's recorded figures
  (layout C), within its tolerance; setup differs by 12.5 ps of the 20 ps
  allowed. The rows were not recorded again.
- The skew schedule lists the sinks behind the port balance buffers and
  the fix stage's leaf buffers with the intent "repair", naming the cell.
- DRC ran on 66 of the die's 330 windows; the macro's views are typical
  only.
