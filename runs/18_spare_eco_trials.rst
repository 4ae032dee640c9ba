Run 18: release 1.4 trials, the metal-only ECO from spare cells
===============================================================

Trials of the release 1.4 ECO (STATUS bit 4 ERROR_SEEN and ID revision 3)
on the routed layout of release 1.3, rebuilt by this checkout's flow at 8
threads (its DEF equals run 17's but for the tool's first line). Each ECO
layout took about two minutes from the edit to the GDS. The last trial is
the flow at ``eefe985`` and later; its sign-off run with ``--record`` gave
SIGNOFF PASS.

Mapping and binding
-------------------

The patch module was synthesized with only the mix's gate types allowed.

.. list-table::
   :header-rows: 1

   * - types barred
     - cells
     - clusters needed
   * - none
     - 28: 10 OR2, 6 AND2, 3 NAND3, 3 OAI21, 3 INV, 2 NOR2, 1 AOI21
     - 10 (one OR2 a cluster)
   * - OR2, AND2
     - 25, with 7 NAND3 and 9 NOR2
     - 7
   * - OR2, AND2, NAND3
     - 34: 12 NAND2, 12 NOR2, 6 INV, 3 AOI21, 1 OAI21
     - 6
   * - the same, read base from the released AND3 (final)
     - 32: 11 NAND2, 11 NOR2, 6 INV, 2 AOI21, 2 OAI21
     - 6

The first binding took the cone's centre from the tap nets' drivers, which
for the address and control inputs are port buffers at the south edge. The
centre fell at 57.5, 49.5 um, and gates went as far as cluster c5_r0 (x =
118 um). A tap net now counts at its pin nearest the centre of the register
file flops that the patch taps or feeds (38.7, 91.4 um), and the 32 gates
sit in six clusters (c0_r3, c0_r4, c1_r3, c1_r4, c2_r3, c2_r4), at most
30.7 um from the centre of their placed pins. The flop is
``spare_c1_r4_sdfhx1_2``, on the ungated hclk leaf
``clknet_leaf_23__018410_`` (5 sinks before), ahead of
``u_regs.reg_cmd_seq[3]`` in its chain.

Routing
-------

The touched nets are routed in a scratch session in which every other net
is a special net made of its released wires, and spliced back.

.. list-table::
   :header-rows: 1

   * - attempt
     - routing of the touched nets
     - router's violations
     - shapes added / removed on V5, M6, V6, M7
   * - 1
     - wires destroyed, routed anew on M2 to M5
     - 188 on touched nets; 14 port nets with wire above M5 routed anew
       and crowded together (cut shorts at 59 to 64, 55 um)
     - M6 and M7 wires of 14 nets removed
   * - 2
     - released wires kept, router up to M7
     - 0
     - 103, 78 / 2, 34, 24 / 4 on 28 nets
   * - 3
     - as 2, blockage on V5 with holes of 0.2 um at the touched V5 vias
     - 0
     - 0, 2 / 2, 0, 1 (line-end patches of two port nets rewritten)
   * - 4
     - as 3, read base from the released AND3 in place of three ports
     - 0
     - 1, 3 / 1, 2, 1 (a new V5 inside a hole, on the ``ahb_hwrite`` copy)
   * - 5
     - as 4, holes of 0.1 um (0.06 um gave the same)
     - 0
     - 0, 0, 0, 0

Sign-off with the layers of attempt 5 held:

- ``frozen`` failed on M1 alone: ``layer/M1: 73 changes: _017512_ (VIA12
  new at 31.941 78.795), ...``. The check counts a via on both its metals,
  and every new connection to a spare pin needs a VIA12. A comparison of
  the two GDS on the M1 mask (``scripts/check_masks.py``) found no
  difference (``CHECK mask_M1_changed_um2 0.0000 0 PASS``), so M1 was taken
  out of the [frozen] layers and the mask check stands in (design review
  T3).
- ``routing`` failed with 15 markers at four spots, each between a touched
  net and an untouched one::

    Lef58EolKeepOut/M2: _009801_ and net2555 at 34.317 90.018 um
    Metal Spacing/M4: _017805_ and port_net8582 at 27.727 98.700 um
    Metal Spacing/M2: _051208_ and eco__11_ at 53.159 79.191 um
    Corner Spacing/M2: _006281_ and spare_c1_r3_tielox1_1_net at 32.314 78.975 um

  The router does not check line-end and corner spacing against a special
  wire, so the scratch session could not see them. The router's own check
  on the spliced layout, with every net regular, finds the same four spots
  in 2 s (and nothing on release 1.3's layout). The flow now routes in
  rounds: an untouched net in a violation joins the next round with its
  wires kept. Round 1 took up four neighbours, round 2 one more, and round
  3 was clean; 84 nets were routed, and sign-off counts 79 nets whose wires
  changed.
- Every other check passed, among them equiv and rtl against the patched
  RTL, slack, clocks and lvs.

The record run
--------------

The whole sign-off of the ECO configuration, with ``--record``, on the
layout of the rounds and the patched bench: SIGNOFF PASS, 29 passed, with
antenna, rebuilt, levels, faults and record N/A. ::

    PASS  frozen       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  goals        7 of 7 items passed
    figures: ... setup_slack_ns=0.032097 hold_slack_ns=0.004129 ...
    SIGNOFF PASS aplite_hse_r14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 17)
     - release 1.4 trial
   * - setup WNS, SS
     - +31.5 ps
     - +32.1 ps
   * - hold WNS, FF
     - +4.1 ps
     - +4.1 ps
   * - cells added, removed, moved, resized
     - (base)
     - 0, 0, 0, 0
   * - nets rerouted
     - (base)
     - 79
   * - wire length
     - 748,405 um
     - 749,430 um
   * - vias
     - 846,119
     - 846,697
   * - power, TT workload
     - 99.045 mW
     - 99.053 mW
   * - IR drop
     - 1.770%
     - 1.770%
   * - bench cycles, rate
     - 5,511, 512 Gb/s
     - 5,511, 512 Gb/s

New paths in the flow's timer on the extracted layout (ps; hold at FF,
setup at SS, func mode):

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold
     - setup
   * - ``u_regs.ahb_hrdata[0]`` D
     - 75.7
     - 320.4
   * - ``u_regs.ahb_hrdata[4]`` D
     - 66.6
     - 307.1
   * - flag flop D
     - 58.3
     - 534.1
   * - flag flop SI, shift
     - 21.2
     - 9,916
   * - ``u_regs.reg_cmd_seq[3]`` SI, shift
     - 30.3
     - 9,904

No path needed a hold cell, so no second binding round was made.

Not run here: the own checks of the ECO layout, the hand-off views and
``--release``; run 19 ran them from a clean checkout.
