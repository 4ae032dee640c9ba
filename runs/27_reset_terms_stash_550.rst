Run 27: release 3.0 with the handshake outputs' reset terms and the stash budget at 550 ps
==========================================================================================

The RTL now holds ``stash_tvalid`` and ``pay_tvalid`` low with the raw
``rst_core_n``, as ``ing_tready`` was, and forces ``ahb_hreadyout`` high
and ``ahb_hresp`` low while the raw ``hresetn`` is low. Before it, each of
the three came straight from a flop with a synchronous reset and kept its
value, at power-up its start state, until the first clock edge inside the
reset. The grade's limits and SDC take the requirements' 550 ps on
``stash_*`` again, and the reset paths to the outputs are bounded to the
period less the reset's 20% budget (727 ps at the grade). This run built
the grade from a fresh clone of ``ea3123a`` with an empty ``build/``, at
8 threads: ``make signoff SIGNOFF_RECORD=--record``, ``make
2l-1100-pictures`` and ``make 2l-1100-reports RUN=27``, then the release
run at ``582a42d`` (the same tree with the grade's sign-off record).

.. image:: 27_layers.png
   :width: 600

Each signal layer of the routed layout alone (``make 2l-1100-pictures``).

Layouts before it
-----------------

Three layouts of the working tree came first, each from synthesis at 8
threads. Figures are the flow's at SS unless marked.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
   * - A (``ead1e32``)
     - reset terms, stash at 550 ps; reset paths bounded by the one-period
       bound only
     - clk_core +25.3 ps after the hold round (S1-to-S2 gate enable and
       the connection table's write register); ``stash_tready`` +37.4 ps at
       the ECO stage; ``rst_core_n`` to ``stash_tvalid`` 226.9 ps
   * - B (``0904492``)
     - reset paths to the outputs bounded to 727 ps less the output's
       budget (177 ps to ``stash_tvalid``)
     - ``stash_tvalid`` -14.3 ps after the repair on global routes, -0.6
       after detailed routing, -2.4 ps after the fix stage; 81 ps of the
       179 ps path in the two BUFx4 port buffers, which the flow holds
       fixed; clk_core +30.4 ps
   * - C (``d9c9eea``)
     - BUFx12f port buffers on ``rst_core_n`` and ``stash_tvalid``
     - ``stash_tvalid`` +39.6 ps at global route; +38.8 ps after the fix
       stage; sign-off items without the bench (all passed): +37.3 ps on
       the reset path, +40.4 ps between registers, ``stash_tready`` +40.8
       ps, shift hold at FF +2.8 ps, but port skew 40.4 ps from the mean
       at SS (limit 45.5)

Layout C's port skew came from the fix stage: it took
``u_counters.segment[201]``, a chain's last flop 14.0 ps late, to a macro
clock net one tree level early (``macro_clock_net11306``), because its leaf
search bounded only how late a new leaf may be. ``ea3123a`` keeps a new
leaf within 9 ps of the mean either way; in this run the register found
no leaf in reach and stayed 14 ps late, and sign-off's port skew is 16.6
ps.

Sign-off
--------

::

  SIGNOFF PASS aplite_hse_2l_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  output_setup/func/SS 0.03727 ns, rst_core_n to stash_tvalid
  setup/func/SS        0.040029 ns, u_front.u_tracker.repeat_pass$_DFFE_PP_/QN to u_front.u_window.u_gate_s2.u_icg/ENA
  setup (stash_tready) 0.041748 ns to u_back.u_stash_out.head[965]$_DFFE_PP_/D
  output setup (stash) 0.067440 ns, stash_tdata[579]
  hold/func/FF         0.006059 ns, u_front.u_tracker.update_entry[156]$_DFF_P_/QN to ...update_entry[212]$_DFF_P_/SI
  hold/shift/FF        0.003082 ns, ing_tdata[203] to u_front.u_ingress.slot_0[325]$_DFF_P_/D
  port_skew/func/SS/clk_core 0.016576 ns (at most 0.04545)
  drop/VDD 1.7339 % (at most 2), 12.1 mV at macro_clock_buffer11306 (24.624, 47.79)
  drop/VSS 1.8089 % (at most 2), 12.7 mV at clkbuf_leaf_1__020475_ (86.778, 90.72)
  mutants 29 of 30 caught, control 19 of 20; coverage 781 of 781 lines, 351 of 351 branches
  figures: bench_ingress_gbps=563.3 bench_short_ingress_gbps=563.3 bench_short_latency_cycles=9
           synth_cells=69752 die_area_um2=30051 cell_area_um2=14027 power_mw=112.19

The record item was N/A in that run, since it wrote the grade's rows. The
two mutation survivors are the ones listed before (the payload slice's
reset term and the stash build's notice slot rotate).

The stash port at the requirements' 550 ps meets setup at SS by 41.7 ps
on ``stash_tready`` and 67.4 ps on the stash outputs; the reset path to
``stash_tvalid`` is the worst output path at +37.3 ps.

Checks after sign-off
---------------------

::

  CHECK xcheck_reset_output_samples 0 0 PASS
  CHECK slvt_cell_pct 10.80 25 PASS
  CHECK hold_buffer_area_pct 1.30 8 PASS
  CHECK insertion_max_ps_clk_core_func_SS 300.8 350.0 PASS
  CHECK port_spread_ps_clk_core_func_SS 29.7 80.0 PASS
  CHECK port_spread_ps_clk_core_func_FF 26.0 80.0 PASS
  CHECK scan_shift_mismatches_chain0 .. chain15 0 0 PASS
  CHECK spare_flop_distance_um 27.22 30.0 PASS
  check_floorplan: floorplan and scan targets met
  CHECK one_sided_rail_VDD 0.948 2.700 PASS
  CHECK one_sided_rail_VSS 1.006 2.700 PASS
  CHECK keep_off_cells 0 0 PASS
  READBACK PASS at SS and FF (worst 0.7 ps, payload output setup at SS)
  readback_missing_arc: fail, expected fail
  grade checks after sign-off: 8 passed, 0 failed

107 CHECK lines passed and the 15 small cases failed as expected. The
clock-path comparison found the two timers within 0.08 ps on the
reference register's clock path.

Drop
----

::

  VDD: worst 12.14 mV (1.73%) at macro_clock_buffer11306 (24.62, 47.79); 99th percentile 10.05 mV (1.44%); 0 pins over 1.8%, 0 over 2% of 450834
  VSS: worst 12.66 mV (1.81%) at clkbuf_leaf_1__020475_ (86.78, 90.72); 99th percentile 10.02 mV (1.43%); 1 pins over 1.8%, 0 over 2% of 450834

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 26 (500 ps stash, no reset terms)
     - run 27
   * - setup at SS, worst
     - +33.7 ps (gate enable)
     - +37.3 ps (reset path), +40.0 ps between registers
   * - ``stash_tready`` at SS
     - not recorded (run 24: +45.2 ps at 500 ps, -4.8 ps at 550 ps)
     - +41.7 ps at 550 ps
   * - hold at FF, func / shift
     - +6.0 / +4.5 ps
     - +6.1 / +3.1 ps
   * - port spread SS / FF (own check)
     - 25.5 / 24.3 ps
     - 29.7 / 26.0 ps
   * - insertion at SS, worst
     - 288.5 ps
     - 300.8 ps
   * - hold buffers
     - 1.05%, 1,803
     - 1.30%, 2,382
   * - drop VDD / VSS
     - 1.80% / 1.87%
     - 1.73% / 1.81%
   * - power, 32-byte run
     - 112.4 mW
     - 112.2 mW
   * - synthesized / placed cells
     - 71,084 / 86,891
     - 69,752 / 86,020
   * - global routing overflow, cells over capacity
     - 271 tracks, 223
     - 165 tracks, 140

Loop paths
----------

::

  LOOP update_to_update 56.2
  LOOP into_update 42.6 from u_front.u_tracker.repeat_pass$_DFFE_PP_/QN
  LOOP gate_s2_enable 39.9 from u_front.u_tracker.repeat_pass$_DFFE_PP_/QN
  LOOP lane_seq 66.2
  LOOP bypass_select 40.6

Release run and CI
------------------

The release run, at ``582a42d`` (the same tree with the grade's rows of
``runs/signoff.csv``), and the lock:

::

  SIGNOFF PASS aplite_hse_2l_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  report.json: verdict PASS, release true, not_run []
  LOCK PASS (0 of 17 locked files missing or changed, 0 pending rows off the locked list)

CI rehearsal (fresh clone of ``ea3123a``, empty HOME, ``.ci/run``): 18
passed, 0 failed in 1,782 s, beside this run's sign-off; the landing aims
at 20 minutes.

What was not run
----------------

- Releases 2.0, 1.4 and 1.2 were not rebuilt: their targets hold at
  ``6ba3108`` (run 26), since ``rtl/`` and ``tb/`` now carry the reset
  terms.
- ``make 2l-1100-port-reference`` and the congestion picture were not
  made for this layout.
- The shift-mode hold gap (flow +6.1 ps, sign-off +3.1 ps) was not traced
  further than the flow's single shift mode for both corners.
