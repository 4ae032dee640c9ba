Aplite-HSE releases
===================

Release 3.0
-----------

Release 3.0 is the 1.1 GHz grade, level ``aplite_hse_2l_1100``: the
two-lane block with ``clk_core`` at 0.909 ns, ``hclk`` at 2.0 ns and
``scan_clk`` at 10 ns, on release 2.0's outline and pins, signed off with
``signoff/aplite_hse_2l_1100.toml`` against the grade's locked limits.
The pass loop stays one cycle and the latency 9 cycles. It is commit
``582a42d``: run 27 built and signed it off from a clean checkout of
``ea3123a``, to which ``582a42d`` adds the grade's sign-off
record, and passed the release run there. Later commits add the run
record, the generated reports and these notes, and none changes a file
that synthesis, layout or sign-off reads.

What changed from 2.0
~~~~~~~~~~~~~~~~~~~~~

- RTL: ``stash_tvalid`` and ``pay_tvalid`` are their registers ANDed with
  the raw ``rst_core_n``, as ``ing_tready`` is, and ``ahb_hreadyout`` is
  forced high and ``ahb_hresp`` low while the raw ``hresetn`` is low, so
  the handshake outputs are at their reset levels from the first edge of
  a reset, a power-up reset included. The ID revision stays 3.
- Constraints: the grade's functional SDC is release 2.0's with the
  period, the ingress and payload budgets (364 and 410 ps), the one-period
  bounds (909 ps), the reset paths to the outputs bounded to the period
  less the reset's 20% (727 ps, 800 ps in release 2.0's file), and a cut of
  the clock mux gates' held select arcs (design review G9). The stash
  budget is the requirements' 550 ps, in the limits and the SDC.
  ``make check-sdc-1100`` holds the file to exactly these changes.
- Power grid: M5 straps of both nets within about 1 um of the east and
  west row ends, VSS and VDD straps just east of each macro bank over the
  banks' rows, and VDD straps beside the centre VSS straps between the
  macro bands. Hard keep-off zones keep every cell off the remaining
  one-sided row ends and are removed before the fill. The feed points are
  release 2.0's (checked by ``make signoff``).
- Flow: a hold round after the fix stage (``9_hold``, design review G6);
  the fix stage hangs ``repeat_pass`` and ``s2_first`` on earlier leaves
  and moves a late port register only to a leaf within 9 ps of the mean;
  the scan_in buffers are locked after stitching; ``rst_core_n`` and
  ``stash_tvalid`` get the strong port buffer of the ready inputs, since
  the reset path crosses 235 um of the die in 177 ps; the fix stage's
  setup margin is 40 ps; the per-corner port reference and the hold delay
  on branches of run 24.
- Bench: every edge inside a reset is checked, the first included; the
  power_up and reset_mid_transfer tests and the four-state run's reset
  output check are new.
- Checks: the one-sided rail check with two failing cases, the drop map,
  the clock-path comparison of the two timers, and release 2.0's own
  checks, views and reports with the grade's SDC, periods and budgets. CI
  places the grade.

Sign-off of the release
~~~~~~~~~~~~~~~~~~~~~~~

Run 27 started from a fresh clone of ``ea3123a`` with an empty
``build/``, beside a copy of the locked files, at 8 threads:

- ``make signoff`` (with ``SIGNOFF_RECORD=--record``, which wrote the
  grade's rows of ``runs/signoff.csv``): SIGNOFF PASS for
  ``aplite_hse_2l_1100``, 28 passed (lock among them); frozen, antenna,
  rebuilt, levels, faults and record N/A.
- The checks after sign-off: 8 of 8 steps passed, with 107 CHECK lines
  passed. The own checks cover the four-state run on the final netlist
  (its reset output check among them), cells, clocks in both modes at SS
  and FF, the scan trace and the shift simulation through all 16 chains,
  the spare-cell check and report and the floorplan targets, and the 15
  small spare, scan, clock, rail and read-back cases failed as expected.
  The one-sided rail check, loop paths, drop map and clock-path
  comparison passed.
- Hand-off views (GDS, LEF, Liberty at SS and FF from a session a corner,
  netlist, SPEF, SDC of both modes at both corners): READBACK PASS at SS
  and FF, worst difference 0.7 ps (payload output setup at SS).
- ``signoff run --release`` at ``582a42d`` (the same tree with the
  grade's sign-off record): SIGNOFF PASS, 29 passed (record among them), release true, nothing unrun. ``signoff lock``: LOCK PASS, 17 locked files equal.
- CI rehearsal (fresh clone of ``ea3123a``, empty HOME, ``.ci/run``): 18
  passed, 0 failed, 1,782 s beside the sign-off run.

Releases 2.0, 1.4 and 1.2 were not rebuilt at this commit (see
Rebuilding the release).

Targets and measured results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit or aim
     - release 3.0 (run 27)
     - release 2.0 (run 23)
   * - clk_core setup, SS
     - no violation; aim +30 ps
     - +37.3 ps (``rst_core_n`` to ``stash_tvalid``), +40.0 ps between
       registers (909 ps)
     - +36.1 ps (1000 ps)
   * - stash port at the requirements' 550 ps, SS
     - no violation
     - ``stash_tready`` +41.7 ps, stash outputs +67.4 ps
     - met (550 ps)
   * - hold, SS and FF, both modes
     - no violation; aim +5 ps at FF
     - +6.1 ps func FF, +3.1 ps shift FF
     - +6.1 ps (FF)
   * - clk_core insertion, SS
     - 350 ps; aim 320 ps
     - 300.8 ps worst, 276.9 ps mean
     - 301.0 ps worst
   * - clk_core port-register spread, SS and FF
     - 80 ps; aim 25 ps
     - 29.7 and 26.0 ps
     - 26.5 and 16.6 ps
   * - hold buffers
     - under 8%; aim 2.5%
     - 1.30%, 2,382
     - 1.20%, 2,062
   * - SLVT cells
     - at most 25%
     - 10.8%
     - 5.2%
   * - static drop, power (32-byte run)
     - 2%; aim 1.8%
     - VDD 1.73%, VSS 1.81% at 112.2 mW
     - 1.71% at 104.1 mW
   * - ingress rate, 64-byte and 32-byte records
     - at least 563 Gb/s (grade), 512 Gb/s (2.0)
     - 563.3 and 563.3 Gb/s
     - 512 and 512 Gb/s
   * - latency, first beat to line
     - 9 to 11 cycles
     - 9 cycles
     - 9 cycles
   * - synthesized cells, placed cells
     - ceiling 140,000
     - 69,752 and 86,020
     - 70,672 and 85,914
   * - die
     - at most 30,052 um2
     - 30,051.4 um2
     - 30,051.4 um2
   * - spare cells
     - 1 to 3%, neighbours within 30 um
     - 1.50%, 58 clusters, reach 27.22 um
     - 1.58%, 58 clusters, reach 27.11 um
   * - global routing overflow, router violations
     - no router violation
     - 165 tracks, none
     - 130 tracks, none
   * - hand-off read-back
     - within 5 ps
     - 0.7 ps (SS), 0.4 ps (FF)
     - 0.8 ps

The hold-buffer report, skew schedule and spare-cell report of this layout
are ``doc/hold_buffers_3.0.txt``, ``doc/skew_schedule_3.0.txt`` and
``doc/spare_cells_3.0.txt``. The skew schedule lists the macro clock pins
and the sinks behind cells that the tree builder did not make; the two
registers that the fix stage hangs on earlier leaves are tree sinks, and
``doc/early_leaves_3.0.txt`` gives their offsets and slacks. Together the
two reports list every sink given an offset. Of the 2,382 hold buffers, 1,392 (58%)
protect the ingress inputs, whose minimum input delay is 0, on the paths
from the pins into the skid entries; 512 sit in the tracker, 120 at the
macro pins of the connection table, 157 in the command crossing and the
rest on scan links and short paths of the window and the back half. 726
of them are needed in none of the four sessions. The report gives them
by unit, path class and cell.

Loop paths at SS on run 27's sign-off parasitics (``make
2l-1100-loop-paths``):

.. list-table::
   :header-rows: 1

   * - path
     - slack
   * - tracker update register to update register
     - +56.2 ps
   * - into the update registers (from ``repeat_pass``)
     - +42.6 ps
   * - S1-to-S2 gate enable (from ``repeat_pass``)
     - +39.9 ps
   * - lane sequence registers
     - +66.2 ps
   * - from the registered bypass select (``s2_bypass``)
     - +40.6 ps

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The macro's views are typical only, so paths through the connection
  table, the drop and the macro pins' offsets are estimates; DRC ran on
  66 of the die's 330 windows.
- The four-state run simulates the final netlist without delays, with the
  locked bench's 1.0 ns clock.
- The own clock check reports the worst slew at every clock-tree pin at
  each corner and mode but holds it to no limit, since the SDC sets none
  on clock paths; sign-off's electrical and clocks items hold the Liberty
  limits and the sink slew.
- No parent level has used the views.
- The power-up test's random start state comes from one simulator seed
  (15); the four-state run is the seed-free check of the power-up reset.

What is open
~~~~~~~~~~~~

- Three aims are missed inside their limits: hold at FF in shift mode
  (+3.1 ps against 5, an ingress input; the flow read +6.1 ps, since it
  times both shift corners in one mode and its FF reference register need
  not be sign-off's), the clk_core port spread (29.7 ps at SS and 26.0 ps
  at FF against 25; ``u_counters.segment[201]``, a chain's last flop, sits
  14 ps after the mean with no leaf in reach) and the VSS drop (1.81%
  against 1.8%, one pin at a leaf buffer of the clk_core tree).
- Global routing overflows 165 tracks (run 24: 108); routing ends clean.
- 234 outputs on the grade's trial layouts were driven by a lone buffer
  more than 20 um from the pin, which the flow's rule does not cover
  (design review N7); not counted again on this layout.
- The RTL changes held in reserve (design review G1 to G5) are not built;
  none was needed.

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

Check out the release commit beside the locked files, with ``build/``
empty, and run::

  make signoff THREADS=8
  make 2l-1100-reports RUN=27
  signoff run signoff/aplite_hse_2l_1100.toml --release -j 8 --out build/signoff/release30

``make signoff`` synthesizes the two-lane netlist, lays it out into
``build/2l_1100/``, checks the feed points, signs it off and runs every
own check, the hand-off views and their read-back. ``make release-2.0``,
``make release-1.4`` and ``make release-1.2`` rebuild the earlier
releases at commit ``6ba3108``, the last before the reset terms of the
handshake outputs; at later commits ``rtl/`` and ``tb/`` hold those terms,
which the earlier releases do not, so their checksums no longer match.
Run 26 rebuilt all three there, equal to their releases.

Release 2.0
-----------

Release 2.0 is the two-lane derivative, level ``aplite_hse_2l``: release
1.4's function with two record lanes, so that 32-byte records hold line
rate as 64-byte records do at one lane. It is the RTL of ``rtl/`` built
with ``HSE_RECORD_LANES`` defined as 2 by its own design file
(``design_2l.json``), laid out afresh on an outline of its own and signed
off with ``signoff/aplite_hse_2l.toml`` at the same limits as the
one-lane block, with a cell ceiling of 140,000. It is commit
``54785a7``, built and signed off from a clean checkout in run 23. The
one-lane releases are rebuilt from the same commit (``make release-1.4``,
``make release-1.2``). Run 22 signed off the candidate before it,
``5968c1e``, whose setup slack missed the project's aim.

What changed
~~~~~~~~~~~~

- Release 1.4 is folded into ``rtl/`` and ``tb/``: the folded tree equals
  release 1.3's with the three patches of ``eco/error_seen/`` applied
  (empty diff), and the bench is the locked release 1.4 bench. The top
  file reads its lane count from ``HSE_RECORD_LANES`` (1 unless a design
  file defines it); this is the only other RTL change.
- The two-lane level's own layout settings (``flow/aplite_hse_2l.tcl``):
  the locked outline of 768 rows of 2,549 sites (die 141.97 x 211.68 um,
  30,051 um2), a spare pitch of at most 21.5 um (58 clusters), macro
  clock buffers that share a tap two rows apart, and port leaves raised
  from 5 ps late. One-lane settings are unchanged.
- The fix stage's setup margin is a setting: 40 ps at one lane, as
  before, and 45 ps at two lanes. The flow's timer takes the port
  budgets' reference register in a session of both corners before the
  parasitics are read, and sign-off at one corner on its extraction; on
  run 22's layout the flow's register took its clock 13.0 ps before
  sign-off's, so the stash ready paths read +40.7 ps in the flow against
  +28.1 ps at sign-off. The margin is the aim, those 13 ps and a guard
  (run 23).
- The fix stage no longer gives back a port register when it moves one to
  a full leaf (it compared escaped names with plain ones); the one-lane
  layouts gave back none, so they rebuild unchanged.
- The spare report fails when a row site off the macro rows lies more
  than 30 um from a spare flop.
- Power and static drop of the two-lane level are judged on the 32-byte
  run, which keeps both lanes busy.
- The interface derives the latency bound's window for both lane counts,
  and a latency testbench of the project's own (``make latency-2l``)
  holds it after stalls of 1 to 8 cycles.
- The constraints are the same SDC files for both lane counts: nothing in
  them depends on the lane count.

Sign-off of the release
~~~~~~~~~~~~~~~~~~~~~~~

Run 23 started from a fresh clone of ``54785a7`` with an empty
``build/``, beside a copy of the locked files, at 8 threads:

- ``make signoff``: SIGNOFF PASS for ``aplite_hse_2l``, 29 passed (lock and
  record among them); frozen, antenna, rebuilt, levels and faults N/A.
- Own checks of the layout: 81 CHECK lines passed, among them the
  four-state run on the final netlist, cells, clocks in both modes at SS
  and FF, the scan trace and shift through 16 chains, the spare-cell check
  and report, and the floorplan targets; the 19 small spare, scan and
  clock cases gave their expected results.
- Hand-off views: READBACK PASS at SS and FF, worst 0.8 ps; the read-back
  failing case failed as expected.
- ``signoff run --release``: SIGNOFF PASS, 29 passed, release true, nothing
  left unrun. ``signoff lock``: LOCK PASS.
- CI rehearsal on ``54785a7`` (``.ci/run``, empty HOME): 15 passed, 0
  failed, 16 minutes beside the release 1.2 rebuild.
- ``make release-1.4`` (in a clone of ``54785a7``): SIGNOFF PASS for
  release 1.3 (29 passed) and 1.4 (30 passed), 169 own-check lines passed
  with every small case giving its expected result, and the DEF and GDS
  (dates left out) of both layouts equal run 19's.
- ``make release-1.2`` (in a clone of ``54785a7``): SIGNOFF PASS for
  release 1.1 (29 passed) and 1.2 (30 passed), 131 own-check lines passed
  and the tap-move case failed as expected. A first run in a clone of
  ``3164f3f``, before the margin became a setting, gave the same.

Targets and measured results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit or aim
     - release 2.0 (run 23)
     - release 1.4 (run 19)
     - run 06, two lanes
   * - clk_core setup, SS
     - aim at least +30 ps
     - +36.1 ps
     - +32.1 ps
     - +45.8 ps
   * - hold, SS and FF, both modes
     - no violation
     - +6.1 ps (FF)
     - +4.1 ps (FF)
     - +11.3 ps (FF)
   * - clk_core insertion, SS, max
     - 350 ps; aim 320 ps
     - 301.0 ps
     - 300.0 ps
     - 337.3 ps
   * - clk_core port-register spread, SS and FF
     - 80 ps; aim 25 ps
     - 26.5 and 16.6 ps
     - 24.2 and 23.7 ps
     - 28.0 ps (SS)
   * - hold buffers
     - under 8%; aim 2.5%
     - 1.20%, 2,062
     - 1.38%, 2,188
     - 6.41%
   * - SLVT cells
     - at most 25%
     - 5.2%
     - 3.0%
     - 4.26%
   * - static IR drop, power
     - 2%
     - 1.71% at 104.1 mW (32-byte run)
     - 1.77% at 99.1 mW
     - 1.82% at 104.1 mW
   * - ingress rate, 64-byte and 32-byte records
     - at least 512 Gb/s each
     - 512 and 512 Gb/s
     - 512 and 260 Gb/s
     - 512 Gb/s (32-byte)
   * - synthesized cells, placed cells
     - ceiling 140,000
     - 70,672 and 85,914
     - 59,519 and 73,213
     - 69,696 and 93,837
   * - die
     - goal at most 30,052 um2
     - 30,051.4 um2
     - 26,376.5 um2
     - 29,847 um2
   * - cell area, wire length
     - none
     - 14,039 um2, 906.7k um
     - 12,104 um2, 749.4k um
     - 14,300 um2
   * - spare cells
     - 1 to 3%, neighbours within 30 um
     - 1.58%, 58 clusters, reach 27.11 um
     - 1.26%, 42 clusters, reach 29.97 um
     - none
   * - hand-off read-back
     - within 5 ps
     - 0.8 ps
     - 0.7 ps (SS), 0.5 ps (FF)
     - failed (fixed in run 07)

Run 06 predates releases 1.1 to 1.4 (release 1.0's function, no spare
cells); its figures come from the run 07 record. The insertion of 337 ps
sat on the macro write clocks behind buffers placed at the macros; since
run 07 each macro clock buffer stands beside its tap's driver, and run 23
reaches 301 ps. Its port spread of 28 ps came from the stash output
registers and the chain ends; the balance after the tree, the fix stage's
moves and, at two lanes, the raised port leaves bring run 23 to 26.5 ps.

The hold-buffer report, skew schedule and spare-cell report of this layout
are ``doc/hold_buffers_2.0.txt``, ``doc/skew_schedule_2.0.txt`` and
``doc/spare_cells_2.0.txt``.

Loop paths at SS on run 23's sign-off parasitics, from ``make
2l-loop-paths`` (one corner, the parasitics read before the functional
constraints; design review V6). Run 22's layout gives the same figures;
run 22's record gave +52.8 ps into the update registers and +64.4 ps at
the gate enable from a session whose script was not kept:

.. list-table::
   :header-rows: 1

   * - path
     - slack
   * - tracker update register to update register
     - +120.0 ps
   * - into the update registers (from ``repeat_pass``)
     - +46.3 ps
   * - S1-to-S2 gate enable (``u_window.u_gate_s2``)
     - +62.0 ps
   * - lane sequence registers (``lane_seq_q``)
     - +71.3 ps
   * - from the registered bypass select (``s2_bypass``)
     - +70.9 ps

The worst setup path of the design runs from ``stash_tready`` through the
hold cell on its stem (48 ps) and the ready tree into the stash slice's
head registers, +36.1 ps with the budget counted from an ingress register
whose clock arrives at 271.5 ps at SS. The flow's own timer read +46.3 ps
on the same layout.

Design review
~~~~~~~~~~~~~

The two-lane plan was reviewed by an engineer with no part in it while the
first trial layout was being signed off (V1 to V7 in the design review).
The high finding was V1: the 64-byte workload left the second lane idle,
so the drop at the real operating point went unjudged, and the first
layout already read 1.98%. V2 to V4 were the port-register spread, the
latency bound's window at two lanes and the spare reach. Run 20 records
the layouts that fixed them.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The macro's views are typical only, DRC ran on a sample of the die's
  windows, and no parent level has used the hand-off views.
- The latency testbench runs in the team's simulator, outside sign-off.

What is open
~~~~~~~~~~~~

- The clk_core port spread (26.5 ps at SS) misses the 25 ps aim by 1.5
  ps, inside the requirements' 80 ps. Runs 20 and 21 record three
  attempts; what limits it is the tree stage's estimates on the payload
  leaves (about 10 ps early against the extraction) and two scan chain
  ends at -12.3 and +14.2 ps.
- The flow's timer still takes another reference register for the port
  budgets than sign-off does (10.2 ps apart on run 23's layout); the
  two-lane fix stage's margin covers the 13 ps measured on run 22's, not
  the rule itself.
- The fix stage's leaf raise, its 45 ps setup margin and the port-buffer
  lock are settings of the two-lane level; the one-lane releases are
  rebuilt without them.
- As in release 1.4: the macro's views are typical only, rclk early by 32
  to 41 ps, the payload-reset mutant argued equivalent, reset_ahb's 288
  candidate orders, no parent level has used the views.

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

Check out the release commit beside the locked files, with ``build/``
empty, and run::

  make signoff THREADS=8
  make 2l-handoff 2l-readback-case THREADS=8
  make 2l-reports RUN=22
  signoff run signoff/aplite_hse_2l.toml --release -j 8 --out build/signoff/release20

``make signoff`` synthesizes the two-lane netlist, lays it out into
``build/2l/``, writes the feed points, signs it off and runs the own
checks. Releases 1.4 and 1.2 are rebuilt from the same commit with ``make
release-1.4`` and ``make release-1.2``, as the sections below describe.
Since release 3.0, ``make signoff`` builds the 1.1 GHz grade, and ``make
release-2.0`` does what the first command above did, with the comparison
against run 23's checksums.

Release 1.4
-----------

Release 1.4 adds STATUS bit 4 (ERROR_SEEN) and ID revision 3 to the
register port (Aplite-HSE interface, section Registers) as a metal-only ECO
on release 1.3's routed layout, made from its spare cells. Every cell of
release 1.3 keeps its master and place. ``rtl/``, ``tb/`` and the release
1.3 scripts are as released, so ``make`` still rebuilds release 1.3; the
changes are patches in ``eco/error_seen/``, applied to a copy, and the ECO
has its own configuration, ``signoff/aplite_hse_r14.toml``, with the same
locked limits. It is commit ``0492c6a``, built and signed off from a clean
checkout in run 19, with release 1.3 rebuilt and signed off in the same
run. Later commits add the run records, these notes and the generated
reports.

What changed
~~~~~~~~~~~~

- RTL patch: the flag register in the register file, set by every ERROR
  response, cleared by a STATUS write with bit 4 set, the set winning at a
  shared edge, cleared by the register reset only, and read as its value
  after the edge; ID 0x4853_4503.
- Testbench patch, written from the interface: the flag in the reference
  model and on every STATUS read, a test of every set and clear case and
  of both resets in mid-traffic, refusals and STATUS writes in the random
  run, and the four-state run's check that the flag reads known and zero
  after reset (Aplite-HSE verification, section Release 1.4 bench).
- The logic is a patch module on released nets, synthesized on the spare
  gate types less AND2, OR2 and NAND3: 11 NAND2, 11 NOR2, 6 INVx1, 2 AOI21
  and 2 OAI21. A script binds each cell to a free spare near the cone, by
  query, and the committed list ``eco/error_seen/spare_binding.tsv`` is the
  used-spare list of the checks (Aplite-HSE design plan, section Release
  1.4 ECO).
- Only the touched nets are routed, in a scratch session that holds every
  other net as it is. Tap nets keep their wires and gain a branch, a V5
  blockage keeps new wires on M2 to M5, and routing rounds clear the spots
  where a new wire meets an untouched one.
- The base build is stamped by every input that it reads, ``SPARES``
  included (``make check-stamp-case`` in CI), and the front half's unit
  rate test checks the waits for the lane count that it runs at, as a patch
  on a copy of the locked bench; it passes and is no longer a listed miss.

Sign-off of the release
~~~~~~~~~~~~~~~~~~~~~~~

Run 19 started from a fresh clone of ``0492c6a`` with an empty
``build/``, at 8 threads. ``make signoff`` gave SIGNOFF PASS for release
1.3 (28 passed) and for the ECO configuration (30 passed, with frozen,
equiv and rtl against the patched RTL, goals and record), and every own
check of both layouts passed. The ECO configuration's release run
(``--release``) passed with nothing left unrun, ``signoff lock`` passed, and
the hand-off views of both layouts read back within 0.7 ps at SS and FF.
The Makefile and the layout and check includes changed in this release,
so ``make release-1.2`` was run once, at ``0aef18b``: both of its
configurations gave SIGNOFF PASS with run 14's and 15's figures, and its
layouts equal the earlier rebuilds.

Spares used
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cluster
     - spares used
     - largest distance to the centre of the cell's placed pins
   * - c0_r3
     - 2 gates
     - 21.0 um
   * - c0_r4
     - 7 gates
     - 20.9 um
   * - c1_r3
     - 6 gates
     - 20.8 um
   * - c1_r4
     - 7 gates and the flag's flop ``spare_c1_r4_sdfhx1_2``
     - 16.6 um; the flop 13.1 um from the cone's centre
   * - c2_r3
     - 4 gates
     - 24.8 um
   * - c2_r4
     - 6 gates
     - 30.7 um

The binding list gives every spare's cell, cluster, place and distance.
The flop takes the ungated hclk leaf ``clknet_leaf_23__018410_`` (5 sinks
before, 6 after) and joins chain 15 just ahead of
``u_regs.reg_cmd_seq[3]``, with that flop's scan enable. No hold cell was
needed: the new paths have 21 to 76 ps of hold slack at FF by the flow's
timer.

Layers
~~~~~~

Differences between release 1.3's and 1.4's GDS, by mask (run 18's
layout, which equals run 19's):

.. list-table::
   :header-rows: 1

   * - layer
     - differing polygons
     - area (um2)
   * - M1
     - 0
     - 0
   * - V1, M2
     - 197, 226
     - 0.064, 2.21
   * - V2, M3
     - 313, 277
     - 0.101, 4.99
   * - V3, M4
     - 244, 198
     - 0.105, 11.96
   * - V4, M5
     - 146, 73
     - 0.084, 4.91
   * - V5 to M9
     - 0
     - 0

M6 and M7 and their vias are unchanged. The [frozen] table holds V5 to M9;
M1 is held by the own mask check instead, because the frozen check counts
each new VIA12, whose M1 lies inside the cell's pin, as an M1 change
(design review T3).

[frozen] figures of the ECO configuration::

    pass ports, placement, base_layers, clock_tree, pins, pin_order, outline: 0 changes
    pass layer/V5, M6, V6, M7, V7, M8, V8, M9: 0 changes
    note: clock_tree: frozen.except allows 1 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=79

Targets and measured results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit or aim
     - release 1.3 (run 17)
     - release 1.4 (run 19)
   * - clk_core setup, SS
     - at least +30 ps
     - +31.5 ps
     - +32.1 ps
   * - hold, SS and FF, both modes
     - no violation
     - +4.1 ps (FF)
     - +4.1 ps (FF)
   * - cells added, removed, moved, resized
     - 0 each
     - (base)
     - 0, 0, 0, 0
   * - hold buffers (own check)
     - unchanged but for spare hold cells
     - 2,188 (1.38%)
     - 2,188 (1.38%), no spare hold cell used; 536 needed in no session,
       as in release 1.3
   * - clk_core insertion, SS, max (own check)
     - 320 ps (plan)
     - 299.9 ps
     - 300.0 ps
   * - hclk insertion, SS, max (own check)
     - 320 ps (plan)
     - 212.1 ps
     - 212.1 ps
   * - clk_core port-register spread, SS and FF (own check)
     - at most 25 ps
     - 24.2 and 23.7 ps
     - 24.2 and 23.7 ps
   * - clock pin slew (own check)
     - every pin under its limit
     - met
     - met
   * - static IR drop
     - 2%
     - 1.77%
     - 1.77%
   * - power, TT, on the workload
     - none
     - 99.05 mW
     - 99.05 mW
   * - wire length, vias
     - none
     - 748.4k um, 846,119
     - 749.4k um, 846,697
   * - routing, DRC, LVS
     - clean
     - clean
     - clean
   * - bench rate and workload
     - at least 512 Gb/s
     - 512 Gb/s, 5,511 cycles
     - 512 Gb/s, 5,511 cycles
   * - hand-off read-back
     - every interface within 5 ps
     - 0.7 ps
     - 0.7 ps (SS), 0.5 ps (FF)

The hold-buffer report, skew schedule and spare-cell report of this layout
are ``doc/hold_buffers_1.4.txt``, ``doc/skew_schedule_1.4.txt`` and
``doc/spare_cells_1.4.txt``.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The four-state check of the flag was seen to fail only by hand, on
  copies of the RTL and the netlist; the failing copies are not in
  ``make``.
- The floorplan check still counts the 126 spare flops as tied off, the
  used one among them; the scan and clock checks count it as a functional
  flop.
- As in release 1.3: the macro's views are typical only, DRC ran on 56 of
  280 windows, and no parent level has used the hand-off views.

What is open
~~~~~~~~~~~~

- Setup (+32.1 ps) and the clk_core port-register spread (24.2 ps) meet
  their targets with 2.1 and 0.8 ps to spare.
- The nets_rerouted bound of the configuration (84) follows the binding
  and the routing rounds; a changed binding needs it renewed by hand.
- 59,519 synthesized cells in release 1.3 against the planned 50,000, rclk
  early by 32 to 41 ps, the ingress and command-crossing hold buffers, 536
  hold buffers needed in no session by the report's estimate, the
  payload-reset mutant argued equivalent and reset_ahb's 288 candidate
  orders, as in release 1.3.

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

Check out ``0492c6a`` beside the locked files, with ``build/`` empty, and
run::

  make signoff THREADS=8
  make r14-handoff THREADS=8
  make r14-readback-case THREADS=8
  make r14-reports RUN=19
  signoff run signoff/aplite_hse_r14.toml --release -j 8 --out build/signoff/release14

``make signoff`` rebuilds and signs off release 1.3 first, then makes and
signs off the ECO. Release 1.3 and the earlier releases are rebuilt as in
the Release 1.3 section.

After the fold
~~~~~~~~~~~~~~

Release 1.4 was later folded into ``rtl/`` and ``tb/``, and the top file
now takes its lane count from a define, for the two-lane derivative. From
a later checkout the released layouts are rebuilt from copies of the
sources:

- Release 1.3 (``make r13-layout``, ``make r13-signoff``) is built from
  ``rtl/`` and ``tb/`` with ``eco/lane_define.patch`` and the three patches
  in ``eco/error_seen/`` reversed (``build/r13/src``). The copy equals the
  ``rtl/`` and ``tb/`` of ``98d5a2e``, and it is laid out with spare cells
  into ``build/r13`` and signed off with ``signoff/aplite_hse_r13.toml``.
- Release 1.4 (``make r14-signoff``) is made on that layout from the copy
  with the three patches applied again (``build/r14/src``), which must
  equal ``rtl/`` and ``tb/`` once the lane define is put back.
- Releases 1.1 and 1.2 (``make release-1.2``) take release 1.3's copy with
  ``eco/tb.patch`` and ``eco/rtl.patch`` reversed.

``make release-1.4 LAYOUT_THREADS=8`` runs the release 1.3 and 1.4 steps
and then compares the DEF and GDS of both layouts with run 19's checksums
(``runs/19_release_1_4.md5``, GDS dates left out). The layouts repeat only
at 8 layout threads. ``make signoff`` no longer makes release 1.4, and
``signoff/aplite_hse.toml``, the one-lane configuration of the folded RTL,
takes release 1.4's views. The floorplan check now counts the used spare
flop as a scan flop.

Release 1.3
-----------

Release 1.3 is an all-layer base: release 1.2's function, folded into
``rtl/`` and ``tb/``, laid out afresh from the floorplan with 42 clusters
of spare cells for later metal-only fixes (Aplite-HSE design plan, section
Spare cells). It is commit ``98d5a2e``, built and signed off from a clean
checkout in run 17 (run records, run 17). Registers and ID read as in
release 1.2 (ID 0x4853_4502, counter 9 KEY_SPLIT). Later commits add the
run record, these notes and the generated reports, and change no file that
the build or the sign-off reads for the design.

What changed
~~~~~~~~~~~~

- The fold (commit ``da76af1``): ``rtl/`` and ``tb/`` are release 1.1's
  with ``eco/rtl.patch`` and ``eco/tb.patch`` applied and nothing else,
  byte for byte the patched copies of release 1.2, and ``design.json``
  takes the ECO configuration's bench runs. The RTL freeze moved there.
- Spare cells: 1,302 cells in 42 clusters of 31 (three SDFHx1, XOR2,
  XNOR2, NAND2, NOR2, NAND3, AOI21, OAI21, AOI22, OAI22, AND2, OR2, two
  AO22, inverters, BUFx2, BUFx4, HB3xp67, HB4xp67, a spare TIEHI and four
  TIELO ties), 161.1 um2, 1.26% of cell area. Inputs are tied low in their
  cluster, outputs open, and no spare is on a chain or clock net. The
  spare-cell report is ``doc/spare_cells_1.3.txt``.
- The outline is frozen at release 1.0's (the floorplan would have grown
  it for the larger netlist), so the floorplan's utilization is 52.4%.
- A last fix stage on the ECO stage's extraction repairs slew, setup to
  40 ps and hold, and moves three lone late port registers to an earlier
  leaf of their own clock gate or tree.
- The scan order follows chains through repair buffers on a flop's
  functional output. The chains are stitched afresh: 1,130 or 1,131
  clk_core flops and 928 hclk flops, and no leaf drives more than 24
  sinks.
- Synthesis is redone by content, like the layout stages; touching an RTL
  file rebuilds nothing (``make check-touch`` in CI).
- The unit benches run in CI (``make unit``), with the front half's rate
  test at one lane as a listed miss.
- ``make release-1.2`` rebuilds release 1.1 from the reversed patches and
  release 1.2's ECO on it, and signs off both.

Sign-off of the release
~~~~~~~~~~~~~~~~~~~~~~~

Run 17 started from a fresh clone of ``98d5a2e`` with an empty ``build/``,
at 8 threads. Its verdicts are in the run record: ``make signoff`` for the
release 1.3 layout, every own check with the spare-cell check and its
failing cases, ``--release``, ``signoff lock``, the hand-off read-back, and
``make release-1.2`` with both of its configurations.

Targets and measured results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures of release 1.3 are from run 17.

.. list-table::
   :header-rows: 1

   * - target
     - limit or aim
     - release 1.2 (run 15)
     - release 1.3 (run 17)
   * - clk_core setup, SS
     - at least +30 ps
     - +48.3 ps
     - +31.5 ps
   * - hold, SS and FF, both modes
     - no violation
     - +4.1 ps (FF, shift), +6.1 ps (FF, func)
     - +4.1 ps (FF, both modes)
   * - hold buffers (own check)
     - at most 4,000 and 2.5% of cell area
     - 1,555 (1.03%)
     - 2,188 (1.38%)
   * - clk_core insertion, SS, max (own check)
     - 320 ps (plan), 350 ps limit
     - 291.8 ps
     - 299.9 ps
   * - clk_core port-register spread, SS and FF (own check)
     - at most 25 ps
     - 22.1 and 20.1 ps
     - 24.2 and 23.7 ps
   * - SLVT cells
     - at most 25%
     - 2.17%
     - 3.00%
   * - static IR drop
     - 2%
     - 1.59% (11.1 mV)
     - 1.77% (12.4 mV)
   * - power, TT, on the workload
     - none
     - 98.84 mW
     - 99.05 mW
   * - cell area, standard cells
     - none
     - 11,855 um2
     - 12,104 um2 (161 um2 of spares)
   * - placed cells
     - ceiling 100,000
     - 70,950
     - 73,213
   * - die area
     - at most 26,377 um2
     - 26,376.5 um2
     - 26,376.5 um2
   * - ingress rate and latency in the bench
     - at least 512 Gb/s, at most 11 cycles
     - 512 Gb/s, 9 cycles
     - 512 Gb/s, 9 cycles (5,511 cycles of workload)
   * - scan chains
     - 16, one domain each, within a few flops of each other
     - 1,123 to 1,175 (clk_core), 928 (hclk)
     - 1,130 or 1,131 (clk_core), 928 (hclk)
   * - clock leaves
     - at most 24 sinks (the tree's cluster)
     - 13 hclk leaves with 27 or 28
     - none over 24
   * - spare cells
     - 1 to 3% of cell area, at most 30 um between clusters
     - none
     - 1.26%, pitch 21.5 x 20.6 um, every row site within 30.0 um of a
       spare flop
   * - routing, DRC, LVS
     - clean
     - clean
     - clean (0 router violations, 0 DRC in the sampled windows)
   * - wire length
     - none
     - 749.5k um
     - 748.4k um
   * - hand-off read-back
     - every interface within 5 ps
     - 0.5 ps
     - 0.7 ps, at SS and FF

Setup fell from +48.3 to +31.5 ps. The worst paths run from the
stash_tready input through its select tree to the stash head registers;
the ECO stage's hold repair puts a hold cell on that stem (the input's
hold check is the one of the ingress inputs, release 1.1 notes, Hold
buffers), and the fix stage takes setup back to +40 ps by the flow's
timer, which reads these paths 8 ps better than sign-off. The hold-buffer
report and skew schedule of this layout are ``doc/hold_buffers_1.3.txt``
and ``doc/skew_schedule_1.3.txt``. Of the 2,188 hold buffers, 1,258 guard
the ingress inputs, 139 the command crossing in shift mode and 74 the
macro pins; 536 (479 of them in the tracker) are needed in no mode or
corner by the report's estimate, against 201 in release 1.1, since the
flow keeps every buffer whose path would fall under its 6 ps margin and
2 ps guard.

Spare cells
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clusters and cells
     - 42 clusters, 1,302 cells, 126 of them flops
   * - area
     - 161.1 um2, 1.26% of cell area
   * - pitch
     - 21.5 um in x, 20.6 um in y
   * - largest distance from a row site to a spare flop
     - 30.0 um (Manhattan; the macro channels hold no row sites)
   * - spare flops that serve hclk's logic
     - 28, in the ten clusters of columns 0 and 1, rows 2 to 6

The design review of the plan found ten faults (P1 to P10 in the design
review), all fixed before this release except where the review names a
rule for a later fix.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- No fix has used a spare yet: the metal-only flow of the plan (cut a tie,
  wire a pin, join a leaf and a chain) has run only in the checks' small
  cases, with a used spare listed but not wired in the real layout.
- As in release 1.1: the macro's views are typical only, DRC ran on 56 of
  280 windows, the flow's and sign-off's timers differ by up to 8 ps on
  single endpoints, and no parent level has used the hand-off views.

What is open
~~~~~~~~~~~~

- Setup (+31.5 ps) and the clk_core port-register spread (24.2 ps) meet
  their targets with 1.5 and 0.8 ps to spare.
- 59,519 synthesized cells against the planned 50,000, rclk early by 32 to
  41 ps rather than 50, the ingress and command-crossing hold buffers, the
  payload-reset mutant argued equivalent and reset_ahb's 288 candidate
  orders, as in release 1.2.
- The front half's unit rate test fails at one lane, a listed miss.
- ``SPARES`` is not stamped: switching it in one layout folder rebuilds
  nothing, so release 1.1 is built in a folder of its own
  (``build/r11``). The release 1.1 sources come from reversing the
  patches and are checked against ``rtl/`` and ``tb/`` only after the
  patches are applied again; no checksum of release 1.1's files is kept.

Rebuilding the releases
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3: check out ``98d5a2e`` beside the locked files, with
``build/`` empty, and run::

  make signoff THREADS=8
  make handoff THREADS=8
  make check-readback-case THREADS=8
  make hold-buffers RUN=17 HOLD_DOC=doc/hold_buffers_1.3.txt
  make skew-schedule RUN=17 SKEW_DOC=doc/skew_schedule_1.3.txt
  make spare-report-doc RUN=17
  signoff run signoff/aplite_hse.toml --release -j 8 --out build/signoff/release

Release 1.2: at the same commit, ``make release-1.2 THREADS=8`` rebuilds
release 1.1 without spares (``build/r11``, signed off with
``signoff/aplite_hse_r11.toml`` and run 14's figures) and release 1.2's
ECO on it (signed off with ``signoff/aplite_hse_eco.toml`` and run 15's
figures); ``make eco-handoff`` and the ECO's reports follow as in its own
section. Release 1.1 alone is ``make r11-layout r11-signoff``. Each can
also be built from its own commit: ``f816e4f`` (1.2), ``6d86c96`` (1.1)
and ``ffbcc45`` (1.0), as their sections say.

Release 1.2
-----------

Release 1.2 is release 1.1 with counter 9 (KEY_SPLIT) and ID revision 2,
made as a functional ECO on release 1.1's routed database (Aplite-HSE
design plan, section Release 1.2 ECO). It is commit ``f816e4f``, built and
signed off from a clean checkout in run 15 (run records, run 15). The RTL,
testbench and flow of release 1.1 are unchanged, so the same build makes
release 1.1's database first. The RTL and testbench changes are the patches
in ``eco/``, applied to a copy, and the ECO has its own sign-off
configuration, ``signoff/aplite_hse_eco.toml``, with the same locked
limits. Releases 1.0 and 1.1 read ID revision 1 and have no counter 9.
Later commits add the run record, these notes and the ECO's reports, and
change no file that the build or the sign-off reads for the design.

What changed
~~~~~~~~~~~~

- Counter 9 counts record lines with flag KEY_SPLIT, HEADER_SPLIT or not,
  and is read at COUNT9_LO (0x148) and COUNT9_HI (0x14C). It is counted as
  a pass enters S3's inputs and reaches the counters' increment register
  at the same edge as RECORDS, so one snapshot edge copies both, with or
  without back-pressure. ID reads 0x4853_4502.
- The ECO adds 601 cells (149 registers) to the released layout and
  moves, removes and resizes none. The read data of COUNT9 and the ID are
  merged into the released read path, whose mux stays as it is.
- New registers sit on leaves of their own clock branch and go into the
  chain of a released flop on the same leaf: the longest chain grows from
  1,124 to 1,175 flops, and the hclk chain from 880 to 928.
- The bench adds the key_split and stalled-snapshot tests and a counters
  unit bench; the review of the change found four points (E1 to E4 in the
  design review), all fixed or stated there.

Sign-off of the release
~~~~~~~~~~~~~~~~~~~~~~~

Run 15 (run records, run 15) started from a fresh clone of ``f816e4f``
with an empty ``build/``, at 8 threads. ``make signoff`` rebuilt release
1.1 and gave SIGNOFF PASS for its configuration with run 14's figures and
all 60 own checks passing, then built the ECO and gave SIGNOFF PASS for
``signoff/aplite_hse_eco.toml`` (30 passed, the frozen check and the
ECO's goals among them; antenna, rebuilt, levels and faults not
applicable, each for a stated reason), with all 61 own checks of the ECO
layout passing. Sign-off's equivalence check proved the ECO's netlist equal
to the patched RTL's synthesis, and its RTL check equal to the patched RTL.
``make eco-handoff`` read the ECO's views back within 0.5 ps at SS and FF,
and its failing case failed as it must. The release run (``--release``)
of the ECO configuration gave SIGNOFF PASS with the release flag set and
nothing left unrun. ``signoff lock`` passed.

Frozen layout
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - run 15
   * - cells added
     - at most 1,500 (the patch's own cones are 589 cells)
     - 601
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - none
     - 1,117

Ports, pins, pin order, outline, placement and the clock tree are kept; the
clock tree's only changes are the 149 new registers as sinks, each listed
under ``except`` with its reason. The sign-off's frozen check does not
count tap cells, so an own check holds all 2,848 to their released places.

Targets and measured results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is from run 15.

.. list-table::
   :header-rows: 1

   * - target
     - limit or aim
     - release 1.1 (run 14)
     - release 1.2 (run 15)
   * - clk_core setup, SS
     - at least +30 ps
     - +48.5 ps
     - +48.3 ps
   * - hold, SS and FF, both modes
     - no violation
     - +3.8 ps (FF, shift), +6.0 ps (FF, func)
     - +4.1 ps (FF, shift), +6.1 ps (FF, func)
   * - hold buffers (own check)
     - at most 4,000 and 2.5% of cell area
     - 1,543, 121.7 um2 (1.03%)
     - 1,555, 122.4 um2 (1.03%)
   * - clk_core insertion, SS, max (own check)
     - 320 ps (plan), 350 ps limit
     - 290.6 ps
     - 291.8 ps
   * - clk_core port-register spread, SS and FF (own check)
     - 25 ps (plan's aim), 80 ps limit
     - 22.0 and 20.0 ps
     - 22.1 and 20.1 ps
   * - SLVT cells
     - at most 25%
     - 2.11%
     - 2.17%
   * - static IR drop
     - 2%
     - 1.59% (11.1 mV)
     - 1.59% (11.1 mV)
   * - power, TT, on the workload
     - none
     - 98.70 mW
     - 98.84 mW
   * - cell area, standard cells
     - none
     - 11,762 um2
     - 11,855 um2
   * - placed cells
     - ceiling 100,000
     - 70,349
     - 70,950
   * - ingress rate, 64-byte records
     - at least 512 Gb/s
     - 512 Gb/s
     - 512 Gb/s
   * - scan chains
     - 16, one clock domain each, no chain ending on a first stage
     - met
     - met; the shift run passes through every chain
   * - routing, DRC, LVS
     - clean
     - clean
     - clean (0 router violations, 0 DRC in the sampled windows)
   * - hand-off read-back
     - every interface within 5 ps
     - 0.5 ps
     - 0.5 ps, at SS and FF
   * - equivalence
     - proved
     - proved with the frozen RTL
     - proved with the patched RTL and its synthesis

The hold-buffer report and the skew schedule of the ECO layout are
``doc/hold_buffers_1.2.txt`` and ``doc/skew_schedule_1.2.txt``. The ECO
added 12 hold buffers (1,555 against 1,543).

What was not checked
~~~~~~~~~~~~~~~~~~~~

- As in release 1.1: the macro's views are typical only, DRC ran on 56 of
  280 windows, the flow's and sign-off's timers differ by up to 8 ps on
  single endpoints, and no parent level has used the hand-off views.
- The unit benches, the counters one included, are run by hand; neither
  make nor CI runs them.
- The ECO's cones stop at released D nets on the strength of the same RTL
  in both netlists. Sign-off's equivalence and RTL checks prove the result.

What is open
~~~~~~~~~~~~

- As in release 1.1: 59,519 synthesized cells (58,934 in release 1.1)
  against the planned 50,000, rclk early by 32 to 41 ps rather than 50,
  the ingress and command-crossing hold buffers, the payload-reset mutant
  argued equivalent and reset_ahb's 288 candidate orders.
- Thirteen leaves of the hclk copy gate carry 27 or 28 sinks against the
  tree's cluster of 24 (design review, E4).
- The chains are no longer balanced: 1,123 to 1,175 flops on clk_core.

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Check out ``f816e4f`` beside the locked files, with ``build/`` empty, and
run in this order::

  make signoff THREADS=8          # release 1.1, then the ECO and its sign-off
  make handoff THREADS=8          # release 1.1's views
  make check-readback-case THREADS=8
  make eco-handoff THREADS=8      # release 1.2's views
  make check-readback-case LAYOUT_DIR=build/eco/layout HANDOFF_DIR=build/eco/handoff \
    HANDOFF_SPEF_DIR=build/signoff/aplite_hse_eco/parasitics
  make eco-hold-buffers RUN=15
  make eco-skew-schedule RUN=15
  signoff run signoff/aplite_hse_eco.toml --release -j 8 --out build/signoff/eco_release

Release 1.1 is rebuilt from ``6d86c96`` and release 1.0 from ``ffbcc45``
as their own sections say. At this commit, ``make signoff`` also rebuilds
release 1.1's database and sign-off with run 14's figures.

Release 1.1
-----------

Release 1.1 is the block at commit ``6d86c96``, built and signed off from
a clean checkout in run 14 (run records, run 14). It is the same design as
release 1.0: the frozen RTL of ``6edd624``, the same outline, constraints,
locked limits and testbench. Only the layout flow changed, to carry fewer
hold buffers. Later commits add the run records, these notes and the
regenerated reports, and change no file that the build or the sign-off
reads for the design.

What changed
~~~~~~~~~~~~

- The routed layout and the ECO result are extracted as the sign-off
  extracts them, and hold is repaired to a margin of 6 ps on those
  parasitics only. The tree and routing stages repair to 0 ps on their
  estimates, and no repair pads endpoints beyond the margin. The margin is
  derived in the plan (Aplite-HSE design plan, section Hold margin) from the
  endpoint-by-endpoint comparison of run 12.
- The ECO stage removes hold buffers that no path needs before it repairs.
- The scan chains are stitched again after the clock tree, leaf by leaf.
  Links between leaves fell from 8,981 to 882, and the scan wire grew from
  20.2 to 34.1 mm.
- Port-register leaves are balanced about the mean after the tree, the
  scan ports included: five clock gates or leaf drivers hang one level
  higher, and 45 early leaves get a buffer ahead of their driver.
- The cell check also holds the hold buffers to 2.5% of cell area and to
  4,000 cells.

Sign-off of the release
~~~~~~~~~~~~~~~~~~~~~~~

Run 14 (run records, run 14) started from a fresh clone of ``6d86c96``
with an empty ``build/``, at 8 threads. ``make signoff`` gave SIGNOFF PASS
(29 passed; frozen, antenna, rebuilt, levels and faults not applicable,
each for a stated reason), with the goals on ``die_area_um2`` and
``bench_ingress_gbps`` met and the record of the main figures within its
bounds. All 60 own checks passed. ``make handoff`` passed its read-back at
SS and FF, and its failing case failed as it must. The release run
(``--release``) is given in the run record. ``signoff lock`` passed: the
testbench is the locked one, and no RTL or testbench file changed since
release 1.0. The netlist was proved equal to the frozen RTL by sign-off's
equivalence and RTL checks.

Targets and measured results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is from run 14 unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - target
     - limit or aim
     - release 1.0 (run 11)
     - release 1.1 (run 14)
   * - hold buffers (own check, hold-buffer report)
     - at most 4,000 and 2.5% of cell area
     - 11,328, 732.2 um2 (5.91%)
     - 1,543, 121.7 um2 (1.03%)
   * - hold, SS and FF, both modes
     - no violation
     - +11.6 ps (FF, shift)
     - +3.8 ps (FF, shift), +6.0 ps (FF, func)
   * - clk_core setup, SS
     - at least +30 ps for this release
     - +41.2 ps
     - +48.5 ps
   * - clk_core port-register spread, SS and FF (own check)
     - 25 ps (plan's aim), 80 ps limit
     - 42.3 and 30.7 ps
     - 22.0 and 20.0 ps
   * - clk_core insertion, SS, max
     - 320 ps (plan), 350 ps limit
     - 290.0 ps
     - 290.6 ps
   * - SLVT cells
     - at most 25%
     - 2.56%
     - 2.11%
   * - static IR drop
     - 2%
     - 1.64%
     - 1.59% (11.1 mV)
   * - cell area, standard cells
     - none
     - 12,389 um2
     - 11,762 um2 (627 um2 less)
   * - power, TT, on the workload
     - none
     - 99.13 mW
     - 98.70 mW (0.43 mW less)
   * - placed cells
     - ceiling 100,000
     - 80,022
     - 70,349
   * - outline goal
     - die at most 26,377 um2
     - 26,376.5 um2
     - 26,376.5 um2
   * - ingress rate, 64-byte records
     - at least 512 Gb/s
     - 512 Gb/s
     - 512 Gb/s
   * - scan chains
     - 16, one clock domain each, no chain ending on a first stage
     - met
     - met; the shift run passes through every chain
   * - routing, DRC, LVS
     - clean
     - clean
     - clean (0 router violations, 0 DRC in the sampled windows)
   * - hand-off read-back
     - every interface within 5 ps
     - 0.6 ps
     - 0.5 ps, at SS and FF
   * - equivalence with the frozen RTL
     - proved
     - proved
     - proved (sign-off equiv and rtl)

Hold buffers
~~~~~~~~~~~~

The hold-buffer report of run 14 (``doc/hold_buffers.txt``, made by
``make hold-buffers``) times every hold buffer in both modes at SS and FF
on the sign-off parasitics. By class, against release 1.0:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
     - cause and fix
   * - needed in no mode or corner
     - 7,383
     - 201
     - the 12 ps margin, the router's padding and estimates; now a 6 ps
       margin on the sign-off extraction, and the ECO removes what no path
       needs
   * - ingress inputs
     - 1,752
     - 1,058
     - see below
   * - scan links, needed
     - 1,805
     - 20
     - neighbours on different leaves; the chains now run leaf by leaf
   * - command crossing, shift mode
     - 168
     - 85
     - hclk's tree is early in shift mode; it stays so (see below)
   * - macro input pins
     - 197
     - 94
     - the typical view's hold time at every corner with wclk at the mean

The ingress inputs take 1,058 buffers, about 1.7 for each input bit,
and their worst path would miss by 26.9 ps at SS and 30.6 ps
at FF without them. The port registers now sit within 22 ps of one
another, so the spread is no longer the cause. An input's hold check
counts from a register at the mean arrival, whose clock path takes the
early derate of 5%, against the capture register's clock path with the
late derate of 5%, and the two share no path that could be credited back.
Over some 160 ps at FF and 240 ps at SS that is 16 and 24 ps, to which the
8 ps hold uncertainty and the flop's hold time of about 6 ps add, against
the port buffer's delay of about 19 ps. Each bit therefore still needs
10 to 30 ps, one or two HB cells. The specification gives the block no
minimum input delay, and the minimum delay stays 0 at the mean arrival.

The command crossing keeps 85 buffers in shift mode, where ``scan_clk``
reaches the hclk tree about 75 ps before the clk_core tree. Levelling the
two trees was tried in run 13 and moved the problem to the counter
snapshot copy, some 1,000 bits that cross the other way (Aplite-HSE design
plan, section Insertion budget).

The macro input pins keep 94 buffers. The plan keeps wclk at the mean, so
that a read and a write of one row at one edge happen in a fixed order,
and the macro's typical view asks the same hold time at every corner,
with a 10% derate on top. Neither was changed for this release.

The skew schedule of run 14 (``doc/skew_schedule.txt``) lists 1,683 port
registers with added cells: the balance buffers of their leaves, which
bring them toward the mean rather than away from it.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The macro's views are typical only, so macro paths, drop and offsets
  remain estimates, as in release 1.0.
- DRC ran on 56 of the die's 280 windows, as in release 1.0.
- The timers of the flow and of sign-off still differ by up to 8 ps on
  single endpoints, mostly with the flow pessimistic. Only two such paths
  were traced.
- No parent level has used the hand-off views.

What is open
~~~~~~~~~~~~

- 58,934 synthesized cells against the planned 50,000, as in release 1.0.
- rclk is early by about 32 to 41 ps rather than the planned 50.
- The command crossing keeps its shift-mode hold buffers, because the hclk
  tree stays early (Aplite-HSE design plan, section Insertion budget).
- The ingress inputs still take hold buffers (see Hold buffers above).
- The payload-reset mutant stays argued equivalent, and the reference
  model's 288 candidate orders in reset_ahb stand, as in release 1.0.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Check out ``6d86c96`` beside the locked files, with ``build/`` empty, and
run in this order::

  make signoff THREADS=8
  make handoff THREADS=8
  make check-readback-case THREADS=8
  make hold-buffers RUN=14
  make skew-schedule RUN=14
  signoff run signoff/aplite_hse.toml --release -j 8 --out build/signoff/release

Release 1.0 is rebuilt the same way from its own commit (section
Rebuilding the release under Release 1.0).


Release 1.0
-----------

Release 1.0 is the block at commit ``ffbcc45``, built and signed off from
a clean checkout in run 11 (run records, run 11). Its design files (RTL,
constraints, layout scripts, synthesis and flow settings) are those that
run 11 built; later commits add the run records, these notes, and the
hold-buffer report with its scripts and make targets, and change no file
that the build or the sign-off reads for the design. The RTL is the
frozen RTL of commit ``6edd624``.

What is released
~~~~~~~~~~~~~~~~

Aplite-HSE, the record header stash engine, as one flat ASAP7 block:
ingress of TCP segment data for 256 connections on a 512-bit stream, one
64-byte stash line for each RPC record, and the segment data passed on
unchanged to the payload stream, with an AHB-Lite register port (Aplite-HSE
interface). It is built with one record lane (``RECORD_LANES = 1``, the top's
default); two lanes remain a trial build and are not released.

.. list-table::
   :header-rows: 1

   * - item
     - released
   * - outline
     - die 132.73 x 198.72 um (26,376.5 um2), core 128.41 x 194.40 um
   * - macros
     - eight fakeregfile_128x64 register files (the connection table)
   * - clocks
     - clk_core 1.0 ns, hclk 2.0 ns (functional mode); scan_clk 10 ns
       (shift mode)
   * - corners signed off
     - SS, TT and FF for timing; TT for power on the workload
   * - routing
     - signals on M1 to M7, supply straps up to M9
   * - cells
     - 58,934 synthesized, 80,022 placed, 17,734 registers in 16 scan
       chains

The hand-off views are built by ``make handoff`` from the routed database
and the sign-off parasitics (Aplite-HSE integration notes, section
Hand-off views):

.. list-table::
   :header-rows: 1

   * - view
     - corners
     - modes
   * - GDS (macro cells empty, to be filled by the parent's merge)
     - all
     - all
   * - LEF abstract
     - all
     - all
   * - Liberty timing view, each corner written in a session of its own
     - SS, FF
     - functional
   * - routed netlist with the scan chains stitched
     - all
     - all
   * - SPEF
     - SS, FF
     - all
   * - stand-alone SDC, budgets written as numbers
     - SS, FF
     - functional, shift
   * - skew schedule report
     - SS, FF
     - functional

The read-back in ``make handoff`` instantiates the block from its LEF and
Liberty in a wrapper with the specification's budgets and holds every
interface within 5 ps of the block's own timing. In run 11 it passed at SS
and FF, 0.6 ps worst, and its case with one hold arc removed from the
Liberty failed as it must.

Sign-off of the release
~~~~~~~~~~~~~~~~~~~~~~~

Run 11 ran, from a fresh clone of ``ffbcc45`` with an empty ``build/`` at 8
threads, ``make signoff``, ``make handoff``, ``make check-readback-case``
and ``signoff run signoff/aplite_hse.toml --release``:

- ``make signoff``: SIGNOFF PASS, 29 checks passed, the goal on
  ``die_area_um2`` among them (26,376.5 um2, at most 26,377); frozen,
  antenna, rebuilt, levels and faults are not applicable (nothing frozen,
  no antenna rules in the kit, no committed view to rebuild, no hardened
  block, no planted fault). All 58 own checks passed.
- ``make handoff``: read-back PASS at SS and FF; the failing case failed.
- ``--release``: SIGNOFF PASS with the release flag set; it barred nothing
  and left nothing unrun.

No figure moved since run 10: the layout is the same (the final DEF byte
for byte, the GDS equal in every cell and shape), and only the goal on the
outline is new.

Targets and measured results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is from run 11.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured (run 11)
     - by
   * - clk_core setup, SS with 5% OCV and 30 ps uncertainty
     - 1000 ps
     - met, WNS +41.2 ps
     - sign-off slack
   * - hold, SS, TT and FF, both modes
     - no violation
     - met, WNS +11.6 ps (FF, shift)
     - sign-off slack
   * - hclk, scan_clk
     - 2.0 ns, 10 ns
     - met
     - sign-off slack
   * - clock insertion, clk_core and hclk sinks, SS
     - 350 ps (320 ps by the plan's budget)
     - 290.0 ps max, 265.4 ps mean (clk_core)
     - own check
   * - port registers of one clock
     - within 80 ps
     - 42.3 ps (clk_core), 3.0 ps (hclk)
     - own check
   * - hold buffers
     - under 8% of cell area
     - 5.91%
     - own check
   * - SLVT cells
     - at most 25%
     - 2.56%
     - own check
   * - static IR drop, each rail
     - 2%
     - 1.64% (11.5 mV, VSS), 1.58% (VDD)
     - sign-off ir
   * - ingress rate, 64-byte records in 1448-byte segments
     - at least 512 Gb/s
     - 512 Gb/s
     - sign-off goal, bench workload
   * - first beat of a record to its line, without back-pressure
     - 11 cycles
     - 9 cycles worst (8 on 64-byte records)
     - bench assertion
   * - outline
     - die at most 26,377 um2
     - 26,376.5 um2
     - sign-off goal
   * - standard cells
     - about 50,000 (ceiling 100,000)
     - 58,934 synthesized, 80,022 placed and routed
     - sign-off size and placement
   * - routing
     - signals on M1 to M7, M8 and M9 power only
     - no router violation, no open or short
     - sign-off routing
   * - DRC, LVS
     - no error beyond a stock block's
     - clean
     - sign-off drc, lvs
   * - coverage
     - at least 90% of lines and branches
     - 100% (763 lines, 341 branches)
     - sign-off coverage
   * - mutants
     - at least 85% (control 70%)
     - 30 of 30, control 20 of 20
     - sign-off mutants
   * - power
     - reported
     - 99.13 mW at TT on the workload, 60.1 mW of it in the macros
     - sign-off power
   * - hand-off views, read back in a wrapper
     - every interface within 5 ps of the block
     - 0.6 ps worst, at SS and FF
     - read-back in ``make handoff``

Hold buffers
~~~~~~~~~~~~

The released layout has 11,328 hold buffers, 732.2 um2 or 5.91% of the
standard-cell area, but 14.2% of the 80,022 placed cells: about one cell in
seven. The hold-buffer report (``make hold-buffers``, kept with the
documents as a generated file) times each of them in both modes at SS and
FF on run 11's sign-off parasitics. For every endpoint fed through hold
buffers it takes the worst hold path through them and subtracts their cell
delay, which estimates the path's slack without them (their wire and load
stay in, so the estimate is rough by a few ps). A buffer is counted against
the unit whose endpoint needs it most.

.. list-table::
   :header-rows: 1

   * - unit
     - buffers
     - um2
     - needed at SS and FF
     - needed at FF only
     - kept for the margin
     - not needed
     - the paths
   * - back half (stash build, payload, stash out, extract)
     - 5,452
     - 333.8
     - 64
     - 1,145
     - 3,753
     - 490
     - 4,394 on scan shift links, 1,058 on clk_core register paths
   * - front half (ingress, window, tracker, connection table)
     - 5,092
     - 349.4
     - 1,795
     - 708
     - 2,193
     - 396
     - 1,752 from the ``ing_*`` input ports into ingress; 2,953 on scan
       links; 197 on macro input pins
   * - counters
     - 404
     - 24.1
     - 12
     - 48
     - 312
     - 32
     - 385 on scan links
   * - command crossing
     - 231
     - 16.1
     - 168
     - 3
     - 58
     - 2
     - 170 on paths between the hclk and clk_core registers, which the
       shift mode clocks as one (scan_clk); 61 on scan links
   * - output ports
     - 84
     - 5.0
     - 0
     - 0
     - 2
     - 82
     - register to output port, clk_core and hclk
   * - snapshot crossing, registers, reset
     - 65
     - 3.9
     - 2
     - 0
     - 62
     - 1
     - scan links, most on hclk
   * - all
     - 11,328
     - 732.2
     - 2,041
     - 1,904
     - 6,380
     - 1,003
     -

Clocks: every path is on clk_core or hclk in the functional mode and on
scan_clk in the shift mode. Paths between clk_core and hclk have no hold
check in the functional mode: the two clocks are asynchronous (Aplite-HSE
interface), and every such path enters a synchronizer or carries data that
a handshake holds still. Corners: 2,041 buffers are needed at SS as well
as FF, 1,904 at FF only, and none at SS alone.

Why they sit where they do:

- 6,380 buffers (375.5 um2, 51% of the hold-buffer area) lie on paths that
  would keep 0 to 12 ps of hold slack without them. The flow repairs hold
  to a slack of 12 ps, because the extracted parasitics had given up to
  11 ps less hold slack at FF than the flow's own estimate at routing.
  Of these, 5,641 (332.1 um2) are on scan shift links, a flop's output
  straight into its neighbour's scan input, which meet hold by themselves
  but inside the margin. In all, 7,850 buffers sit on scan links: 1,805
  needed, 5,641 for the margin, 404 not needed.
- 1,752 buffers (144.7 um2) guard the ``ing_*`` inputs of ingress, about
  three for each of the 635 input bits, 1,743 of them needed at both
  corners and 9 at FF only. The budgets give
  these inputs a minimum delay of 0 at the mean clock arrival, so their
  data reach the port registers through only the port buffer, and without
  the hold buffers the worst of these paths would miss hold by 33.6 ps at
  SS and 35.1 ps at FF. A parent that can promise these inputs a minimum
  delay of its own could let them go; the block does not count on it.
- 197 guard the macros' input pins, whose typical view asks for hold time
  at every corner; 130 of them are needed at FF.
- 168 in the command crossing are needed at both corners, and all but one
  only in the shift mode, where the hclk and clk_core registers share
  scan_clk but keep their own trees' insertion.
- 1,003 (58.5 um2) would keep 12 ps or more without them, 82 of them ahead
  of output ports. The flow inserted them on its own parasitic estimates,
  after the clock tree and after routing; the sign-off parasitics show
  these paths no longer need them. Which estimate bought each one was not
  traced.

For the next area or power work this points at the scan links and the
hold margin first: a lower margin on the scan inputs alone, or chains
ordered so that each link crosses more wire, would address most of the
5,641 margin buffers on scan links, and removing the 1,003 unneeded ones
after routing would take another 58.5 um2. Neither was tried for this
release.

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

From the repository alone, on a machine with the ASAP7 kit and the tools
named in ``tools/README.rst`` and the sign-off command ``signoff``::

  git clone <repository> aplite_hse && cd aplite_hse
  git checkout ffbcc45
  make signoff THREADS=8
  make handoff THREADS=8
  make check-readback-case THREADS=8
  signoff run signoff/aplite_hse.toml --release -j 8 --out build/signoff/release

Results repeat exactly at a fixed thread count; the release was built at 8.
The views land under ``build/handoff``. ``make hold-buffers RUN=NN`` then
writes the hold-buffer report of the build (from a later commit, which
holds its scripts, with ``COMMIT=ffbcc45`` to name the layout's commit).

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The macro's timing and power views are typical only. The paths through
  the connection table, the macro pins' clock offsets, the power and the
  drop are estimates; the constraints derate the macro's delays.
- The sign-off DRC deck ran on 56 of the die's 280 windows, and 40,895
  markers in 12 rules that stock blocks break too were not judged.
- ASAP7 has no LVS deck here: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted. The macros are black boxes
  taken as their LEF pins.
- One set of RC rules serves the slow and the fast corner.
- Equivalence is proved with scan_en at 0; the scan outputs are not
  compared, and the shift path is checked by the own scan-shift run.
- The crossing of the raw core reset into ingress is listed with its
  reason, and not verified by the sign-off.
- Power leaves out glitches, since its activity comes from a run without
  cell delays.
- No parent level has read the hand-off views: only the read-back wrapper
  has.

What is open
~~~~~~~~~~~~

- 58,934 synthesized cells against the planned 50,000: the window, the
  output slices and the payload delay do not shrink with the lane count
  (Aplite-HSE design plan, section Size).
- The port-register spread is 42.3 ps against the plan's aim of 25 ps,
  inside the limit of 80.
- The macro read clocks are early by 32 to 41 ps at SS against the 50 ps
  planned.
- At one lane, 32-byte records run at 260 Gb/s with 12 cycles of latency,
  and the 11-cycle bound does not apply to them (Aplite-HSE verification,
  section Measured results).
- One survivor of earlier mutant draws, in the payload slice's reset,
  stands as argued equivalent, not as caught; the bench's reference model
  can reach 288 candidate orders in reset_ahb at some seeds, close to its
  cap (Aplite-HSE verification, section Known weaknesses).
- The hold buffers above: half of their area buys the 12 ps margin.
