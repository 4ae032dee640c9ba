Run 08: every port on a buffer of its own
=========================================

Commit ``35a2fb6``, signed off with ``--record`` at 8 threads, then the own
checks and ``make handoff`` on the same build. Run 07's views, read back in
a wrapper, held every interface within 0.7 ps of the block but AHB input
hold, which the view gave 6.5 ps better than the block. ``ahb_haddr[8]``
drove an inverter placed far inside, over 23 fF of port wire. Every input
other than the clocks and ``scan_en`` now meets exactly one buffer at its
pin, kept from repair. The first layout of this change stopped in the
flow's own final check: repair had rebuilt two scan input buffers with
inverters inside the core, so the scan input buffers and their port nets
are now kept from repair as well.

.. image:: 08_layout.png
   :width: 300

The sign-off failed on crossings alone. The tree of this layout clones an
ingress clock gate again, and the entry that run 07 had narrowed to the
ingress registers missed the clone's enable. With both names listed
(``27fa9af``) crossings passed on this layout in a run of its own::

  PASS  27 checks, among them slack (39 of 39), clocks (13 of 13),
        electrical (13 of 13), bench (17 of 17), coverage (100% lines and
        branches), mutants (30 of 30, 20 of 20), gatesim, drc, lvs, ir,
        routing
  FAIL  crossings    9 of 10 items passed
  figures: bench_ingress_gbps=512 synth_cells=58934 die_area_um2=26377
           cell_area_um2=12389 power_mw=99.13 setup_slack_ns=0.041161
           hold_slack_ns=0.011587

The own checks all passed, and the read-back of the views passed at both
corners, every interface within 0.6 ps of the block::

  CHECK insertion_max_ps_clk_core_func_SS 290.0 350.0 PASS
  CHECK port_spread_ps_clk_core_func_SS 42.3 80.0 PASS
  CHECK hold_buffer_area_pct 5.91 8 PASS
  CHECK slvt_cell_pct 2.56 25 PASS
  ahb       in        hold  SS           77.2          77.1       -0.1  PASS
  stash     out       setup SS          198.7         198.1       -0.6  PASS
  READBACK PASS at SS and FF
  readback_missing_arc: fail, expected fail

.. list-table::
   :header-rows: 1

   * - figure
     - run 06 (two lanes)
     - run 07
     - run 08
   * - setup WNS, SS
     - +45.8 ps
     - +55.0 ps
     - +41.2 ps
   * - hold WNS, FF
     - +11.3 ps
     - +11.4 ps
     - +11.6 ps
   * - placed cells, cell area
     - 93,837, 14,300 um2
     - 79,679, 12,372 um2
     - 80,022, 12,389 um2
   * - clock insertion, clk_core at SS, max and mean
     - 337.3 ps, 272.4 ps
     - 295.1 ps, 263.6 ps
     - 290.0 ps, 265.4 ps
   * - wclk and rclk offsets at SS
     - +49 to +65 ps, -0.4 to +14 ps
     - -4.6 to +11.9 ps, -10.7 to -28.5 ps
     - -10.0 to +3.4 ps, -31.5 to -40.5 ps
   * - port-register spread, clk_core at SS
     - 28.0 ps
     - 35.3 ps
     - 42.3 ps
   * - hold buffers, SLVT cells
     - 6.41%, 4.26%
     - 5.98%, 2.03%
     - 5.91%, 2.56%
   * - power, static drop
     - 104.1 mW, 1.82%
     - 99.3 mW, 1.70%
     - 99.1 mW, 1.64% (11.5 mV)
   * - worst read-back difference, view against block
     - 314 ps (stash output setup)
     - 6.5 ps (AHB input hold)
     - 0.6 ps

Setup slack fell by 14 ps against run 07. The worst path is now inside
the window (``s1_remaining`` to ``s2_rest``), which the input buffers do
not touch, so the change is the placement's and the tree's, not a new
port path. The port registers spread wider, and stay inside the 80 ps
allowed.
