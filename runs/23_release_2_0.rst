Run 23: release 2.0 with the fix stage's setup margin raised
=============================================================

Run 22 signed off the release candidate ``5968c1e`` at +28.1 ps of setup
slack, 1.9 ps short of the project's +30 ps aim, while the flow's own timer
read +40.7 ps on the same layout. This run found the cause of that gap,
raised the two-lane fix stage's setup margin by it (``c02b2d3``), renewed
the level's sign-off record (``54785a7``) and built release 2.0 again from
a clean checkout of ``54785a7``, at 8 threads. ``make release-1.4`` and
``make release-1.2`` ran in clones of the same commit.

.. image:: 23_placement.png
   :width: 400

.. image:: 23_layers.png
   :width: 600

The first picture is the placement with each unit's registers in a colour
of its own, as in run 22: ingress (light green) on the west edge, window
(yellow) in the south-west and middle, tracker and table logic with the
macros (teal) between the macro rows, lane 0 and the split head (orange)
and lane 1 (pink) from the north middle to the south-east, stash build and
slice (green) in the north-east, payload (brown) in the south-east, and
registers, counters and crossings (blue) in the west. The second shows
each signal layer of the routed layout alone, M2 to M7, with the supply
nets and the cells left out (``make 2l-pictures``, drawn again on this
layout in run 24). The routed picture first committed here drew every
layer at once, and M7's wiring covered the rest.

The gap
-------

The layout of ``5968c1e`` was built again on this machine in the working
checkout (flow 40.7 ps, sign-off's slack check +28.1 ps setup and +6.1 ps
hold: the figures of run 22). The worst setup paths run from
``stash_tready`` to the stash slice's head registers. On sign-off's SS
parasitics the flow's timer gives every cell and wire delay of the path
and of the capture clock to 0.1 ps as sign-off does; the two differ only in
the input budget's reference register. Both take the register nearest the
mean clock arrival, but:

.. list-table::
   :header-rows: 1

   * - session
     - reference register
     - its clock, late
     - slack
   * - sign-off (one corner, its extraction)
     - ``u_back.u_payload.head[183]``
     - 272.5 ps
     - +28.1 ps
   * - the flow (both corners; constraints read before the parasitics)
     - ``u_front.u_tracker.lane_seq_q[0]``
     - 259.5 ps
     - +40.9 ps
   * - the flow's timer, both corners, parasitics read first
     - ``u_front.u_tracker.parse_beat[374]``
     - 266.4 ps
     - +34.0 ps
   * - the flow's timer, SS alone, parasitics read first
     - ``u_front.u_window.s1_data[392]``
     - 265.4 ps
     - +34.8 ps

Reading the parasitics before the constraints narrows the gap but does not
close it, and in the two-corner session it moved the shift mode's port
references too: shift hold then read -24.3 ps (SS) and -28.5 ps (FF),
where sign-off reads +18.6 and +6.1 ps. That order was not taken into the
flow. Instead the fix stage's setup margin, 40 ps for the 8 ps that the two
timers differ by on single endpoints, became a setting, and the two-lane
level sets it to 30 + 13 + 2 = 45 ps: the aim, the 13.0 ps between the two
references, and a guard. The one-lane value stays 40 ps.

The fix stage then swapped two cells to SLVT and added no cell; placement,
clock tree and hold repair came out as before. The flow read +46.3 ps and
sign-off +36.1 ps. The remaining 10.2 ps are again the reference register:
sign-off now takes ``u_front.u_ingress.slot_0[425]`` (clock at 271.5 ps
late), since the fix stage's wires moved the registers' arrivals by
fractions of a picosecond.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - whole sign-off with ``--record`` in the working checkout (``c02b2d3``)
     - SIGNOFF PASS, 28 passed; the record check wrote the level's 17
       figures, committed as ``54785a7``
   * - ``make signoff`` at ``54785a7``, clean clone
     - SIGNOFF PASS, 29 passed (lock and record among them); frozen,
       antenna, rebuilt, levels and faults N/A. The DEF equals the working
       checkout's (same checksum)
   * - own checks
     - 81 CHECK lines passed and the 19 small spare, scan and clock cases
       gave their expected results
   * - hand-off views
     - READBACK PASS at SS and FF, worst 0.8 ps over 32 interface rows; the
       read-back failing case (a missing arc) failed as expected
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 passed, release true, nothing left unrun
   * - ``signoff lock``
     - LOCK PASS
   * - ``make release-1.4`` at ``54785a7``, clean clone
     - SIGNOFF PASS for release 1.3 (29 passed) and 1.4 (30 passed); 169
       own-check lines passed, and the 23 small cases gave their expected
       results (the M2 mask case among the failing ones); both DEFs and both
       GDS (dates left out) equal run 19's; 93 minutes
   * - ``make release-1.2`` at ``54785a7``, clean clone
     - SIGNOFF PASS for release 1.1 (29 passed) and 1.2 (30 passed), 131
       own-check lines passed and the tap-move case failed as expected; 96
       minutes, beside the CI rehearsal
   * - ``make release-1.2`` at ``3164f3f``, clean clone
     - SIGNOFF PASS for release 1.1 (29 passed) and 1.2 (30 passed), 131
       own-check lines passed and the tap-move case failed as expected; 83
       minutes. ``3164f3f`` is the candidate before this run: the files
       that release 1.2 reads changed since only by the fix stage's margin
       becoming a setting, whose one-lane value is the former 40 ps
   * - CI rehearsal (``.ci/run``, empty HOME) at ``54785a7``, clean clone
     - 15 passed, 0 failed, 16 minutes beside the release 1.2 rebuild: the
       one-lane function items (lock, design, bench, coverage, mutants),
       the two-lane design and bench, the unit benches at one and two
       lanes, the latency testbench and its failing case, the notice
       proof, and the two-lane placement, touch and stamp cases, floorplan
       check, equivalence, early sign-off and four-state run

Sign-off excerpt (``make signoff``)::

  PASS  slack        39 of 39 items passed, 1022 s
  PASS  ir           2 of 2 items passed, 1254 s
  PASS  drc          3 of 3 items passed, 1291 s
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_ingress_gbps=512 bench_short_ingress_gbps=512
           bench_short_latency_cycles=9 synth_cells=70672 die_area_um2=30051
           cell_area_um2=14039 power_mw=104.14 setup_slack_ns=0.036053
           hold_slack_ns=0.006077
  SIGNOFF PASS aplite_hse_2l: 29 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults

Own checks::

  CHECK insertion_max_ps_clk_core_func_SS 301.0 350.0 PASS
  CHECK port_spread_ps_clk_core_func_SS 26.5 80.0 PASS
  CHECK port_spread_ps_clk_core_func_FF 16.6 80.0 PASS
  CHECK hold_buffer_area_pct 1.20 8 PASS
  CHECK slvt_cell_pct 5.18 25 PASS
  CHECK spare_flop_distance_um 27.11 30.0 PASS
  CHECK scan_chains_complete 16 16 PASS

Worst paths
-----------

Setup, +36.1 ps at SS: from ``stash_tready`` through its port buffer, the
hold cell on its stem (HB1xp67, 48 ps), an OR2, the ready buffer tree and
an OA331 to ``u_stash_out.head[240]``. The input budget of 550 ps counts
from ``u_ingress.slot_0[425]``, whose clock arrives at 271.5 ps. The next
group, the stash output's valid to its port, has +155.7 ps.

Hold, +6.1 ps at FF in both modes: from ``u_tracker.parse_beat[1120]``
through one inverter to ``u_payload.third[26]``, as in run 22.

Loop paths at SS, from ``make 2l-loop-paths`` (one corner, sign-off's SS
parasitics read before the functional constraints) in the working
checkout, on this layout (same DEF checksum as the clean clone's) and on
run 22's, with the same figures on both:

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - worst path
   * - update register to update register
     - +120.0 ps
     - ``update_entry[37]`` to ``update_entry[54]``
   * - into the update registers
     - +46.3 ps
     - ``repeat_pass`` to ``update_entry[42]``
   * - S1-to-S2 gate enable
     - +62.0 ps
     - ``repeat_pass`` to ``u_window.u_gate_s2``
   * - lane sequence registers
     - +71.3 ps
     - ``repeat_pass`` to ``lane_seq_q[55]``
   * - from the registered bypass select
     - +70.9 ps
     - ``u_conn_table.s2_bypass`` to ``write_entry_q[55]``

Run 22 gave +120.1, +52.8, +64.4 and +71.5 ps for the first four from a
timing session whose script was not kept, and no bypass figure; on its own layout the committed report
reads 6.5 ps less into the update registers and 2.4 ps less at the gate
enable.

Against run 22, release 1.4 and run 06
--------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 23, two lanes
     - run 22, two lanes
     - run 19, release 1.4
     - run 06, two lanes
   * - setup WNS, SS
     - +36.1 ps
     - +28.1 ps
     - +32.1 ps
     - +45.8 ps
   * - hold WNS, FF
     - +6.1 ps
     - +6.1 ps
     - +4.1 ps
     - +11.3 ps
   * - clk_core insertion max, SS
     - 301.0 ps
     - 301.0 ps
     - 300.0 ps
     - 337.3 ps
   * - clk_core port spread, SS
     - 26.5 ps
     - 26.5 ps
     - 24.2 ps
     - 28.0 ps
   * - hold buffers, SLVT
     - 1.20%, 5.18%
     - 1.20%, 5.17%
     - 1.38%, 3.0%
     - 6.41%, 4.26%
   * - power, static drop
     - 104.1 mW, 1.71% (32-byte run)
     - 104.1 mW, 1.71%
     - 99.1 mW, 1.77%
     - 104.1 mW, 1.82%
   * - synthesized and placed cells
     - 70,672 and 85,914
     - 70,672 and 85,914
     - 59,519 and 73,213
     - 69,696 and 93,837
   * - die
     - 30,051.4 um2
     - 30,051.4 um2
     - 26,376.5 um2
     - 29,847 um2
   * - ingress rate, 64-byte and 32-byte records
     - 512 and 512 Gb/s
     - 512 and 512 Gb/s
     - 512 and 260 Gb/s
     - 512 Gb/s (32-byte)

Run 06's figures come from the run 07 record.

Not checked or open
-------------------

- ``repeat_pass`` starts the worst path into the loop's update registers,
  the gate enable and the lane sequence: +46.3 ps, the least margin of the
  loop.
- The flow's reference register for port budgets still differs from
  sign-off's; the fix stage's margin covers the 13 ps measured here, not
  the rule itself. A layout whose references differ by more would need a
  larger margin.
- The port spread misses the 25 ps aim by 1.5 ps, as in run 22.
- DRC ran on 66 of the die's 330 windows; the macro's views are typical
  only.
