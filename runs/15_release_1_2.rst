Run 15: release 1.2, the KEY_SPLIT ECO, from a clean checkout
=============================================================

Commit ``f816e4f``, cloned afresh beside the locked files with an empty
``build/``, at 8 threads. ``make signoff`` built release 1.1 (synthesis,
layout and sign-off), then applied the patches in ``eco/`` to a copy,
synthesized the patched RTL and the read merge, ran the ECO on release
1.1's final database and signed off its result with
``signoff/aplite_hse_eco.toml``. ``signoff lock`` passed, and no file of
``rtl/`` or ``tb/`` changed.

Command lines, in this order::

  make route power-sources THREADS=8                       5 min
  make signoff THREADS=8                                    60 min
  make handoff THREADS=8
  make check-readback-case THREADS=8
  make eco-handoff THREADS=8
  make check-readback-case LAYOUT_DIR=build/eco/layout HANDOFF_DIR=build/eco/handoff \
    HANDOFF_SPEF_DIR=build/signoff/aplite_hse_eco/parasitics
  make eco-hold-buffers RUN=15
  make eco-skew-schedule RUN=15
  signoff run signoff/aplite_hse_eco.toml --release -j 8 --out build/signoff/eco_release

Release 1.1, as rebuilt at this commit::

  SIGNOFF PASS aplite_hse: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  figures: cell_area_um2=11762 power_mw=98.698 setup_slack_ns=0.048505
           hold_slack_ns=0.003832 synth_cells=58934

These are run 14's figures, and all 60 own checks passed again.

Release 1.2, the ECO::

  PASS  frozen       7 of 7 items passed
          note: clock_tree: frozen.except allows 149 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  goals        6 of 6 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS aplite_hse_eco: 30 passed; not applicable: antenna, rebuilt,
  levels, faults
  figures: cells_added=601 cells_removed=0 cells_resized=0 cells_moved=0
           nets_rerouted=1117 synth_cells=59519 cell_area_um2=11855
           power_mw=98.843 setup_slack_ns=0.048344 hold_slack_ns=0.004082

Release run of the ECO configuration, ``--release`` (24 minutes)::

  SIGNOFF PASS aplite_hse_eco: 30 passed; not applicable: antenna, rebuilt,
  levels, faults
  report: verdict PASS, release true, nothing left unrun

All 61 own checks of the ECO layout passed, the tap check among them, and
the tap check's failing case failed as it must (``eco_tap_moved: fail,
expected fail``). Both layouts read back within 0.5 ps at SS and FF, and
both read-back cases failed as they must.

The landing checks (``.ci/run`` in a fresh clone of ``aac59e5`` with an
empty ``HOME``) passed 7 of 7 steps in 11.4 minutes, the ECO
configuration's bench, coverage and mutants on the patched copy among
them.

How the ECO got here
--------------------

The first RTL patch counted KEY_SPLIT at the tracker's S2 stage. Its cone
in the patched netlist was 1,332 gates for the count alone, because it
repeats the extract stage's test on the S2 window, and the ECO would have
passed the 1,500-cell budget. Counting as a pass enters S3's inputs, with
the extract stage's own S3 inputs as the flags, brought the cone to 149
registers and 344 gates.

Trial builds then set the ECO's placement. With every new cell at the mean
of what it connects to, the count's increment missed setup by up to 398 ps
at SS: the split line's comparison hung on the end of a released S3 path,
and new flops loaded a few leaves far beyond their cluster. The split
line's flag now comes from its own copy of that logic, new sinks are
spread over the leaves, registers sit beside their clock neighbour, gates
that tap a released D net sit at its driver, and cells on paths that miss
40 ps at SS move to the last released cell ahead of them. The last trial
met +48.1 ps in the flow's timing.

A first whole sign-off of the ECO (before the review) passed every check
but record, which had no rows for it; a whole run with ``--record`` passed
and wrote them. The review then found four points (design review, E1 to
E4), and the fixes rebuilt the ECO. A sign-off of that build failed
electrical: 139 SE pins of new registers broke the 0.32 ns slew limit,
because the scan enable was chosen before the registers moved beside their
neighbours. Choosing it afterwards gave this run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14 (release 1.1)
     - run 15 (release 1.2)
   * - setup WNS, SS
     - +48.5 ps
     - +48.3 ps
   * - hold WNS, FF, func and shift
     - +6.0 and +3.8 ps
     - +6.1 and +4.1 ps
   * - hold buffers
     - 1,543, 121.7 um2 (1.03%)
     - 1,555, 122.4 um2 (1.03%)
   * - clk_core insertion, SS, max
     - 290.6 ps
     - 291.8 ps
   * - clk_core port-register spread, SS and FF
     - 22.0 and 20.0 ps
     - 22.1 and 20.1 ps
   * - SLVT cells
     - 2.11%
     - 2.17%
   * - synthesized cells
     - 58,934
     - 59,519
   * - cell area
     - 11,762 um2
     - 11,855 um2
   * - power, TT workload
     - 98.70 mW
     - 98.84 mW
   * - static drop, VDD
     - 1.59%
     - 1.59%
   * - wire length
     - 738.5k um
     - 749.5k um
   * - scan chains, clk_core and hclk
     - 1,123 to 1,124, and 880
     - 1,123 to 1,175, and 928
   * - read-back worst
     - 0.5 ps
     - 0.5 ps

The picture shows the ECO layout's placement without wires, the 149 new
registers in yellow and the 452 added gates and buffers in orange. Most sit
by the counters in the west; the count's gates sit by the extract stage's
S3 registers in the middle, and the read merge by the register file.

.. image:: 15_layout.png
   :width: 400
