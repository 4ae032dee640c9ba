Run 20: two-lane derivative, first layouts
==========================================

Three layouts of the two-lane level (``aplite_hse_2l``) from its first
synthesis, at 8 threads, in the working checkout. The first (A, at
``e14a388``) was signed off whole while its design review ran; its
figures and the review's findings (V1 to V7 in the design review) decided
the fixes of ``a35381d`` and ``d854f54``. B checked the first two of them
at the flow's own figures, and C (at ``d854f54``) carries them all and was
signed off whole, then again with ``--record`` (SIGNOFF PASS, whose
figures are the level's rows in ``runs/signoff.csv``). The read-back of
C's hand-off views then failed, which run 21 records.

Synthesis gave 70,672 cells and 19,951 registers, exactly the netlist from
which the locked outline was derived, so the outline (768 rows of 2,549
sites) needed no reason to differ.

.. image:: 20_placement.png
   :width: 400

Layout A's placement, registers by unit: ingress (light green) along the
west edge, window (yellow) in the south-west and middle, tracker and table
(teal, with the macros) between the macro rows, lane 0 and the split head
(orange) and lane 1 (pink) in a band from the north middle to the south
east, stash build and slice (green) in the north-east, payload (brown) in
the south-east, and registers, counters and crossings (blue) in the west.

What each layout found
----------------------

- A. Sign-off: every check but the record passed (no row yet). Setup
  +50.2 ps, hold +3.3 ps at FF. The own clock check read a port-register
  spread of 34.6 ps at SS against the 25 ps aim. The fix stage had moved
  97 late port registers, and 95 of the moves gave back another port
  register, because it compared the database's escaped names with the
  timer's plain ones. The static drop was 1.98% on VSS at the 64-byte
  workload, 0.02 points under the limit, with the second lane idle; the
  32-byte run of the same layout drew 104 mW. The worst VSS point was a
  single row at (31.8, 81.0) um, 13.9 mV against about 8 mV around it,
  where ten bank 1 macro clock buffers stood side by side at one tap,
  between two M5 straps. The spare grid (6 x 9 points, 23.4 x 22.2 um)
  left a row site 32.62 um from the nearest spare flop.
- B. The give-back fixed and the spare pitch held to 21.5 um (7 x 10
  points, 58 clusters, largest distance 27.11 um). At the flow's figures
  the spread fell to 27.0 ps. The payload slice's second entries were
  still 13 to 16 ps late: their gate's 26 leaves ranged from 0 to 15 ps
  late on estimates, and at a mean of 7 ps the gate was not raised.
- C. Two-lane port leaves raised from 5 ps late, macro clock buffers that
  share a tap two rows apart, and power and drop judged on the 32-byte
  run. Five gates were raised and the spread after the tree fell from
  27.9 to 17.9 ps. The fix stage moved no register.

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B (flow)
     - C
   * - setup WNS, SS
     - +50.2 ps
     - +53.5 ps
     - +40.6 ps
   * - hold WNS, FF
     - +3.3 ps
     - +6.1 ps
     - +3.4 ps
   * - insertion max, clk_core, SS
     - 315.1 ps
     - 267.0 ps
     - 295.4 ps
   * - port spread, clk_core, SS / FF
     - 34.6 / 27.4 ps
     - 27.0 ps (SS)
     - 19.3 / 19.8 ps
   * - hold buffers
     - 1.33%, 2,251
     - 0.98% (flow)
     - 0.86%, 1,525
   * - SLVT cells
     - 4.7%
     - 3.7%
     - 7.5%
   * - power, static drop
     - 101.1 mW and 1.98% (64-byte run)
     -
     - 104.3 mW and 1.80% (32-byte run)
   * - spare flop reach
     - 32.62 um (check fails)
     - 27.11 um
     - 27.11 um

Figures of A and C come from the sign-off and the own checks on its
parasitics, those of B from the flow's final report. The worst setup
paths of every layout end in the window's S2 registers
(``u_window.s2_rest``), which take the 64 offsets' record ends. C's are
10 ps tighter than A's: from the placement on, the two layouts differ (the
spare grid moved every cluster), and repair spent more SLVT in C (7.5%
against 4.7%). C's static drop is on VDD (1.80%); VSS fell to 1.69%.

C's own checks all passed: the four-state run, cells, clocks in both
modes at SS and FF, the scan trace and shift through 16 chains (15
clk_core chains of 1,267 or 1,268 flops, hclk 929), the spare check with
its failing cases, the spare report (27.11 um), and the floorplan targets
(52.14% at the floorplan, 19,947 scan flops, 174 spare flops off the
chains).

Not clean or not checked
------------------------

- Global routing of C left 158 tracks of overflow on 154 gcell edges,
  around x = 69 um and x = 31 to 37 um where the window's data cross
  east; detailed routing cleared them with no violation.
- The mutation check left two survivors within its bars. One is the known
  payload reset term. The other, in the stash build's notice slot at two
  lanes, is argued equivalent in the verification document and held by
  the notice proof (``make notice-proof``).
- B was not signed off.
