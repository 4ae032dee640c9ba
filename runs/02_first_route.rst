Run 02: first clock tree, route and sign-off timing
===================================================

Commit ``4592610``, on the netlist of run 01. The scan chains were
stitched (16 chains, the 880 hclk flops on chain 15), the trees built from
the clock muxes with cloned gates as leaf drivers, and the design routed on
M1 to M7 with no router violation.

.. list-table::
   :header-rows: 1

   * - figure
     - after tree, before repair
     - routed and extracted (flow)
     - sign-off
   * - setup WNS, func SS
     - -125.9 ps
     - +23.3 ps
     - +26.5 ps
   * - hold WNS, func SS / FF
     - -77.9 / -98.0 ps
     - +19.3 / +7.4 ps
     - -58.7 ps (shift)
   * - clk_core latency SS (min / mean / max)
     -
     - 223 / 242 / 328 ps
     -
   * - port register spread, clk_core SS
     -
     - 26 ps
     -
   * - cells, cell area
     -
     - 87,882, 13,883 um2
     - 13,921 um2

Sign-off (``--only timing,layout``) lines::

  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  routing      6 of 6 items passed
  FAIL  electrical   port_buffers: 7 ports meet logic with no buffer or pad between:
        ahb_haddr[10], ahb_haddr[11], hresetn, ing_tready, pay_tready and 2 more
  FAIL  slack        hold/shift/SS: -0.058703 ns, u_cmd_cdc.op_held[1] to u_cmd_cdc.cmd_op[1];
        36 of 40091 endpoints miss
  FAIL  clocks       slew/func/TT: 128.76 ps (at most 60), u_counters.segment[106] CLK; 62 pins over
  PASS  sdc, constrained, exceptions, corners, parasitics, macros

Causes. Hold was repaired in func mode only, where the paths between the
two clock domains carry a maximum delay and no hold check; in shift mode
both ends run on scan_clk and the check is real. The slew misses sit on
sinks that timing repair clocked late behind weak buffers. Seven ports had
no buffer of their own. Power and static drop were not run, because the
bench was not yet in the design description.
