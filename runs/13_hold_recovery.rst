Run 13: hold repair on the sign-off extraction, scan order and tree balance
==========================================================================

Commit ``369fc23`` with the flow changes of run 12 and three more, on the
release 1.0 netlist (RTL of ``6edd624``, same outline and limits), at 8
threads. The layout was built three times from the tree stage while the
changes went in; each build took about 5 minutes to GDS.

- After the tree, four BUFx4 delay buffers between the hclk mux and its
  tree bring the hclk mean to 246.3 ps against clk_core's 239.7 ps (SS,
  flow timing), so the command crossing no longer launches 75 ps early in
  shift mode.
- Each leaf of port registers is balanced about the mean: two clock gates
  hang one level higher (the second ingress slot), and 44 leaves (the stash
  output registers) get a buffer ahead of their driver.
- The scan chains are stitched again leaf by leaf (``flow/scan_order.tcl``):
  8,981 links between leaves became 881, and the scan wire grew from 20.2
  to 34.3 mm.
- Hold is repaired to 0 ps at the tree and routing stages and to 6 ps at the
  ECO stage on OpenROAD's extraction, without the router's own padding. The
  ECO stage first removes hold buffers that no path needs.

Hold buffers at each stage, by build::

  build                          tree   routing   ECO removed   ECO added   final
  a  margins, extraction          6144    +1533        -465       +1582      8794
  b  + scan order                 3033    +1491        -782       +1304      5046
  c  + no padding                 2300      +86         -42        +276      2620

The router's padding accounted for 1,457 of build b's routing-stage
buffers and 1,283 of its ECO buffers, on endpoints that already met the
margin.

Sign-off, ``make signoff`` on build c (24 minutes)::

  PASS  slack        39 of 39 items passed
  PASS  clocks       13 of 13 items passed
  FAIL  record       18 of 19 items passed
          fail cell_area_um2: 11818, recorded as 12389 (within 248)
  figures: cell_area_um2=11818 power_mw=98.719 setup_slack_ns=0.059266
           hold_slack_ns=0.004011
  SIGNOFF FAIL aplite_hse (not signed off): 28 passed; failed: record

Every other check passed. The cell area moved by more than the record's 2%,
so ``signoff run --only placement --record`` wrote the new figure to
``runs/signoff.csv``. The whole sign-off was not run again on this build.

Own checks (``make own-checks``, 60 of 60 passed)::

  CHECK hold_buffer_area_pct 1.78 8 PASS
  CHECK hold_buffer_target_pct 1.78 2.5 PASS
  CHECK hold_buffer_count 2620 4000 PASS
  CHECK slvt_cell_pct 4.02 25 PASS
  CHECK insertion_max_ps_clk_core_func_SS 291.4 350.0 PASS
  CHECK port_spread_ps_clk_core_func_SS 40.3 80.0 PASS
  CHECK port_spread_ps_clk_core_func_FF 29.5 80.0 PASS
  CHECK scan_chains_complete 16 16 PASS

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (release 1.0)
     - run 13
   * - hold buffers
     - 11,328, 732.2 um2 (5.91%)
     - 2,620, 210.3 um2 (1.78%)
   * - setup WNS, SS
     - +41.2 ps
     - +59.3 ps
   * - hold WNS, FF
     - +11.6 ps (shift)
     - +4.0 ps (shift), +5.9 ps (func)
   * - flow's final hold WNS against sign-off's, FF
     - 12.9 against 11.6 ps
     - 6.0 against 4.0 ps
   * - largest endpoint difference, flow minus sign-off, FF
     - +9.1 ps
     - +2.6 ps
   * - clk_core insertion, SS, max
     - 290.0 ps
     - 291.4 ps
   * - clk_core port-register spread, SS (own check)
     - 42.3 ps
     - 40.3 ps
   * - placed cells, cell area
     - 80,022, 12,389 um2
     - 71,167, 11,818 um2
   * - power, TT workload
     - 99.13 mW
     - 98.72 mW
   * - static drop
     - 1.64%
     - 1.63%

The port-register spread is the one target missed. The data-port registers
themselves lie within -7.5 and +8.6 ps of the mean at SS (16.1 ps), but the
own check also counts the first and last flop of each scan chain, which
face the scan ports. After the new scan order those are ordinary flops of
the tree, from -15.4 ps (``u_front.u_tracker.parse_beat[305]``) to +25.0 ps
(``u_counters.segment[333]``), and the balance step did not look at them.
The next attempt balances after the scan order and counts the scan ports.

The own clock check lists the 1,776 port registers behind the balance
buffers as sinks with added cells, as it does the macro clock pins. Their
offsets from the mean are those above.

The hold-buffer report of this build (``make hold-buffers``, not kept
among the documents) showed what the hclk delay chain cost. With the two
trees level, the skew between them took hold buffers in both directions in
shift mode at FF: 770 on the counter snapshot copy (clk_core into hclk)
and 429 on the command crossing, against 44 and 231 in release 1.0, where
hclk is early. The delay chain is taken out again for run 14. The same
report gives 1,045 buffers on the ingress inputs and 90 on the macro pins.

Not checked here: the skew schedule was not regenerated, and no hand-off
views were made.

.. image:: 13_layout.png
   :width: 400
