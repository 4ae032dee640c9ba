Run 16: release 1.3 trials, spare cells on the folded RTL
=========================================================

Three layouts of the folded RTL (release 1.2's function in ``rtl/``, commit
``da76af1``) with spare cells, each from the floorplan at 8 threads, on the
netlist of 59,519 cells that synthesis gives for it. The flow changed between
them as below; the third is the layout that the release flow at ``9e9bc13``
builds. Each took 5 to 9 minutes to GDS. Sign-off ran twice, on the first and
the third.

The fold itself was checked before any layout: ``git archive`` of
``f816e4f``, both patches applied with ``--fuzz=0``, and ``diff -r`` against
``rtl/`` and ``tb/`` of ``da76af1`` gave an empty diff.

First trial (spares as first planned)
-------------------------------------

- The scan order after the tree stopped::

    Error: cts.tcl, 197 scan_out[1] is reached through net net10132, which has other loads

  The last flop of chain 1 also drives logic, and repair had put a slew
  buffer on its output with the scan_out path behind it. The walk now moves
  that path onto the flop's own output net. The same happened on chains 7,
  8, 9 and 13.
- The stitch stage's repair split the spare flops' tie net, which was locked
  but not held (``RSZ-9912 ... added 462``): 462 tie cells outside the plan.
  Every tie cell and tie net is now held.
- The outline had grown: the floorplan sized the core from the larger
  netlist at 52% (2,396 sites, a die of 26,569.7 um2 against the goal of
  26,377). Found by the design review (P2). The core is now frozen at 720
  rows of 2,378 sites.
- Sign-off, stopped after 20 minutes with every check but these passing::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 10 pins over; worst rebuffer11714/A 0.3275 ns (at most 0.32)
    FAIL  crossings    9 of 10 items passed
            fail other/rst_core_n: clone_*_u_front_u_ingress_*: matches no crossing ...

  The slew miss sat on a net of an INVx1 that the tree stage's repair had
  left driving nine inverters over 60 um; the routing stage's estimate had
  kept it under the limit. The tree builder cloned no ingress gate here, so
  the configuration's pattern for those clones matched nothing and was
  taken out.

Second trial (ties held)
------------------------

The stitch stage added no tie cell (``RSZ-9912 ... added 0``). The outline
was still the grown one, so the layout was not signed off.

Third trial (outline frozen, fix stage, hold cells in the mix)
--------------------------------------------------------------

The core is 128.41 x 194.40 um again, at 52.4% at the floorplan. Each
cluster gained an HB3xp67 and an HB4xp67 (design review P6), so 42 clusters
of 31 cells, 1,302 spares and 161.1 um2. The ECO stage's hold repair put a
hold cell on the stash_tready stem and cost the stash head registers 18 ps
of setup; a last fix stage (``flow/fix.tcl``) repairs slew and load, setup
to 40 ps and hold again on the ECO's extraction, without adding a cell:

.. list-table::
   :header-rows: 1

   * - stage (flow timer, SS func)
     - setup WNS
     - hold WNS at FF
   * - routed, extracted
     - +39.6 ps
     - -9.2 ps (shift)
   * - ECO, before repair
     - +47.1 ps
     - -11.7 ps (shift)
   * - ECO, after repair
     - +28.7 ps
     - +6.1 ps
   * - fix stage
     - +40.1 ps
     - +6.1 ps

Sign-off of the third trial (25 minutes)::

  PASS  electrical   13 of 13 items passed
  PASS  crossings    10 of 10 items passed
  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  goals        2 of 2 items passed
  FAIL  record       17 of 19 items passed
          fail cell_area_um2: 12103, recorded as 11818 (within 236)
          fail excepted_endpoints: 1770, recorded as 1678 (within 0.02)
  figures: synth_cells=59519 die_area_um2=26377 cell_area_um2=12103
           power_mw=99.043 setup_slack_ns=0.031951 hold_slack_ns=0.004849
  SIGNOFF FAIL aplite_hse (not signed off): 28 passed; failed: record

Only the record failed, on figures that the new base moves: 285 um2 more
cell area (161 um2 of spares, the rest the folded logic and its repair) and
92 more excepted endpoints, near release 1.2's 1,774 with the same logic.
A whole run with ``--record`` then wrote the new rows.

The sign-off timer reads 8 ps less setup slack than the flow's on the
stash_tready paths (+32.0 against +40.1 ps): the port's input delay counts
from the mean port register, which the two timers place a few ps apart.
The release target of +30 ps holds with 2 ps to spare.

Spare cells, from the spare-cell report of this layout: 42 clusters,
1,302 cells, 161.1 um2 (1.26% of cell area by the flow's count), pitch
21.5 um in x and 20.6 um in y, largest distance from a row site to a spare
flop 30.0 um, 28 spare flops near the hclk logic. The spare-cell check,
the scan trace and shift simulation through all 16 chains, and the clock
checks passed on it. Chains hold 1,130 or 1,131 clk_core flops and 928
hclk flops; no clock leaf drives more than 24 sinks.

.. image:: 16_spares.png
   :width: 350

The third trial's placement without wires, spare flops and spare gates in
two highlight colours (``flow/spare_picture.tcl``). The western columns
lose their first and last two rows to the macro banks.

Port registers of the third trial
---------------------------------

The own clock check, on sign-off's extraction, read a clk_core
port-register spread of 26.3 ps at SS and 27.2 ps at FF, against the
25 ps aim (the flow's own summary, which leaves the scan ports out, read
21.2 ps). The late end was three lone registers::

  13.9 ps  u_counters.segment[348]     last flop of a chain, alone on a leaf at the end of a long tree wire
  11.6 ps  u_front.u_window.s1_data[335]
  11.6 ps  u_front.u_window.s1_data[334]

The fix stage now moves a port register more than 11 ps after the mean at
SS to the nearest earlier leaf of the same clock gate or tree (commit
``a4fd747``). On the third trial's ECO database it moved these
three, and the check read:

.. list-table::
   :header-rows: 1

   * - own clock check, clk_core
     - before the move
     - after the move
   * - port-register spread, SS
     - 26.3 ps
     - 24.2 ps
   * - port-register spread, FF
     - 27.2 ps
     - 23.7 ps
   * - insertion max, SS
     - 299.9 ps
     - 299.9 ps

Fourth layout and the record
----------------------------

The committed flow then built the layout once more in ``build/layout``
(6 minutes); its fix stage moved the same three registers. A whole
sign-off with ``--record`` (27 minutes) gave SIGNOFF PASS (28 passed, the
record written rather than compared), with setup +31.5 ps, hold +4.1 ps,
12,104 um2, 99.05 mW and 1.77% drop, and all 78 own checks passed, the
spare-cell check and its failing cases among them. At the same time
``make release-1.2`` ran once as a trial (68 minutes): release 1.1's
rebuilt final DEF equalled run 14's, release 1.2's ECO DEF equalled run
15's, and both configurations gave SIGNOFF PASS.

Not run on the trials: the hand-off views and the hold-buffer report,
which the release run makes.
