Run 24: the 1.1 GHz grade, unchanged RTL at 0.909 ns
=====================================================

This run took release 2.0's RTL to clk_core at 0.909 ns as level
``aplite_hse_2l_1100``: synthesis, release 2.0's floorplan on the locked
outline, placement, the tree and its repair, global routing and its
repair (``make 2l-1100-trial``), and then, since setup was met there, the
whole flow to GDS (``make 2l-1100-route``), sign-off's timing items, and
its power and drop. The
flow is that of ``a386e84``, with the per-corner port reference and the
hold delay moved off setup-critical stems, both settings of the level.
Later commits change no file that these stages read. All runs were at 8
threads in the working checkout.

.. image:: 24_placement.png
   :width: 400

.. image:: 24_congestion.png
   :width: 500

The placement at global route has the units coloured as in run 23 and
sits where release 2.0's does. The congestion map marks the global
routing cells over capacity before and after the repair on global routes
(101 and 44 of them, against 109 and 66 for release 2.0). They lie in the
tracker and table logic between the macro rows, the tightest at 107% of
what detailed routing can fill, with 0.5% of the die over 100%. Detailed routing
finished with no violation.

.. image:: 24_layers.png
   :width: 600

The grade's routed layout, each signal layer alone (``make 2l-pictures``
for release 2.0, the same rule here).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - cells
     - SLVT
   * - synthesis (ideal clocks, no wires)
     - +3.3
     - 0
     - 71,084
     - 10.5%
   * - placement (ideal clocks)
     - -122.3
     - -19,375.7
     - 
     - 
   * - after the tree, before repair
     - -187.6
     - -46,356.4
     - 81,279
     - 3.6%
   * - after the tree's repair
     - -81.8
     - -13,880.2
     - 85,400
     - 3.1%
   * - global route, before repair
     - -112.9
     - -28,416.8
     - 
     - 
   * - after the repair on global routes
     - +9.8
     - 0
     - 85,928
     - 11.4%
   * - detailed route, extracted (flow)
     - +30.1
     - 0
     - 
     - 
   * - ECO and fix stages on the extraction (flow)
     - +36.6, then +40.1
     - 0
     - 
     - 
   * - final (flow)
     - +39.9
     - 0
     - 86,002
     - 11.4%
   * - sign-off timing items
     - +39.8
     - 0
     - 
     - 

Figures are ps. Release 2.0's synthesis gave 70,672 cells and 9.0% SLVT
at 1.0 ns; the grade's takes 412 cells more. Before the repair on global
routes 721 endpoints failed, all in the front half except one stash
ready path:

::

  FAILING u_front.u_conn_table -> u_front.u_window        2 endpoints, worst  -112.9 ps
  FAILING u_front.u_conn_table -> u_front.u_conn_table   99 endpoints, worst  -112.3 ps
  FAILING u_front.u_conn_table -> u_front.u_tracker     129 endpoints, worst  -106.4 ps
  FAILING u_front.u_tracker -> u_front.u_conn_table     122 endpoints, worst  -103.4 ps
  FAILING u_front.u_tracker -> u_front.u_ingress         15 endpoints, worst   -88.2 ps
  FAILING u_front.u_window -> u_front.u_window          188 endpoints, worst   -60.5 ps
  FAILING u_front.u_tracker -> u_front.u_tracker         94 endpoints, worst   -58.8 ps
  FAILING u_front.u_tracker -> u_back                    25 endpoints, worst   -24.8 ps
  FAILING stash_* -> u_back.u_stash_out                   1 endpoints, worst    -5.6 ps

The rest are the state and write clock gates' enables and their copies
(eight endpoints, -26.6 to -107.0 ps) and four single paths. The repair
on global routes closed every one by sizing and SLVT.

Path classes
------------

Worst path of each class at SS in the flow's timer
(``scripts/path_classes.tcl``). The 1.0 GHz column is release 2.0's
layout on its sign-off parasitics; the whole-flow column is the grade's
final layout on sign-off's SS parasitics of this run.

.. list-table::
   :header-rows: 1

   * - class
     - depth
     - 1.0 GHz
     - global route
     - after repair
     - whole flow
   * - update to update
     - 31
     - +120.0
     - -64.0
     - +51.8
     - +68.5
   * - ``repeat_pass`` into update
     - 30
     - +46.3
     - -97.2
     - +28.2
     - +56.0
   * - into update
     - 31
     - +46.3
     - -106.4
     - +21.4
     - +47.3
   * - S1-to-S2 gate enable
     - 24
     - +62.0
     - -112.2
     - +9.8
     - +39.9
   * - lane sequence
     - 26
     - +71.3
     - -70.8
     - +40.8
     - +65.1
   * - bypass select
     - 24
     - +70.9
     - -112.9
     - +9.8
     - +39.9
   * - macro read
     - 22
     - +87.5
     - -4.0
     - +39.9
     - +67.1
   * - ``stash_tready``
     - 11
     - +41.8
     - -5.6
     - +33.5
     - +48.5
   * - ``pay_tready``
     - 10
     - +68.4
     - +23.5
     - +66.3
     - +92.6
   * - payload outputs
     - 4
     - +199.6
     - +109.3
     - +109.3
     - +132.0
   * - ingress inputs
     - 9
     - +194.2
     - +169.8
     - +177.6
     - +180.0

The worst path of the whole flow, from ``s2_bypass`` to the S1-to-S2
gate's enable, is also sign-off's worst (+39.8 ps). The plan's speed-grade
section lists all classes with the change held in reserve for each.

Port budget reference
---------------------

``make 2l-port-reference`` on release 2.0's layout, and the same script on
this run's layout with sign-off's parasitics of this run, flow minus
sign-off on each port path end, in ps:

.. list-table::
   :header-rows: 1

   * - path ends
     - 2.0, shared
     - 2.0, per_corner
     - grade, shared
     - grade, per_corner
   * - clk_core input setup (ingress ends)
     - +11.7 to +12.1
     - +5.8 to +6.2
     - +0.2 to +0.6
     - +7.4 to +7.8
   * - all input setup (worst single end)
     - 12.1
     - 9.5
     - 11.6
     - 12.7 (an AHB end, 300 ps of slack)
   * - input hold
     - -10.5 to +3.2
     - -4.5 to +3.3
     - -2.0 to +6.3
     - -5.7 to +3.1
   * - output setup
     - -28.7 to -1.3
     - -22.2 to -11.9
     - -20.1 to -6.3
     - -22.8 to -11.3
   * - output hold
     - -8.4 to +0.1
     - -15.0 to -6.8
     - -20.5 to -1.1
     - -15.3 to -7.4

With the per-corner rule the flow takes sign-off's rule and reads the
stash ready paths at +48.5 ps against sign-off's +45.2 ps worst port
path. The two timers' registers lie within 1.05 ps of each other in
sign-off's late arrival (design review G9), so the choice of register is
not what is left. On ``ing_tvalid`` to ``u_ingress.count[1]`` the flow
gives its reference register ``s3_key[74]`` a late clock arrival of
261.4 ps against 268.1 ps in sign-off's timer, and the rest of the path
agrees within 1 ps; why the flow's timer reads that clock path lower is
not known. The fix stage's margin therefore stays at 45 ps for the grade
(run 24 was built with 40 ps). Output paths are 11 to 23 ps on the
pessimistic side with either rule.

First layout and its fault
--------------------------

The first whole layout of the grade met setup at sign-off but failed hold
in shift mode:

::

  FAIL  slack        37 of 39 items passed
        fail hold/shift/FF: -0.01724 ns (at least 0), u_cmd_cdc.target_held[0]$_DFFE_PP_/QN
        to u_cmd_cdc.cmd_target[0]$_DFFE_PP_/D; 26 of 40323 endpoints miss, by 0.1868 ns in all

The flow had read +6.1 ps there. With the per-corner rule the stages read
the parasitics before the constraints, and the shift scenes, made by
``read_modes``, were made after ``read_spef`` and timed without wires: the
flow put that path's launch clock at 65.3 ps, sign-off at 121.9 ps. The
scenes are now made with the libraries (``a386e84``); the flow then reads
-14.7 ps on the same path, and the rebuilt layout passes.

Sign-off's timing items
-----------------------

``signoff run signoff/aplite_hse_2l_1100.toml --only
parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions``:

::

  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        39 of 39 items passed
  PASS  corners      11 of 11 items passed
  PASS  clocks       13 of 13 items passed
  PASS  sdc          22 of 22 items passed
  figures: period_ns=0.909 setup_slack_ns=0.039758 hold_slack_ns=0.003795 timed_endpoints=84331
  SIGNOFF PARTIAL aplite_hse_2l_1100 (not signed off): 8 passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 23)
     - grade (run 24)
   * - setup WNS at SS
     - +36.1
     - +39.8
   * - hold WNS at FF, func / shift
     - +6.1 / +6.1
     - +4.9 / +3.8
   * - clk_core port registers from the mean at SS (limit 45.5 ps at the grade)
     - 
     - 16.0
   * - clk_core insertion max at SS (flow)
     - 301.0 (own check)
     - 266.9 (flow)
   * - SLVT (count of placed cells)
     - 5.1%
     - 11.2%
   * - hold cells (count of placed cells' area)
     - 1.18%
     - 1.40%
   * - placed cells
     - 85,914
     - 87,166

Design and bench of the level pass (``--only design,bench``: 14 and 17
items) with 563.3 Gb/s on both workloads and 9 cycles of latency.

Power and drop
--------------

``signoff run signoff/aplite_hse_2l_1100.toml --only power,ir`` on this
layout, with the 32-byte run at 0.909, 2.0 and 10 ns (the first attempt
failed because the configuration's workload did not name the bench's hclk
and scan_clk periods):

::

  PASS  power        5 of 5 items passed
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.076 % (at most 2), 14.5 mV at port_buffer_out1168 (139.509, 24.57)
        fail drop/VSS: 2.204 % (at most 2), 15.4 mV at clkbuf_leaf_57__020468_ (62.046, 34.56)
  figures: power_mw=112.59

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 23)
     - grade (run 24)
   * - power at TT, 32-byte run
     - 104.1 mW
     - 112.6 mW
   * - of it in the macros
     - 60.1 mW
     - 64.4 mW
   * - worst drop VDD / VSS
     - 1.67% / 1.71%
     - 2.08% / 2.20%
   * - 99th percentile of the pins, VDD / VSS
     - 10.0 / 9.2 mV
     - 10.8 / 10.0 mV
   * - pins over 2%, VDD / VSS
     - 0 / 0
     - 30 / 30

The drop over the mesh moved little; the misses are local, at an output
port buffer on the east edge and a clock leaf buffer above the south
macro row, both fed through M1 and M2 rails between M5 straps 10.8 um
apart. The plan's speed-grade section gives the change (denser M5 in the
south third, and those buffers kept apart). The macro's views are typical
only, so power and drop are estimates.

Rebuilds of the released levels
-------------------------------

The flow, the Makefile and the make includes changed in this work, and the
one-lane rebuilds now take the bench's clock patch out of their copy of
``tb/``, so every release target ran again from a clean clone, at 8
threads (lock copy refreshed first; the first attempts failed the lock
item on a stale copy that still held the old testbench):

.. list-table::
   :header-rows: 1

   * - target, commit
     - result
   * - ``make signoff`` at ``1e937e3``
     - SIGNOFF PASS aplite_hse_2l, 29 passed; 81 own CHECK lines passed
       and the 19 small cases gave their expected results; DEF
       ``2656d543...`` and GDS ``e5031882...`` (dates left out) equal run
       23's
   * - ``make release-1.4`` at ``1e937e3``
     - release 1.3 SIGNOFF PASS (29 passed), release 1.4 SIGNOFF PASS (30
       passed); own checks passed and the small cases (the M2 mask case
       among them) failed or passed as expected; both DEFs and GDS equal
       run 19's
   * - ``make release-1.2`` at ``0753a95``
     - release 1.1 SIGNOFF PASS (29 passed), release 1.2's ECO SIGNOFF
       PASS (30 passed); 131 own CHECK lines passed and the tap case
       failed as expected
   * - CI rehearsal (``.ci/run``, empty HOME) at ``0753a95``
     - 18 passed, 0 failed, 980 s (16.3 minutes) beside the release-1.2
       rebuild; the three levels' design and bench, the SDC check and its
       failing case among them

Later commits change no file that these targets read.

What was not run
----------------

- The static drop misses the 2% limit on this layout (above).
- No whole sign-off of the grade: lock, coverage, mutants, gate-level
  runs, equivalence, the RTL comparison, structure, crossings, placement,
  macros, grid, routing, DRC, LVS and the goals were not run on this
  layout, and neither were the project's own checks (four-state run, scan
  shift, clock and cell checks, spare cells, floorplan). The grade is a
  trial, not a release.
- The insertion figure of the grade is the flow's, not the own clock
  check's, and the SLVT and hold-cell shares are counted from the DEF the
  same way for both layouts, not by the own cell check.
- The final hold at FF (+4.9 ps) is under the flow's 6 ps margin: the
  fix stage gave a register back to another leaf after its last hold
  repair (design review G6).
- The hold-branch rule moved one cell in this run, at the ECO stage; its
  effect on the stash ready paths is shown on release 2.0's layout only
  by reasoning (``hold20440`` drives three loads that all need it, so the
  rule holds the whole stem cone and repairs again).
