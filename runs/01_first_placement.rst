Run 01: first placement at 1000 ps
==================================

Commit ``bcdce69``. The first whole synthesis (two record lanes) gave
68,912 cells and 19,801 registers, 13,146 um2, against the plan's 50,000
cells and 7,500 um2. One lane gave fewer cells but cannot hold line rate
for 32-byte records, which the workload goal of 512 Gb/s needs, so we keep
two lanes. The outline was sized from this netlist with the scan flops
counted: 137.16 x 205.20 um at 52.0% starting utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis (ideal)
     - placement
   * - setup WNS, func SS
     - -92.7 ps
     - -40.5 ps
   * - setup TNS
     - -23,345 ps
     - -621.8 ps
   * - hold WNS (ideal clocks)
     -
     - -6.7 ps
   * - cell area
     - 13,146 um2
     - 15,238 um2 (54%)
   * - global route overflow
     -
     - none (worst 133% at the bank 0 macro 3 pin edge)

The worst path ran from the read data of bank 0 macro 0 through a ripple
of full adders into the table's write register. Placement was within the
5% band of the period, so we went on to the clock tree.

The early sign-off run on the placed DEF passed its lock, tap, exception,
constraint and SDC items (SIGNOFF PARTIAL).
