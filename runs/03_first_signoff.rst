Run 03: first whole sign-off
============================

Commit ``fff0e25``. The layout of run 02 was rebuilt on the current RTL
with a buffer at every port, hold repaired with both modes loaded (12 ps
margin), a buffer of its own for each macro clock pin, and the macros on a
grid that leaves an M5 track 0.030 um west of each pin edge. Before that
last change the router left 145 violations, 36 of them shorts between the
third macro's pins and its own supply bars: at x = 35.640 um the nearest
M5 track lay 0.036 um inside the macro edge, and the via's M4 end reached
the bars. Run 02 had routed clean at the same place by chance.

.. image:: 03_layout.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - figure
     - run 02 (sign-off)
     - run 03 (flow)
     - run 03 (sign-off)
   * - setup WNS, func SS
     - +26.5 ps
     - +27.0 ps
     - met (slack 39 of 39 items)
   * - hold WNS, worst mode and corner
     - -58.7 ps (shift)
     - +12.0 ps (FF)
     - met
   * - router violations
     - 0
     - 0
     - routing 6 of 6
   * - clk_core latency max / skew, SS
     - 328 / 105 ps
     - 273 / 48 ps
     - not reached
   * - cells, cell area
     - 87,882, 13,921 um2
     - 91,078, 14,149 um2
     -

Sign-off lines (the run was stopped during its clock check, to start the
next run on the mended layout)::

  PASS  size, placement, design, grid, macros, equiv, bench, coverage,
        crossings, lvs, rtl, parasitics, slack (39 of 39), corners, power,
        drc, routing, mutants
  FAIL  structure    unread_input: 13 unread inputs not listed under [[allow]]
  FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
  FAIL  ir           drop/VSS: 2.7643 % (at most 2), 19.3 mV at macro_clock_buffer11290 (62.046, 190.62)
  FAIL  gatesim      final/test=workload,seed=1: fails from seed3: ERROR at 0.500 ns:
        stash beat with one line has upper data or target bits set

Causes and fixes, all taken into run 04:

- The AHB inputs that the interface leaves unread (low address bits,
  size, burst, protection, the low bit of htrans) are now listed with their
  reason.
- scan_clk feeds both clock muxes and had no buffer of its own; it now
  gets a BUFx12f at its pin.
- The two macro clock buffers of the last macro had been legalized to the
  end of a short row beside it, whose 0.018 um followpin carried their
  current to a strap several um away. The macro clock buffers now sit in
  the full rows on the core side of each macro row.
- The bench judged the stash outputs at the first edge of the power-up
  reset, before the reset had acted, which a random start state exposed
  in the gate-level runs. It now judges outputs at a reset edge only
  after the design has once left reset.

VDD dropped 1.72% at worst, inside the limit.
