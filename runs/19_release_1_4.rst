Run 19: release 1.4 from a clean checkout
=========================================

A fresh clone of ``0492c6a`` with an empty ``build/``, at 8 threads. ``make
signoff`` rebuilt release 1.3 from synthesis to GDS and signed it off with
its own checks, then synthesized the patched RTL and the patch module,
bound the patch to spares, made the ECO layout and signed it off with the
own checks of the ECO layout. The hand-off views of both layouts, the
reports of the ECO layout and the ECO configuration's release run followed.
``make release-1.2`` ran beside it in a clone of its own, at ``0aef18b``.
The pictures were drawn afterwards from run 18's ECO layout, which is the
same DEF, by the picture target of ``19f7957``.

.. image:: 19_layout.png
   :width: 400

.. image:: 19_spares.png
   :width: 400

The first picture is the whole die, the second the register file and the
six clusters around it. The touched nets, old wires and new, are drawn
over the placement; the used spares sit at the ends of the short branches
in clusters c0_r3 to c2_r4. The long net to the south is the released
``ahb_hwdata[4]`` copy, whose wires are kept.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make signoff``, release 1.3
     - SIGNOFF PASS, 28 passed; lock N/A in the clone (``signoff lock``
       passed separately), frozen, antenna, rebuilt, levels and faults N/A
   * - own checks, release 1.3
     - all passed, the spare-cell check and its failing cases among them
   * - ``make signoff``, release 1.4 ECO configuration
     - SIGNOFF PASS, 30 passed (lock and record among them); antenna,
       rebuilt, levels and faults N/A
   * - own checks, release 1.4
     - 85 CHECK lines passed: four-state run with ERROR_SEEN known and zero,
       cells, clocks in both modes at SS and FF, the scan trace and shift
       through 16 chains (the used flop on chain 15), spare cells with the
       used-spare list, taps, M1, V5, M6 and M7 masks; the M2 failing case
       failed as expected; floorplan targets met
   * - hand-off, both layouts
     - READBACK PASS at SS and FF, worst 0.7 ps (SS) and 0.5 ps (FF); both
       read-back failing cases failed as expected
   * - ``signoff run --release``, ECO configuration
     - SIGNOFF PASS, 30 passed, release true, nothing left unrun
   * - ``signoff lock``
     - LOCK PASS (in the clone, beside a copy of the locked files, and in the working checkout)
   * - ``make release-1.2`` at ``0aef18b``
     - SIGNOFF PASS for release 1.1 (28 passed) and the release 1.2 ECO (29
       passed), each with lock N/A in its clone, with run 14's and 15's
       figures; 131 own-check lines passed; both DEFs equal the working
       tree's, which equal runs 14 and 15

Lines of the ECO configuration's report::

    PASS  frozen       16 of 16 items passed
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       ...
    figures: ... setup_slack_ns=0.032097 hold_slack_ns=0.004129 ...
    SIGNOFF PASS aplite_hse_r14: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO layout, the binding and every figure of the report equal run 18's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 17)
     - release 1.4 (run 19)
   * - cells added, removed, moved, resized
     - (base)
     - 0, 0, 0, 0
   * - nets rerouted (sign-off)
     - (base)
     - 79 (84 nets routed, 5 of them neighbours of new wires)
   * - spares used
     - 0
     - 33: 11 NAND2, 11 NOR2, 6 INVx1, 2 AOI21, 2 OAI21 and one SDFHx1
   * - layers changed (masks)
     - (base)
     - V1, M2, V2, M3, V3, M4, V4, M5; M1 and V5 to M9 unchanged
   * - setup WNS, SS
     - +31.5 ps
     - +32.1 ps
   * - hold WNS, FF
     - +4.1 ps
     - +4.1 ps
   * - hold buffers
     - 2,188
     - 2,188
   * - clk_core insertion max, SS
     - 299.9 ps
     - 300.0 ps
   * - clk_core port spread, SS and FF
     - 24.2, 23.7 ps
     - 24.2, 23.7 ps
   * - hclk port spread, SS
     - 11.6 ps
     - 11.5 ps
   * - hclk sinks, chain
     - 930, 928 flops
     - 931, 929 flops
   * - wire length, vias
     - 748,405 um, 846,119
     - 749,430 um, 846,697
   * - power, IR drop
     - 99.05 mW, 1.77%
     - 99.05 mW, 1.77%
   * - read-back worst
     - 0.7 ps
     - 0.7 ps
   * - bench
     - 512 Gb/s, 5,511 cycles
     - 512 Gb/s, 5,511 cycles

Spares used, from the binding list. A gate's distance runs to the centre
of the pins that it joins and that had a place when it was bound:

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - cluster
     - distance (um)
   * - ``spare_c1_r4_sdfhx1_2``
     - SDFHx1
     - c1_r4
     - 13.1 (to the cone's centre)
   * - ``spare_c1_r4_nor2x1_1``
     - NOR2x1
     - c1_r4
     - 14.3
   * - ``spare_c1_r4_nor2x1_0``
     - NOR2x1
     - c1_r4
     - 14.6
   * - ``spare_c1_r3_nor2x1_1``
     - NOR2x1
     - c1_r3
     - 17.8
   * - ``spare_c1_r4_invx1_1``
     - INVx1
     - c1_r4
     - 15.8
   * - ``spare_c1_r4_nand2x1_1``
     - NAND2x1
     - c1_r4
     - 12.5
   * - ``spare_c1_r4_nand2x1_0``
     - NAND2x1
     - c1_r4
     - 16.6
   * - ``spare_c1_r3_nor2x1_0``
     - NOR2x1
     - c1_r3
     - 20.8
   * - ``spare_c1_r3_nand2x1_1``
     - NAND2x1
     - c1_r3
     - 19.6
   * - ``spare_c1_r3_nand2x1_0``
     - NAND2x1
     - c1_r3
     - 19.3
   * - ``spare_c1_r3_invx1_0``
     - INVx1
     - c1_r3
     - 10.7
   * - ``spare_c2_r4_nor2x1_0``
     - NOR2x1
     - c2_r4
     - 25.4
   * - ``spare_c1_r4_invx1_0``
     - INVx1
     - c1_r4
     - 0.4
   * - ``spare_c2_r4_nand2x1_0``
     - NAND2x1
     - c2_r4
     - 30.7
   * - ``spare_c0_r4_invx1_1``
     - INVx1
     - c0_r4
     - 20.9
   * - ``spare_c0_r3_nor2x1_0``
     - NOR2x1
     - c0_r3
     - 21.0
   * - ``spare_c2_r4_nor2x1_1``
     - NOR2x1
     - c2_r4
     - 22.6
   * - ``spare_c2_r3_nor2x1_0``
     - NOR2x1
     - c2_r3
     - 24.8
   * - ``spare_c0_r4_nand2x1_1``
     - NAND2x1
     - c0_r4
     - 18.2
   * - ``spare_c0_r3_nand2x1_1``
     - NAND2x1
     - c0_r3
     - 11.2
   * - ``spare_c2_r4_nand2x1_1``
     - NAND2x1
     - c2_r4
     - 11.2
   * - ``spare_c2_r3_nand2x1_0``
     - NAND2x1
     - c2_r3
     - 20.6
   * - ``spare_c0_r4_nor2x1_1``
     - NOR2x1
     - c0_r4
     - 18.1
   * - ``spare_c0_r4_nor2x1_0``
     - NOR2x1
     - c0_r4
     - 20.7
   * - ``spare_c2_r3_nor2x1_1``
     - NOR2x1
     - c2_r3
     - 11.0
   * - ``spare_c0_r4_aoi21x1_0``
     - AOI21x1
     - c0_r4
     - 6.5
   * - ``spare_c2_r3_nand2x1_1``
     - NAND2x1
     - c2_r3
     - 12.9
   * - ``spare_c0_r4_nand2x1_0``
     - NAND2x1
     - c0_r4
     - 20.0
   * - ``spare_c2_r4_aoi21x1_0``
     - AOI21x1
     - c2_r4
     - 16.1
   * - ``spare_c0_r4_invx1_0``
     - INVx1
     - c0_r4
     - 1.4
   * - ``spare_c1_r3_oai21x1_0``
     - OAI21x1
     - c1_r3
     - 10.3
   * - ``spare_c2_r4_invx1_0``
     - INVx1
     - c2_r4
     - 11.9
   * - ``spare_c1_r4_oai21x1_0``
     - OAI21x1
     - c1_r4
     - 7.1

The [frozen] items of the release run::

    pass ports: 0 changes
    pass placement: 0 changes
    pass base_layers: 0 changes
    pass clock_tree: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass layer/V5: 0 changes
    pass layer/M6: 0 changes
    pass layer/V6: 0 changes
    pass layer/M7: 0 changes
    pass layer/V7: 0 changes
    pass layer/M8: 0 changes
    pass layer/V8: 0 changes
    pass layer/M9: 0 changes
    pass listed: 0 frozen.except names that match no change
    note: clock_tree: frozen.except allows 1 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=79

Generated for the ECO layout: ``doc/hold_buffers_1.4.txt``,
``doc/skew_schedule_1.4.txt`` and ``doc/spare_cells_1.4.txt``. The
spare-cell report does not mark the used spares; the binding list does.

Not run or not judged: the four-state check's failing copies (by hand
only, Aplite-HSE verification, section Release 1.4 bench); the release run
of release 1.3's configuration, whose layout equals run 17's; DRC on the
224 windows that the deck did not sample.
