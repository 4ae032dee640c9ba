Run 26: release 3.0, the 1.1 GHz grade, from a clean checkout
==============================================================

This run built the grade from a fresh clone of ``3914af3`` with an empty
``build/``, beside a copy of the locked files, at 8 threads: ``make signoff
SIGNOFF_RECORD=--record`` (synthesis, the whole flow to GDS with the hold
round, the feed-point check, the whole sign-off, then every own check, the
one-sided rail check with its cases, the loop paths, the hand-off views
with their read-back and its case, the drop map and the clock-path
comparison), ``make 2l-1100-reports RUN=26``, ``make 2l-1100-port-reference``
and ``make 2l-1100-pictures``, then the release run at ``a2b86b4`` (the
same tree with the grade's sign-off record). Release 2.0 and the one-lane
releases were rebuilt beside it in clones of their own.

A first clean build of ``5cbd791`` (the same flow without the early leaf
for ``s2_first``) met setup at sign-off by +24.1 ps at the S1-to-S2 gate
enable, launched by ``s2_first`` on a leaf 16.5 ps after the mean, and
failed the crossings item: the tree stage had cloned the ingress slot
gates, and ``rst_core_n`` reached the clones' enables with no entry. Its
other 27 items passed, among them the SDC and exceptions items with the
cut of the clock mux's held select arcs, and its drop was VDD 1.80% and
VSS 1.87%. ``3914af3`` hangs ``s2_first`` on a leaf of its gate 3.5 ps
after the mean and lists the clones in the crossing entry.

.. image:: 26_layers.png
   :width: 600

Each signal layer of the routed layout alone (``make 2l-1100-pictures``).

Sign-off
--------

::

  SIGNOFF PASS aplite_hse_2l_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup/func/SS  0.033688 ns, u_front.u_tracker.repeat_pass$_DFFE_PP_/QN to u_front.u_window.u_gate_s2.u_icg/ENA
  hold/func/FF   0.006032 ns, ...stored_line[326]$_DFF_P_/QN to ...stored_line[358]$_DFF_P_/SI
  hold/shift/FF  0.004545 ns, ing_tdata[469] to u_front.u_ingress.slot_0[591]$_DFF_P_/D
  port_skew/func/SS/clk_core 0.014025 ns (at most 0.04545)
  drop/VDD 1.796 % (at most 2), 12.6 mV at macro_clock_buffer11726 (27.324, 49.95)
  drop/VSS 1.8704 % (at most 2), 13.1 mV at clkbuf_0__020475_ (72.468, 110.16)
  mutants 29 of 30 caught, control 19 of 20; coverage 781 of 781 lines, 351 of 351 branches
  figures: bench_ingress_gbps=563.3 bench_short_ingress_gbps=563.3 bench_short_latency_cycles=9
           synth_cells=71084 die_area_um2=30051 cell_area_um2=14144 power_mw=112.43

The record item was N/A in that run, since it wrote the grade's rows.

Checks after sign-off
---------------------

::

  CHECK slvt_cell_pct 10.63 25 PASS
  CHECK hold_buffer_area_pct 1.05 8 PASS
  CHECK insertion_max_ps_clk_core_func_SS 288.5 350.0 PASS
  CHECK port_spread_ps_clk_core_func_SS 25.5 80.0 PASS
  CHECK port_spread_ps_clk_core_func_FF 24.3 80.0 PASS
  CHECK scan_shift_mismatches_chain0 .. chain15 0 0 PASS
  CHECK spare_flop_distance_um 27.11 30.0 PASS
  check_floorplan: floorplan and scan targets met
  CHECK one_sided_rail_VDD 0.948 2.700 PASS
  CHECK one_sided_rail_VSS 1.006 2.700 PASS
  CHECK keep_off_cells 0 0 PASS
  one_sided_no_east_strap: fail, expected fail
  one_sided_buffer_in_zone: fail, expected fail
  READBACK PASS at SS and FF (worst 0.7 ps, stash output setup at SS; 0.4 ps at FF)
  readback_missing_arc: fail, expected fail
  grade checks after sign-off: 8 passed, 0 failed

The own clock check's worst slew at a clock-tree pin was 73.6 ps (func
FF), 80.8 ps (func SS), 107.4 ps (shift FF) and 161.3 ps (shift SS, the
scan clock mux); the SDC sets no clock-path limit, so this is reported,
not judged.

Drop
----

.. image:: 26_drop.png
   :width: 420

::

  VDD: worst 12.57 mV (1.80%) at macro_clock_buffer11726 (27.32, 49.95); 99th percentile 9.77 mV (1.40%); 0 pins over 1.8%
  VSS: worst 13.09 mV (1.87%) at clkbuf_0__020475_ (72.47, 110.16); 99th percentile 9.63 mV (1.38%); 10 pins over 1.8%

.. list-table::
   :header-rows: 1

   * - figure
     - run 24 (release 2.0's grid)
     - run 26
   * - worst drop VDD / VSS
     - 2.08% / 2.20%
     - 1.80% / 1.87%
   * - 99th percentile VDD / VSS
     - 1.55% / 1.43%
     - 1.40% / 1.38%
   * - pins over 2%, VDD / VSS
     - 30 / 30
     - 0 / 0
   * - power, 32-byte run
     - 112.6 mW
     - 112.4 mW
   * - global route overflow
     - 108 tracks
     - 271 tracks
   * - global routing cells over capacity, before and after its repair
     - 101 and 44
     - 223 and 270
   * - router violations
     - 0
     - 0

The VSS worst pin is the clock root buffer, which got a second VDD strap
beside it but no second VSS strap; the 1.8% aim is missed there by 0.07
points.

.. image:: 26_congestion.png
   :width: 500

The congested cells lie where run 24's did, in the tracker and window
logic west of 70 um between y = 40 and 80 um, and more of them; the
grid review (N2) put most of the rise on the keep-off zones' shift of
the placement. Detailed routing ended with no violation.

Clock paths and port reference
------------------------------

With the clock mux's held select arcs cut, the two timers give the
reference register's clock path the same arrival within 0.06 ps
(``make 2l-1100-clock-path``: late 255.93 ps in the flow against 255.87
ps at sign-off for ``s3_key[74]``; on run 24's layout, without the cut,
261.4 against 268.1 ps). ``make 2l-1100-port-reference`` with the
per-corner rule reads the worst port setup slack as +44.6 ps in the flow
and +47.0 ps at sign-off, and the worst port hold as +12.2 and +12.1 ps:
the flow is now 2.4 ps on the side of caution on the port paths, where
run 24 had it 7.4 ps optimistic. The fix stage's margin is 40 ps.

Loop paths
----------

::

  LOOP update_to_update 77.3
  LOOP into_update 38.9 from u_front.u_window.s2_first$_DFF_P_/QN
  LOOP gate_s2_enable 33.7 from u_front.u_window.s2_first$_DFF_P_/QN
  LOOP lane_seq 128.0
  LOOP bypass_select 43.5

Release run and rebuilds
------------------------

The release run, at ``a2b86b4`` (the same tree with the grade's rows of
``runs/signoff.csv``), and the lock:

::

  SIGNOFF PASS aplite_hse_2l_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  report.json: verdict PASS, release true, not_run []
  LOCK PASS (0 of 19 locked files missing or changed, 0 pending rows off the locked list)

Rebuilds, each in a clone of its own at 8 threads:

- ``make release-2.0`` (clone of ``5cbd791``, pulled to ``f1fc8f7`` for the
  sign-off; no stage was rebuilt): SIGNOFF PASS ``aplite_hse_2l``, 29
  passed; 83 CHECK lines passed (the own checks and both checksums), the
  19 small cases as expected; DEF ``2656d543...`` and GDS ``e5031882...``
  equal run 23's. Two earlier attempts were killed by the kernel for want
  of memory with three sign-off runs side by side, so release 2.0 ran
  last with at most two others.
- ``make release-1.4`` (clone of ``3914af3``): release 1.3 SIGNOFF PASS
  (29 passed), release 1.4 SIGNOFF PASS (30 passed), 169 CHECK lines
  passed, the M2 mask case failed as expected, all four checksums equal
  run 19's.
- ``make release-1.2`` (clone of ``f1fc8f7``): release 1.1 SIGNOFF PASS
  (29 passed), release 1.2's ECO SIGNOFF PASS (30 passed), 131 own CHECK
  lines passed and the tap-move case failed as expected (see below).
- CI rehearsal (fresh clone of ``3e25138``, empty HOME, ``.ci/run``): 18
  passed, 0 failed in 1,024 s, beside two sign-off runs.

Commits after these clones change only the grade's make targets and
reports, the documents and the run records, none of which the rebuilds
run.

Release 1.2's rebuild
---------------------

``make release-1.2`` built and signed off release 1.1 (SIGNOFF PASS, 29
passed, 65 own CHECK lines passed), then stopped in the ECO's first stage
when the machine's disk filled with the clones of this session (``Cannot
write DEF file build/eco/layout/1_patch.def: No space left on device``).
After the old clones were removed, the stage's database was deleted and
the recipe's last step, ``make eco-signoff SPARES=0``, ran again in the
same clone: SIGNOFF PASS for release 1.2's ECO (30 passed), 66 own CHECK
lines passed, and the tap-move case failed as expected. The 131 lines
equal the earlier rebuilds' count.
