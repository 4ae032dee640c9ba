Aplite-HSE design review
========================

The plan was reviewed against the requirements before design work began
(R1 to R12), a second reading of the plan found six more cases (S1 to
S6), and the protocol models found two more (M1, M2). The change to one
record lane after trial synthesis brought four more (L1 to L4). Release
1.2's change (counter 9 and the ID revision, made as an ECO) was reviewed
by an engineer with no part in it, from the interface, the plan and the
change alone, who found four more (E1 to E4, graded medium or low).
Release 1.3's plan for spare cells and the fold of release 1.2 into the
RTL were reviewed the same way, from the interface, the plan and the
work order, before the layout was signed off (P1 to P10). Release 1.4's
metal-only ECO plan (ERROR_SEEN and ID revision 3 from spare cells) was
reviewed from the specification and the plan's new section alone, before
the ECO script was committed (T1 to T7). Release 2.0's plan for the
two-lane derivative was reviewed by an engineer with no part in it, from
the interface, the requirements, the locked limits and the plan's two-lane
section, while the first trial layout was being signed off and before any
two-lane layout was released. The reviewer also read that trial's flow
reports and ran one timing session of their own on its netlist (V1 to
V7). The plan's section for the 1.1 GHz grade was reviewed by an engineer
with no part in it, from the requirements, the interface, the grade's
locked limits and that section, with the trial's flow reports, sign-off's
timing, power and drop reports of the grade's trial layout, and timing
sessions of the reviewer's own on that layout (G1 to G11; G1 to G5 and
G10 concern changes held in reserve, none of which is in the RTL). The
grade's grid change (M5 straps at one-sided row ends, keep-off zones and
the one-sided rail check) was reviewed by an engineer with no part in it,
from the change and the layouts of runs 24 and 25 with sign-off's drop
files, with placements and checks of the reviewer's own, before the
release layout was built (N1 to N8). Each finding held on its failing
case, and the plan carries the fix.
No requirement was eased. Bench runs are named as in the testbench, and
the two protocol models are the segment protocol model and the pipeline
model.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One-beat segments of connections 5, 9, 12 and 5 back to back. The
       first write to row 5 lands at the edge where the fourth segment's
       read is taken, so with an early rclk the read returns the old entry
       and the connection stops parsing.
     - serious
     - Each write is forwarded until a read issued after it can see it,
       three entries deep, compared in S0 with a registered result.
     - pipeline model, and sameconn run (0 to 4 other segments between)
   * - R2
     - One-beat segments of connections 5 and 9 back to back, with the
       enable low at the edge after the read for 9. Its data land in S1
       while 5 still sits in S2, and row 5 is written with connection 9's
       state.
     - serious
     - A one-entry holding register takes the read data and enters S1
       only when the pipeline moves.
     - pipeline model with holds, and backpressure run (each ready
       dropped in each cycle around a segment start)
   * - R3
     - Records that end near a segment edge leave header bytes at the
       edge (8 bytes for 32-byte records in 1448-byte segments), and the
       next first beat needs one line more than its lanes give. A second
       pass for it costs about 4% of line rate.
     - serious
     - Split-record extract path, whose line rides in its own slot, a line
       buffer of 2 x ``RECORD_LANES`` + 1 entries ahead of the stash slice
       (three at one lane, taking at most two lines a pass), and a stash
       target per line in ``stash_tuser``.
     - workload run (64-byte records) at 512 Gb/s, workload32 and mixed
       runs, with each line checked
   * - R4
     - A record at offset 61 of a first beat, with ``ing_tvalid`` low for
       a cycle after it. S1 builds the length from an empty S0, and all
       later boundaries of the connection are wrong.
     - serious
     - A beat that is not its segment's last leaves S1 only when S0 holds
       the next beat.
     - gaps run (records at offsets 40 to 63)
   * - R5
     - ``stash_tready`` high, low, high. A slice driven from a registered
       ready sends the first line pair twice and overflows when ready
       falls.
     - serious
     - Both ready inputs drive their slice load selects directly through
       a buffer tree. All other logic uses a registered copy.
     - backpressure run and placed timing of the two ready paths
   * - R6
     - RESYNC names a boundary at 5,000 while the expected sequence is at
       70,000. The 24-bit bytes left wraps, 16.7 MB are skipped and an
       arbitrary byte is parsed as a header.
     - serious
     - RESYNC is accepted only at or ahead of the expected sequence by
       less than 2^24, and refused otherwise with the expected sequence
       returned.
     - ooo run (behind, at, ahead and across the 2^32 wrap)
   * - R7
     - INIT written while only the core domain is in reset is answered
       OKAY and lost. A core reset at 10.3 ns leaves the registered
       ``ing_tready`` high at 11 ns, and the beat taken there is cleared.
     - serious
     - Command writes get ERROR while the core is in reset, a cut command
       reads back ABORTED, and ``ing_tready`` is ANDed with the raw reset.
     - reset_core, reset_ahb and reset_both runs at 16 ns
   * - R8
     - A plain LVT tree (about 300 ps), a kit-cell clock mux (45 ps) and a
       stage gate (63 ps) come to about 408 ps, over the 350 ps cap. A
       gate on the output side only also skews the port registers by
       63 ps.
     - serious
     - The mux is the root driver, gates are cloned as leaf drivers, SLVT
       clock cells are allowed, each port group sits behind one gate, and
       the tree is budgeted stage by stage for 320 ps.
     - first clock-tree run, with insertion and port register skew
       measured at SS and FF
   * - R9
     - The loop has about 830 ps, and its muxes and two 64-way selects
       take about 745 ps in LVT. A split length built inside it and the
       re-pass stop add some 200 ps more.
     - serious
     - The split length is prepared in S1, the re-pass decision leaves
       the loop as one gate enable, and the loop is timed alone with SLVT
       before ``RECORD_LANES`` is fixed.
     - first synthesis and placement runs (loop path at SS)
   * - R10
     - About 36 mA drawn up to 84 um from north and south feeds through
       1.6 um M9 straps every 20 um drops about 34 mV, 4.8% of the
       supply.
     - serious
     - The grid is fed at its M8 and M9 strap ends on all four edges, and
       the straps are as dense as the 2% budget needs (derived in the
       plan).
     - sign-off static IR check with the four-edge sources
   * - R11
     - Another connection's segment can come between the two parts of a
       split header, so the 11-cycle bound cannot hold from the first
       part.
     - minor
     - For such a record the count starts at the first beat of the
       segment that completes it.
     - latency assertion in the testbench
   * - R12
     - Four macros with 6 um channels need 57.4 um, more than the west
       half, and the clock pins at the south centre collide with bank 1.
     - minor
     - 5.6 um channels, and clock pins just east of the bank 1 row.
     - floorplan check in CI
   * - S1
     - A header is held split when the expected sequence jumps over the
       out-of-order range. Its real remaining bytes lie in the unparsed
       range, so completing it from the next segment gives a wrong line.
     - serious
     - A notice with that record's start sequence, the held bytes
       dropped, and resync.
     - ooo run
   * - S2
     - In resync the expected sequence stood still, so once the stream had
       moved 2^24 bytes on no RESYNC could be accepted.
     - serious
     - In resync the expected sequence follows the furthest segment end
       seen, including the one that caused it, and the range is dropped.
     - ooo run and segment protocol model
   * - S3
     - A length field split at a segment edge was completed in S1 from the
       previous beat, which is wrong when a duplicate or ahead segment of
       the same connection comes between.
     - serious
     - Completed only from the bytes held in the entry, with the part
       that needs the new beat prepared in S1.
     - ooo run (split length field with a duplicate or ahead segment
       between)
   * - S4
     - A first beat taken in the cycle after ``ing_tready`` falls for a
       pending command either waits in S1 for a second beat that never
       comes, or has its read overtaken by the command's write.
     - serious
     - Such a first beat waits in S0 without issuing its read until the
       command is applied.
     - regs run and pipeline model
   * - S5
     - On a busy connection with short records, the boundary that the
       core computes is always behind the expected sequence by the time
       RESYNC arrives, so it is refused for good.
     - serious
     - No logic change. The serving core follows the recovery sequence of
       the integration notes (close the window, READ until steady, walk
       to the next boundary, RESYNC, reopen).
     - segment protocol model and regs run
   * - S6
     - After a core reset inside a segment, the sender's remaining beats
       were taken as a new segment at the wrong offset.
     - serious
     - The ingress sideband gains a first-beat flag (``ing_tfirst``).
       Outside a segment a beat without it is discarded and counted.
     - reset_core run
   * - M1
     - An overlapping segment, or a malformed record, while a range is
       held. Resync started with the expected sequence at the segment end
       and the range dropped, but the range's bytes had already passed and
       never come again, so no RESYNC could ever be accepted.
     - serious
     - Such a resync starts at the furthest of the segment end and the
       range end.
     - segment protocol model (fault copy), front-half unit tests, ooo run
   * - M2
     - A busy connection in recovery. Two equal READs do not prove that
       the expected sequence is steady, because a segment already on its
       way can still move it, so a RESYNC can be refused.
     - minor
     - No logic change. The serving core retries with the value in
       CMD_EXPECTED, which cannot pass the last byte sent while the
       window is closed.
     - segment protocol model
   * - L1
     - At one lane a beat of records shorter than 64 bytes takes two or
       more passes, and ``ing_tready`` falls. A reading of the RTL gives 12
       cycles from beat to line for sustained 32-byte records and 20 for
       16-byte records, above the 11-cycle bound, and the bench skipped
       those lines because of the back-pressure before them.
     - serious
     - No logic change. The interface states that the bound holds while
       the block applies no back-pressure of its own, which at one lane
       means records of 64 bytes and longer, and gives the measured
       latency of shorter records. The bench's exemption is the
       interface's rule word for word.
     - workload, workload32 and mixed runs, which report the latency of
       every line, checked or not
   * - L2
     - The lane count had two sources. Synthesis and equivalence took it
       from a make variable set to 2, while the sign-off bench, coverage,
       mutants and the RTL comparison built the top's default, so the
       netlist and the bench could differ.
     - serious
     - The top's parameter default is the only source. Synthesis reads it
       from the RTL, and a trial build with two lanes is a command-line
       override. The bench prints the lane count next to its rate figure.
     - synthesis report and the workload run's lane note
   * - L3
     - One lane gives 58,934 cells, 18% over the planned 50,000, because
       the window, the output slices and the payload delay do not scale
       with the lanes.
     - minor
     - No logic change, since the size is the function's. The plan gives
       the size by unit, and the outline is derived from this netlist.
     - synthesis report, size check of the sign-off run
   * - L4
     - The documents still described two lanes (the line-rate bound, a
       four-line buffer, the README's rate and the verification notes).
     - minor
     - Rewritten for one lane, with two lanes noted as a build option.
     - read of the interface, plan, integration and verification
       documents against the RTL
   * - E1
     - The bench never compared KEY_SPLIT with RECORDS in a snapshot taken
       under back-pressure. A mutant that counts KEY_SPLIT when a pass
       enters S3 (``parse_valid && pipe_en`` for ``parse_loaded``) keeps
       every total and passed the key_split, backpressure and random runs;
       a probe with every line a KEY_SPLIT line and the stash port ready
       35% of the time read ``RECORDS 51 KEY_SPLIT 50``.
     - medium
     - No logic change: the RTL counts both at the same edge. The bench
       adds the stalled-snapshot test (chained in the random run), and the
       interface states the rule.
     - random run of the release 1.2 bench, which fails on that mutant
   * - E2
     - The ECO's [frozen] table let a released cell change size (a BUFx2
       made BUFx3 in a copy of the ECO layout) and a tap cell move: the
       frozen check passed both, with cells_resized 1 and no move counted.
     - medium
     - A goal bounds cells_resized at 0, and an own check holds every tap
       cell to its released master, place and orientation. The ECO
       resizes and moves neither.
     - goals of the ECO's sign-off, own tap check and its failing case
   * - E3
     - All 101 new clk_core registers went into one chain, 1,224 flops
       long against 1,124, and the ECO wrote no chain list. The
       integration notes gave release 1.1's chain lengths only.
     - low
     - Each new register goes into the chain ahead of the released flop on
       its own leaf, which spreads them (longest 1,175 flops), the ECO's
       repair stage writes the chain list, and the integration notes give
       both releases.
     - scan trace and shift simulation of the ECO layout
   * - E4
     - The ECO loaded released nets beyond the release's own figures: two
       scan enable nets drove 34 pins against the tree's limit of 32, 13
       leaves of the hclk copy gate went from 24 to 27 or 28 sinks, and
       the new chain stretches added 43 links between leaves of different
       clock gates.
     - low
     - New registers take an enable net below 32 pins (32 at most, as in
       release 1.1), and each goes in ahead of a flop on its own leaf, so
       the links between leaves stay at release 1.1's 882. The leaf loads
       stay: the copy gate's leaves hold 24
       sinks each and the 48 new copies need a place, so each takes up to
       four, and the clock slew, insertion and skew checks pass on them.
     - clocks check of the ECO's sign-off, own clock checks
   * - P1
     - In the first trial layout the scan stitch's repair split the spare
       flops' tie net, which was locked but not held: it added 462 tie
       cells that no plan lists and that are not locked, and they drove
       462 of the 504 spare flop inputs.
     - high
     - Every tie cell and tie net is held with dont_touch; only the spare
       flops stay free of it. The stitch stage now adds no tie cell.
     - spare-cell check on the final layout (unplanned spares, ties of
       the plan's own cluster)
   * - P2
     - The floorplan sized the core from the folded netlist at 52%: 2,396
       sites, a die of 26,569.7 um2 against the locked goal of at most
       26,377 um2. The spares did not cause it (the same core came out
       without them).
     - high
     - The outline is frozen at 720 rows of 2,378 sites (core 128.41 x
       194.40 um), and the floorplan's utilization rises to 52.4%.
     - goals of the sign-off (die_area_um2), floorplan check in CI
   * - P3
     - "The nearest leaf with room" would put a spare flop among the
       counters on a leaf below the window's S1 stage gate, so a new
       counter bit would miss events while the pipeline is held; an hclk
       spare would land below the command-entry gate, which opens only on
       a READ command.
     - high
     - The plan chooses the leaf by the clock gate of the registers that
       the fix extends, or an ungated leaf with an AO22 hold mux on D. The
       spare-cell report gives the nearest leaf and the nearest ungated
       leaf of each domain for every spare flop.
     - spare-cell report; a fix's own bench runs (stall and register
       write runs)
   * - P4
     - After a fix that uses a spare flop as the plan says, the scan and
       clock checks would fail it (a spare on a chain, a clocked spare),
       and a fix that forgot to splice the flop into a chain would pass.
     - medium
     - The spare-cell, scan and clock checks read one list of used spares
       and treat a used spare as a functional flop.
     - failing cases of the scan and clock checks with one used spare
   * - P5
     - Every counter is 48 bits with two copies. Release 1.2's counter 9
       took 149 registers; the die has 126 spare flops, and the counter
       area's 12 clusters hold 36 flops and 24 XOR2.
     - medium
     - The plan states the size of fix that the spares serve (a few bits,
       a field of up to about eight bits, a read-mux term) and that a new
       counter needs an all-layer base.
     - plan, Spare cells
   * - P6
     - A new bit of the command or snapshot crossing needs about 42 to 49
       ps of hold delay at FF in shift mode; one cluster's buffers and
       inverters together gave about 43 ps.
     - medium
     - Each cluster carries an HB3xp67 and an HB4xp67 (about 54 ps at FF
       together).
     - hold-buffer report and sign-off hold of a fix
   * - P7
     - The plan said the port registers stand within 6 and 7 um of the
       edges; the ingress skid registers spread to x = 75 um and the stash
       registers surround the eastern column.
     - low
     - The plan says that the clusters keep clear of the dense edge
       columns and stand among the port registers further in.
     - plan, Spare cells
   * - P8
     - The plan gave no count of spare flops that serve hclk, and placed
       the hclk tree in the south in one section and in the west in
       another.
     - low
     - The plan gives the count from the spare-cell report, and the Clocks
       section says west.
     - spare-cell report
   * - P9
     - The largest distance from a row site to a spare flop read 63.6 um,
       in the macro channels, where no logic is placed.
     - low
     - The report gives the figure over all row sites and over the sites
       outside the macro rows.
     - spare-cell report
   * - P10
     - At the fold commit the ECO's source step still applied the patches
       to the folded RTL, so it failed, and with it a CI step and make
       signoff.
     - high
     - The release 1.2 rebuild reverses the patches on a copy to get
       release 1.1's sources, applies them again and compares the result
       with rtl/ and tb/. CI drops the ECO configuration's function step,
       since the main configuration runs the same RTL and bench.
     - make ci; make release-1.2 in the release run
   * - T1
     - Several patch inputs have no copy routed on M2 to M5 alone
       (``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready``, ``ahb_hwrite``,
       ``ahb_haddr[10]``, ``ahb_hwdata[4]``). Routed again, such a net
       changes M6 and M7, which the [frozen] table holds; a probe that
       moved one M6 wire of ``ahb_hsel``'s net failed ``layer/M6``.
     - high
     - A tap net keeps its released wires and only the new branch is
       routed. The router runs up to M7 so that it keeps those wires, and
       a blockage on V5, open only at the touched nets' own V5 vias, keeps
       new wires on M2 to M5. The read base takes the released AND3 of
       ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` (a copy on M1 to
       M4) in place of the three ports.
     - frozen layers V5 to M9 on the ECO layout
   * - T2
     - The plan said any copy of a tap carries its function, but repair
       put inverters named ``rebuffer*`` in the trees (``haddr[4]``,
       ``haddr[8]``, and the register reset, whose tree holds its own
       complement).
     - medium
     - The tap query counts inverters from the source and takes only a
       copy of the same polarity.
     - equiv and rtl against the patched RTL
   * - T3
     - The frozen check counts every VIA12 as an M1 shape, and each new
       connection to a spare pin needs one, so M1 in the [frozen] layers
       fails on a correct change.
     - high
     - M1 is left out of the [frozen] layers with that reason. An own
       check compares the M1 mask of release 1.3's and 1.4's GDS and must
       find no difference, since every new VIA12's M1 lies inside its pin.
     - own mask check and its failing case
   * - T4
     - The nearest released flop to a spare flop can sit on a gated leaf
       (``u_cmd_cdc.reg_entry[0]`` on the entry gate's leaf, clocked only
       when a READ result loads), on which ERROR_SEEN would not change
       between READs.
     - high
     - The binding traces the leaf back to the hclk port through buffers
       and the root mux and refuses any leaf behind a clock gate.
     - binding script, clock check of the used flop, bench tests that
       read STATUS after a refused write with no READ
   * - T5
     - With only the mix's gate types allowed, the patch took 12 AND2 in
       one trial; a cluster has one, so 12 clusters and cells up to 51 um
       from the cone.
     - medium
     - AND2, OR2 and NAND3 are barred, so the patch maps onto NAND2 and
       NOR2, which stand twice in a cluster, and uses six clusters. The
       binding fails if a cell lies more than 40 um from the centre of
       its placed pins. The 30 um figure of the spare grid is the
       largest distance from a row site to a spare flop, but a gate is
       bound by the centre of the pins that it joins, which can lie
       further from the nearest free spare of its type (release 1.4
       bound one NAND2 at 30.7 um). A 40 um wire costs under 10 ps at
       SS, against more than 300 ps of setup slack on these paths.
     - binding report
   * - T6
     - Nothing held untouched nets to their wires: a probe that moved one
       M3 wire of an hclk leaf passed frozen, which reported
       ``nets_rerouted`` without a bound.
     - medium
     - A goal bounds ``nets_rerouted`` by the touched-net count of the
       binding, and the splice compares every touched net's pins and
       copies every other net's lines unchanged.
     - goals on the ECO configuration
   * - T7
     - The frozen exception named a placeholder, which matches no change.
     - low
     - The exception names the bound spare flop.
     - frozen
   * - V1
     - Sign-off takes power and static drop from the 64-byte workload, in
       which the second lane never works. The first two-lane layout
       dropped 1.98% on VSS there at 101.1 mW, and the 32-byte run draws
       104 mW, which would pass the 2% limit unseen.
     - high
     - The two-lane configuration judges power and drop on the 32-byte
       run. The cause of the 1.98% was local: the bank 1 macro clock
       buffers stood side by side at one tap, in one row between two
       straps. They now stand two rows apart (a setting of the level).
     - ir and power on the two-lane configuration (runs 20 and 22)
   * - V2
     - The port registers spread over 34.6 ps at SS against the 25 ps aim.
       The fix stage compared escaped database names with the timer's
       plain ones, so 95 of its 97 moves gave back another port register;
       and the payload slice's gate, with leaves from 0 to 15 ps late,
       stayed in place at a mean of 7 ps.
     - medium
     - Give-backs now skip port registers. At two lanes a gate is raised
       once its port registers average 5 ps late rather than 8, and the
       fix stage raises a leaf whose port registers sit more than 8 ps
       late on the extracted wires.
     - clocks own check, port spread at SS and FF (runs 20 to 22); the
       25 ps aim stays open at 26.5 ps
   * - V3
     - At two lanes, 32-byte records add two lines a beat, the stash
       port's own rate, so a backlog left by a stall cannot drain at line
       rate, and the 24-cycle window of the latency bound had no
       derivation or test there.
     - medium
     - Measured first: no line that meets the window exceeds 11 cycles
       (worst 9), because the pipeline passes only while the line buffer
       has room for two passes, so ing_tready falls before a backlog can
       grow. The interface now derives the window for both lane counts.
     - latency testbench at one and two lanes, with stalls of 1 to 8
       cycles, and its failing case held to 8 cycles (make latency-2l)
   * - V4
     - The one-lane spare pitch limit gave 23.4 x 22.2 um on the wider
       core, diagonal neighbours 32 um apart, and a row site east of bank
       0 32.6 um from the nearest spare flop. Nothing checked the reach.
     - low
     - At most 21.5 um between centres: 7 x 10 points, 58 clusters. The
       spare report fails when a row site off the macro rows is more than
       30 um from a spare flop; it failed at 32.62 um on the first grid.
     - spare report (27.11 um on the new grid)
   * - V5
     - The plan said the extract lanes sit next to bank 0 and take the
       macro read data. They take the tracker's S2 registers and were
       placed in the middle of the east half.
     - low
     - The plan names the doubled fanout that matters (the 1,024-bit
       window of S2 into two lanes and the split head) and the lanes'
       place.
     - placement picture and congestion report of the recorded run
   * - V6
     - The plan gave no figure for the loop at two lanes, which gains one
       dependent select, and did not name the S1-to-S2 gate enable, whose
       gate is clocked about 180 ps before the loop's flops.
     - low
     - The release record lists the loop, the gate enable and the bypass
       select at SS from sign-off timing.
     - run 23 record (``make 2l-loop-paths``)
   * - V7
     - The plan's Scan section still gave an older chain split and shift
       time.
     - low
     - Updated to 15 clk_core chains and one hclk chain at both lane
       counts.
     - chain report and shift simulation of the recorded run
   * - G1
     - The reserve change of the loop head loaded its select copies behind
       the update register's gate, whose enable is low when a beat enters
       an empty S2. After an ingress gap or a command, the first beat of
       connection 9 would take connection 5's state from the update
       register and write it to row 9.
     - high
     - The copies load at every edge where ``pipe_en`` is high, behind the
       S2 output register's gate, from ``repass || !s1_first ||
       forward_s1`` and ``!repass && s1_first``.
     - a bench assertion that each copy equals its sources while
       ``s2_valid`` is high; the gaps, regs and sameconn runs
   * - G2
     - The reserve registered ``stash_tready`` with a third slice entry
       still drove the port from registers, so a pair would be sent twice
       when ready stayed high, or change while valid was high when it fell.
     - high
     - A three-entry slice whose port mux is selected by a registered
       "taken" flag, and a line buffer free count that takes in the entry
       that may have left; the 1,041-bit mux is sized and timed against
       the 284 ps inside the block before the change is chosen.
     - the backpressure run with the bench's stability and no-repeat
       checks; a placed timing run of the stash outputs
   * - G3
     - The reserve macro read register kept three forwarding sources. With
       one-beat segments of connections 5, 9, 12, 13 and 5 back to back
       the second read of row 5 misses the first write, as in R1 with one
       more connection between.
     - medium
     - A fourth forwarding source, the beat's S1 registers delayed a cycle
       (658 flops), the look-ahead rule and the interface's 24-cycle
       window derived again.
     - the pipeline model with the extra stage; sameconn with 0 to 5
       segments between; the latency testbench
   * - G4
     - The reserve gate skew assumed that the S2 registers launch into S3.
       They feed the loop in the same cycle: a 30 ps move takes the worst
       path from +39.8 to +13.4 ps, 40 ps to +3.4 ps, and at FF 145 to 240
       hold endpoints fall under the 6 ps margin.
     - medium
     - The move is limited to what ``s2_first`` and ``s2_split_start``
       leave (about 30 ps with the loop head done), and timed with the
       gate's sinks offset, in both modes, before it is adopted.
     - a path class for paths launched behind the gate; sign-off slack at
       both corners and modes
   * - G5
     - Four scan chain ends sit behind the S1-to-S2 gate, so lowering it
       would give port registers 21 to 33 ps of useful skew, which the
       requirements forbid, and the flow's port balance would raise the
       gate again.
     - medium
     - Chains are stitched so that no chain end sits behind the gate
       before it is lowered; the skew schedule lists its registers.
     - chain report, sign-off port skew, the tree stage's gate raising
       report
   * - G6
     - The fix stage moves port registers and raises leaves after its last
       hold repair. Run 24's worst hold at FF (+4.9 ps, under the 6 ps
       margin) is a register it gave back to another leaf.
     - low
     - The grade takes a hold round on the fix stage's extracted result
       (stage 9_hold), so hold repair is the last netlist change before
       the fill.
     - the hold round's report (run 25: fix result at +6.1 ps at FF, one
       hold cell added); sign-off hold of run 26
   * - G7
     - The plan scaled release 2.0's worst drop by power to 1.88%. Run
       24's layout drops 2.08% (VDD) and 2.20% (VSS) at 112.6 mW, at row
       segments fed from one side: east of bank 1's last macro, and the
       last 10.7 um of every row at the east edge.
     - high
     - M5 straps of both nets within about 1 um of the east and west row
       ends and east of the banks, VDD straps beside the centre VSS
       straps, hard keep-off zones over the remaining one-sided ends; the
       scaled figure dropped.
     - sign-off ir of runs 25 and 26; ``make 2l-1100-check-one-sided``
       and its two failing cases
   * - G8
     - The grade's port budgets take the neighbours' share of the cycle,
       but the stash budget is wire flight, which does not shrink. At the
       requirements' 550 ps ``stash_tready`` is at -4.8 ps on the trial
       layout.
     - medium
     - The grade keeps the requirements' 550 ps on ``stash_*`` in its
       limits and SDC, and its layout is built and signed off at that
       budget; the registered ready (G2) stays in reserve.
     - sign-off slack of run 27 (``stash_tready`` +41.7 ps at SS)
   * - G9
     - The plan put the flow's 6 to 8 ps optimism on the input paths down
       to the choice of reference register. The registers near the mean
       differ by at most 1.7 ps in late arrival and the two picks by 1.05
       ps, yet the flow reads ``ing_tvalid`` 7.4 ps better.
     - medium
     - The two timers part at ``u_core_clock_mux.u_func_nand/Y``: sign-off's
       takes the slow slew of the select input, held by case analysis,
       into the output slew (26.7 against 18.2 ps), and every clk_core
       arrival ends 6.7 ps late. The grade's SDC cuts the held select arcs
       of both mux gates, and the fix margin is 40 ps again.
     - ``make 2l-1100-clock-path`` (fails on run 24's layout at that pin);
       ``make 2l-1100-port-reference`` on run 26
   * - G10
     - The lane offsets depend on the connection state, so S1 cannot
       precompute them as the reserve change said.
     - low
     - S1 prepares ``s2_seq[31:6] + 1``; S2 keeps a 6-bit add and a mux.
     - the lane sequence class; the 32-byte run's line check
   * - G11
     - Three sentences of the section: the failing endpoints were not all
       in the front half, +48.5 ps was the flow's figure for
       ``stash_tready`` (sign-off +45.2 ps), and the loop budget was not
       given at 909 ps.
     - low
     - Corrected; the loop budget at 909 ps is 736 ps (LVT flops).
     - reading against the trial's class reports
   * - N1
     - With the one-sided spots gone, the layout without centre straps
       dropped 2.03% on VDD at the clock root buffer (78.8, 118.0 um),
       which shares its rail segment with the clock mux gates, 4 mV of it
       along the rail between VDD straps 10.8 um apart.
     - high
     - VDD straps beside the VSS straps from 58.86 to 102.06 um between
       the macro bands, which halve the VDD spans there.
     - sign-off ir of run 26
   * - N2
     - Global-route overflow rose from 108 to 189 to 291 tracks. On a
       fixed placement the straps change it by -12 to +17 tracks, and
       placements without any grid change range from 108 to 166; the
       keep-off zones move the whole placement (median 12 um) and bring
       vertical overflow.
     - medium
     - The overflow is reported against run 24's with the router's
       violations, which stay at 0; the zones stay, since the high-current
       buffers must be kept off the one-sided ends.
     - global route and detailed route reports of runs 25 and 26
   * - N3
     - The one-sided check looked at strap shapes only and passed with
       every via of the VSS bank segments removed; the segment copy left
       the VSS rails of the segments' end rows (y = 2.16 and 209.52 um) fed
       from one side over 8.2 um.
     - medium
     - A strap counts for a row only where a via joins it to one of the
       row's rails, and a segment copies every via centred on it and
       reaches over the copies.
     - the check on layout 25c fails at 8.2 um; run 26 passes
   * - N4
     - Half a strap pitch (5.4 um) bounds a one-sided segment only under
       spread current; one strong cell at the end, as run 24's worst pin,
       needs a quarter pitch.
     - low
     - The check's limit is a quarter of a net's strap pitch, 2.7 um.
     - ``make 2l-1100-check-one-sided``
   * - N5
     - Each added strap takes 3 or 4 M5 tracks; below 70 um that is 0.7%
       of M5, with 524 via stacks from M2 to M5.
     - low
     - None; counted in the overflow of N2.
     - global route report of run 26
   * - N6
     - The edge straps make the grid generator extend all 76 M6 straps to
       them, which costs M6 capacity and leaves 158 M6 edge pins 2.1 to
       2.7 um to leave their track.
     - low
     - None; detailed routing is clean.
     - router violations of run 26
   * - N7
     - No port, scan_in or clock leaf buffer stands on a one-sided
       segment, and the zones hold only fill, but 234 outputs are driven
       by a lone buffer more than 20 um from the pin (run 24: 192), since
       the 20 um rule covers only inputs.
     - low
     - Listed as open; the read-back holds the outputs' timing to the
       flat block's.
     - hand-off read-back of run 26
   * - N8
     - The finish stage removed every placement blockage, not only the
       keep-off zones.
     - low
     - The grid stage marks its blockages, and only those are removed.
     - run 26's fill and placement check
