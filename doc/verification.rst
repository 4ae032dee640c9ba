Aplite-HSE verification
=======================

The design is verified at three levels: protocol models ahead of the
RTL, unit testbenches for each half of the data path and for the register
and crossing logic, and one self-checking top-level testbench written from
the Aplite-HSE interface document against an untimed reference model. The
sign-off command runs the top-level testbench on the RTL and on the
netlists, measures coverage and draws mutants.

Top-level testbench
-------------------

The testbench (``aplite_hse_tb``) drives only the ports. Its reference
model takes every ingress beat and command and gives the expected stash
lines, payload beats, counters, command results and entries, and the
scoreboard compares all of them. Where the interface leaves the order of a
command against a segment of its own connection free, the model keeps one
copy for each order that the outputs still allow. Every run checks the
latency bound below, the payload beat leaving no later than its line,
nothing lost or repeated, AXI stability while not ready, AHB-Lite response
shapes, and ``ing_tready`` in and after reset.

Records of 64 bytes and longer are taken at line rate at one record lane,
and of 32 bytes and longer at two. The twelve runs below are the sign-off set. Each
run takes less than 3 s of wall time, against the 8 s allowed.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - workload
     - 24 connections of 64-byte records in 1448-byte segments, offered at
       line rate with both outputs ready. Prints the ingress rate
       (``FIGURE ingress_gbps``) and the lane count (``NOTE lanes``), and
       gives the activity for power. It fails if ``ing_tready`` falls or if
       any of the four latency cases below is never checked.
   * - records32
     - the same traffic with 32-byte records, which need a second pass at
       one lane. Prints ``FIGURE short_ingress_gbps`` and the worst latency
       over all lines (``FIGURE short_latency_cycles``).
   * - mixed
     - records of 16 to 300 bytes (a fifth of them 16 to 31 bytes),
       multi-pass beats, headers in three segments, length fields and keys
       split across segment edges, stray first-beat flags, each malformed
       kind whole and split, and a snapshot during traffic
   * - power_up, gaps
     - power_up first: both resets low from time zero for 20 to 28 ns and
       both readies high throughout, from the simulator's random start
       state (seed 15), with address phases offered during the register
       reset; every edge inside each reset is counted and checked, then no
       valid may rise with nothing offered. Then records of 64 to 128
       bytes with random ``ing_tvalid`` gaps of 1 to 3 cycles, with the
       line-rate check on
   * - backpressure, reset_mid_transfer
     - random readies, each ready dropped for one and two cycles at every
       offset from -3 to 10 cycles around a segment start, and long
       segments with the stash port ready in 40 to 90% of cycles. Then 30
       core resets of 16 to 20 ns, each falling between two clk_core edges
       while a stash or payload valid is high (every third while both
       are), on three connections with each ready high or stalling at
       random; fewer than 24 resets with a valid high, or 8 with both,
       fail it
   * - sameconn
     - segments of one connection with 0 to 4 others between them, at line
       rate and then with 80% readies. Fails if any latency case is never
       checked.
   * - ooo
     - ahead, duplicate and overlapping segments, sequence wrap, range
       joins with and without a notice, a header held at the join, a
       second range, RESYNC behind, at and ahead of the expected sequence
   * - regs
     - every register, ERROR responses, commands held busy, the snapshot
       timing test, counters during traffic, and every command against
       traffic on its own connection
   * - reset_core, reset_ahb, reset_both
     - each reset alone and together, at the shortest length that the
       interface allows (16 clk_core and 8 hclk cycles), in mid-traffic and
       in each cycle of a handshake, with an access in the first cycle
       after it, and a core reset inside a segment whose tail must be
       discarded. The reset_both run then runs the crossings test below.
   * - random
     - all of the above mixed

At every clk_core edge while ``rst_core_n`` is low, the first included,
the bench fails on ``stash_tvalid`` or ``pay_tvalid`` high (a transfer
there is an error of its own), and at every hclk edge while ``hresetn`` is
low on ``ahb_hreadyout`` low or ``ahb_hresp`` high. Both resets fall at
time zero in every run.

Latency bound
~~~~~~~~~~~~~

The interface (section Throughput and latency) gives the bound. A record's
line leaves the stash port at most 11 cycles after the edge at which the
beat holding its header byte 0 was taken (for a header held split, the
first beat of the segment that completes it), as long as the block applies
no back-pressure of its own and the outputs apply none. The bound holds
when the segment's beats arrive back to back and ``ing_tready``,
``stash_tready`` and ``pay_tready`` have all been high from 24 cycles
before that beat until the line leaves.

The 24-cycle window covers the backlog that an earlier stall can leave
behind, which is up to 11 cycles of work in the pipeline and three lines in
the line buffer. With records of 64 bytes and longer a beat adds about one
line and a stash beat carries two, so the buffer empties within a few
cycles.

Records shorter than 64 bytes at one lane, and shorter than 32 bytes at
two, make extra passes, each of which holds the pipeline for one cycle
while ``ing_tready`` falls only once the two-beat ingress register is
full; the bound does not apply to them or to a line that waits behind
such a pass in its window. The bench holds to the bound every line whose
conditions are met, and waits for the segment's last beat before it
judges whether the beats came back to back. A line whose window saw one
of the three readies low, or whose segment had a gap, is exempt. The
bench does not exempt short records or the lines behind their passes, so
it holds more lines to the bound than the interface does. The worst
latency over all lines is recorded as well, which gives the figures for
short records below.

Four cases of a record of 64 bytes or longer are counted when checked:

- the record crosses a segment edge
- its header was held split
- the held header began in the beat where the record before it ended
- the header was held split and the record ends in the completing
  segment's first beat

The workload run checked them 168, 24, 24 and 24 times, and the sameconn
run 1594, 338, 332 and 17 times.

A testbench of its own (``tests/cases/latency_2l_tb.sv``, ``make latency-2l``)
holds the two-lane build to the bound after stash and payload stalls of 1 to
8 cycles, with 32-byte records in 1,024-byte and 1,448-byte segments at line
rate (worst 8 and 9 cycles), and fails when held to 8 cycles
(``make latency-2l-case``).

Snapshot timing
~~~~~~~~~~~~~~~

The interface (section Counters and snapshot) fixes the edge at which the
counters are copied. Edge 0 is the last rising edge of clk_core before the
hclk rising edge that ends the CONTROL write's data phase. SEGMENTS and
DISCARDED hold the beats taken at edge 0 or earlier, and the other seven
counters, while beats arrive back to back and both outputs are ready, hold
the events of beats taken at edge -2 or earlier. Where the request's
synchronizer resolves a cycle late, each edge is one later.

The regs run tests this with one connection of 64-byte records, one record
to a beat, so that RECORDS moves at every edge around the write. The bench
first moves hclk so that its rising edges fall 0.04, 0.2, 0.35, 0.62, 0.8
or 0.96 of a cycle after the clk_core edges. At each phase there are two
trials:

- a segment starts at every edge from edge -6 to edge 10
- segments start at edges *k* and *k* + 2 with a discarded beat between
  them, with *k* from -1 to 2 over the phases

The bench takes edge 0 from the hclk edge that ended the write, checks that
every beat was taken at its planned edge with both outputs ready, and
replays the reference model over the beats taken up to each edge. All nine
copies must equal the reference counts at edge 0 and edge -2, or all nine
at edge 1 and edge -1. The run prints ``NOTE snapshot timing checked N
late L`` and fails if N is zero. On the RTL it gives 12 checks with none
late. The late case is allowed but never arises in a simulation without
delays, so it is not exercised.

The other runs check a snapshot taken during traffic only against the
counts when it was asked for and after every beat taken before it was
seen, and a snapshot at a quiet point exactly.

Clock periods
~~~~~~~~~~~~~

Every run takes clk_core's period from ``+period_ns``, which sign-off
adds, and hclk's and scan_clk's from ``+hclk_ns`` and ``+scan_ns``. Their
defaults are twice and ten times clk_core's period, the ratios of every
release up to 2.0. The 1.1 GHz grade's design file gives 2.0 ns and 10 ns
with clk_core at 0.909 ns. The bench places every clock edge in whole
picoseconds and knows each edge ahead, so reset edges stay at least a
twentieth of a clk_core period from both clocks' edges and the snapshot
trials put the hclk edge where they plan it, whatever the ratio.
clk_core's period is exact, with the odd picosecond of 909 in its high
phase. Resets last at least 16 clk_core and 8 hclk cycles.

The ``crossings`` test runs at the end of the reset_both run of every
level. It moves hclk to ``+crossing_hclk_ns`` (2.2 times clk_core's
period by default, the grade's ratio) and then runs the snapshot phase
trials, commands, register traffic and busy snapshots in parallel with
refused starts, a first beat while a command is pending, and twelve
resets of each domain and of both across a command, with a snapshot cut
by each and an access right after each. Everything is checked against
the reference model. The test prints in how many tenths of the clk_core
cycle its CMD_OP writes ended, and fails below four, which a whole ratio
gives (seen with ``+crossing_hclk_ns=2.0`` at 1.0 ns).

Every earlier run of the one- and two-lane levels gives the same checks
and figures as before this change (logs compared run by run). One
SUMMARY line differs: reset_ahb at seed 9 keeps at most 9 candidate
orders instead of 36, since two bench faults were mended with it. A
command cut by a register reset during its CMD_OP write kept an unread
result, and a second start cut by a register reset kept polling for a
snapshot that never came.

Measured results
----------------

The figures below are from the bench on the RTL of this tree
(``make bench``), read from the ``FIGURE`` and ``NOTE`` lines of each run.

.. list-table::
   :header-rows: 1

   * - run
     - figure
     - value
   * - workload
     - ingress rate, 64-byte records
     - 512.0 Gb/s (one lane)
   * - records32
     - ingress rate, 32-byte records
     - 260.2 Gb/s (one lane)
   * - records32
     - worst latency over all lines
     - 12 cycles
   * - mixed
     - worst latency over all lines, records of 16 to 300 bytes
     - 15 cycles

No run offers 16-byte records alone at line rate, so there is no rate
figure for them. In the mixed run they come among longer records.

In the latency table, the lines checked are those held to the bound, and
the worst over all lines also counts lines that waited for back-pressure, a
gap in their own segment or a command. The 308 cycles of the regs run come
from a segment held open by a 300-cycle gap while a command waits.

.. list-table::
   :header-rows: 1

   * - run
     - lines checked
     - worst checked (cycles)
     - worst over all lines (cycles)
   * - workload
     - 4080
     - 8
     - 8
   * - records32
     - 0
     - 0
     - 12
   * - mixed
     - 307
     - 8
     - 15
   * - gaps
     - 256
     - 8
     - 11
   * - backpressure
     - 15
     - 8
     - 40
   * - sameconn
     - 1939
     - 8
     - 14
   * - ooo
     - 182
     - 9
     - 10
   * - regs
     - 1565
     - 8
     - 308
   * - reset_core
     - 1100
     - 8
     - 8
   * - reset_ahb
     - 1171
     - 8
     - 13
   * - reset_both
     - 617
     - 8
     - 8
   * - random
     - 0
     - 0
     - 15

Coverage and mutants
--------------------

In run 08 the bench reached 100% of lines (763) and branches (341). All 30
mutants drawn over all modules and all 20 in control logic were caught,
and one more was proved equivalent by the sign-off tool. The earlier
two-lane runs left three survivors:

- ``hse_stash_build``, the slot rotation of a notice line. A notice is made
  only in a join pass, which repeats the segment's last beat and never
  carries another line, so the rotation step is always zero there. Run
  08 drew this mutant again (line 55), and the sign-off tool proved it
  equivalent.
- ``hse_payload``, the reset term of the head clock gate's enable. With the
  term removed, the beat counters can keep a common offset through reset,
  which cancels because they are only used as differences. We take it as
  equivalent from every state that reset reaches through the ports. Run 08
  did not draw it, so it stands as argued, not as caught.
- ``hse_snapshot_cdc``, the term that stops the take pulse repeating
  (``!taking`` in ``core_idle``). Without it the copy is made four edges
  late. The interface now bounds the copy edge, and the snapshot timing
  test of the regs run catches the mutant: run 08 drew it again (number
  106, ``!taking`` stuck at 1) and the regs run caught it. In a private
  build with the term removed, all 12 trials of the regs run fail
  (SEGMENTS copied at edge 4, RECORDS at edge 2), and with the
  ``!acknowledge`` term removed instead all 12 fail as well. The
  unchanged RTL passes.

The two-lane level's mutant run leaves the notice-slot mutant as survivor
22 (``write_ptr[1]`` inverted at line 55, in the first rotate step of
``slot_entry`` for the notice slot). The sign-off proof does not finish on
the larger design, and we take the mutant as equivalent:

- The mutated step is selected only when the split or a lane slot of the
  same pass holds a line. Its result reaches the line buffer only through
  ``entry_hit``, which also needs the notice bit of ``s4_slots``.
- ``s4_slots`` is either zero after reset or an earlier ``parse_slots``,
  so the mutant shows only if the tracker loads a notice together with a
  split or lane line.
- A notice is made only in a join pass. ``join_pass`` and
  ``repeat_pass`` load at the same edges and a join is always a repeat, so
  ``decide`` is low and no split line is made. The walk then runs from
  ``update_walk``, which the edge that starts the join pass clears
  (``!join_needed``). It cannot be set again while the join pass is held,
  because its gate opens only with ``pipe_en``, and with the gate forced
  open in test mode ``parse_pass`` is low. Neither lane finds a record.

A property proof of the tracker alone, with every input free
(``tests/cases/notice_alone.sby``), holds the last point: a notice never
shares the S2 output register with a split or lane line. The real tracker
passes in 17 s. Its ``broken`` task reads a copy without the
``!join_needed`` term (``tests/cases/notice_alone_broken.patch``) and must
fail, which it does at step 9. Both run from the project's root:

.. code-block:: sh

   mkdir -p build/notice_alone
   cp rtl/hse_tracker.sv build/notice_alone/
   patch build/notice_alone/hse_tracker.sv tests/cases/notice_alone_broken.patch
   sby --prefix build/notice_alone/run -f tests/cases/notice_alone.sby

Release 1.2 bench
-----------------

Release 1.2's bench is a patch (``eco/tb.patch``) applied with the RTL
patch to a copy of the tree, and ``eco/design.json`` names the copies; the
released ``tb/`` stays as it is. The reference model keeps ten counters.
Counter 9 counts record lines with flag KEY_SPLIT, HEADER_SPLIT or not, and
never notices or malformed records, and is sampled at RECORDS' snapshot
edge. Every run that checks counters reads COUNT9, and the ID check expects
revision 2. The figures in the section Measured results are release 1.1's:
each snapshot now reads two more registers, so the traffic after it shifts
(the workload run takes 5,511 cycles against 5,507, at the same 512 Gb/s).

A design holds at most 12 bench runs, so two new tests are chained after
the random run (``+test=random,key_split,key_split_stall``).

- key_split: KEY_SPLIT lines back to back at line rate and under stash
  stalls, so two leave in one stash beat; a held header completed in the
  beat of a KEY_SPLIT record line; lines with both split flags; the snapshot
  timing trials with KEY_SPLIT moving at every edge; and twelve core,
  register and combined resets during a snapshot, each followed by exact
  counter checks. The run fails if any of these cases is never seen.
- key_split_stall: every line is a KEY_SPLIT line and the stash port is
  ready 35% of the time, and every snapshot must move RECORDS and KEY_SPLIT
  alike (design review E1). A count made one stage later fails it
  (``RECORDS 59 KEY_SPLIT 58``) while passing every other run.

Two KEY_SPLIT lines cannot leave in one pass: a line whose key runs past
its segment's end is the segment's last record, so no lane record follows
it. The bench covers the nearest cases instead, and the back half's unit
bench drives two such lines in one pass.

A unit bench of the counters (``tb/unit/run_counters.sh``, in the patch)
deposits counter 9 just below 2^16, 2^32 and 2^48, counts across each
boundary and the wrap, and checks the copy through the register port and
both resets. The back half's and the registers' unit benches follow the new
ports and map. In release 1.2 the unit benches were run by hand; since
release 1.3 ``make unit`` runs them in CI (section Unit tests and models).

On the patched RTL every run passes, coverage is 773 of 773 lines and 344 of
345 branches (the missed branch is the command path's ``CMD_APPLY`` else in
the tracker, release 1.1 logic), and 30 of 30 mutants (20 of 20 in control
logic) are caught. Further draws at seeds 2 to 4 caught every mutant of the
new logic but one proved equivalent; their survivors lie in release 1.1
logic, and the draw at seed 3 caught 24 of 30. On the release 1.1 RTL the
patched bench fails every run, with ``register 000 reads 48534501, expected
48534502`` and ``KEY_SPLIT copy 0, expected 697 (edge -2) or 698
(edge -1)`` among the errors, and the counters unit bench stops with
``9 counters, so KEY_SPLIT is missing``.

The registers' unit bench failed on release 1.1 as released: its model
took CMD_EXPECTED as written by READ and RESYNC only, where the interface
has every command write it. The patch corrects that model in release 1.2's
copy, which is ``tb/`` since release 1.3. The front half's unit bench
fails its rate test at one lane (``ingress waited 617 cycles``) in every
release.

Release 1.4 bench
-----------------

Release 1.4's bench was a patch (``eco/error_seen/tb.patch``) applied with
the RTL patch to a copy of the tree; since release 2.0 both are folded into
``tb/`` and ``rtl/``, and the patches serve the rebuild of release 1.3. It
was written from the interface (section
Registers, Error flag) and not from the RTL patch. The reference model
keeps ERROR_SEEN one hclk edge behind the bus: a refused CMD_OP or CONTROL
write sets it, a STATUS write with bit 4 set clears it, the set wins at a
shared edge, and the register reset clears it. Every STATUS read in every
run checks bit 4 and that bits 31:5 read zero, and an ERROR response to
anything but a CMD_OP or CONTROL write fails the run. The ID check expects
revision 3.

The new test ``error_seen`` is chained after the regs run, since a design
holds at most 12 bench runs (``+test=regs,error_seen``). It covers:

- a set by each of the four refusals (CMD_OP while busy and in core reset,
  CONTROL while a snapshot is busy and in core reset);
- the flag held across other accesses, kept by a STATUS write without bit 4
  and cleared by one with it, writes to STATUS answering OKAY and leaving
  bits 3:0 as they were;
- set and clear at one edge (a refused transfer right behind the clearing
  write), starting with the flag clear and set, and a read right behind
  the clearing write, which reads it clear;
- each reset alone at 16 ns in mid-traffic: the core reset keeps the flag
  and the register reset clears it.

The random run follows 30% of accepted command and snapshot starts with a
refused second start, and a parallel process sends STATUS writes with
random data, reads right behind them and refused CONTROL writes just behind
a STATUS write. The run fails if it never sees the flag set and clear, a
refusal, a clear, and a set and clear at one edge. The registers' unit bench
in the patch expects ID revision 3.

On the release 1.3 RTL the patched bench fails the regs, error_seen and
random runs (``register 000 reads 48534502, expected 48534503`` and
``STATUS reads 00000004, ERROR_SEEN expected 1``). Five hand mutants of the
patched RTL were each caught: clear winning over set, any STATUS write
clearing, the read taking the flag from before the edge, STATUS bit 5 set,
and STATUS writes refused in core reset. In the sign-off run of the ECO
configuration (run 18) every bench run passes, coverage is 100% of lines
and 346 of 347 branches (the missed branch lies in the tracker, outside the
change), and 30 of 30 mutants (20 of 20 in control logic) are caught.

The four-state run of the release 1.4 configuration takes the patched
copy's ``xcheck_tb.sv``. It reads STATUS after the register reset and
checks that the word is known and ERROR_SEEN reads zero
(``xcheck_error_seen_known`` and ``xcheck_error_seen_value``). Both checks
failed by hand on a copy of the patched RTL whose flag has no reset, and on
a copy of the final netlist whose flag never resets. These failing runs are
not part of ``make``.

Unit tests and models
---------------------

The front half, the back half, the register and crossing logic and the
counters each have a unit testbench (``tb/unit``), each seen to fail on
planted faults. Since release 1.3 the bench of release 1.2 is ``tb/``, and
``make unit`` runs all four in CI at the top's lane count, the front
half's tests one by one. A test that is expected to fail is listed in
``tests/unit_misses.txt`` with the text that it must fail with and the
reason. A listed miss that passes fails the step, and so does any other
failure. The list is empty. The step was seen to fail on a copy of the RTL
with the ID revision changed.

The front half's rate test offers in-order segments of records of 32 to 64
bytes, with both outputs ready and no ingress gaps. One pass of the
tracker resolves ``RECORD_LANES`` record starts of a beat, and each
further pass holds the pipeline for one cycle. Without gaps that fills the
two-beat ingress register, so ``ing_tready`` falls once for each further
pass (Aplite-HSE interface, sections Ports and Throughput and latency).
The bench counts the record starts in every beat that it offers and checks
two figures exactly: one wait for each extra pass, and beats plus waits as
the cycles from the first beat taken to the last.

- At two lanes no beat holds more than two starts, so no beat may wait.
- At one lane each beat with two starts waits once. At seed 1 that is 619
  waits, 2107 beats in 2726 cycles.

The stream ends in 16 segments of 31 bytes or less, which cannot hold two
starts, so that the extra passes of the beats still inside the block fall
while a beat is offered. Without them two of the 619 waits are never seen.

The test used to expect no wait at all, the rate of a two-lane build, and
was a listed miss at one lane. The change was first a patch
(``eco/error_seen/front_rate.patch``) applied to a copy of ``tb/unit``;
since release 2.0 it is folded into ``tb/unit``, and ``make unit`` runs it
at one lane and, in CI, at two. The
changed test fails when it expects the two-lane figure at one lane
(``ingress waited 619 cycles, expected 0``) and on a copy of the RTL whose
ingress drops ``ing_tready`` for one more cycle (620 waits against 619 at
one lane, 1 against 0 at two lanes).

The two protocol models and what they found are described in the
Aplite-HSE protocol models document.

The project's own checks (``tools/checks.mk``) add a four-state run in
which no control output is unknown after reset, and in which both valids
are 0 and ``ahb_hreadyout`` and ``ahb_hresp`` 1 and 0 at every edge of
either reset with both readies high (``xcheck_reset_output_samples``), the threshold-voltage mix
and hold-buffer share, clock insertion and port-register spread, and a
shift through every scan chain. Their failing inputs are in
``tests/cases``.

The hold-buffer report (``make hold-buffers``) is a report, not a check
with a limit, but its join refuses a session table that is cut short, an
unparsed line or a buffer missing from a session, and writes no report
then. ``make check-hold-buffer-case`` cuts the last line of one table and
expects that refusal; it was run once on run 11's build and failed as it
must. It needs a sign-off build, so it is not part of CI.

Known weaknesses
----------------

- The regs run used to fail at some seeds other than its listed one (15,
  22 and 39 of 1 to 60). Its stimulus wrote INIT while the connection's
  own traffic went on, so a segment at the new expected sequence could be
  taken ahead of the INIT, which the interface forbids, and the
  connection then stayed behind for good. The bench's model then kept
  one candidate order for each such connection, and their product passed
  the cap of 256. The sender is now held while its INIT runs, and regs
  passes at all 60 seeds. A second fault, results of commands cut by a
  register reset that were never dropped from the candidates, made
  reset_ahb fail at some seeds (1, 4 and 10 of 1 to 30) and is mended
  too. reset_ahb reached 288 candidates at some seeds before they
  merged; with the cut command results dropped as well, the peak at the
  1.1 GHz grade is 15, against the cap of 256, which stays.
- The one-edge-late case of the snapshot bound, which a synchronizer
  resolving late would give, never occurs in a simulation without delays,
  so the bench allows it without exercising it.
- No run offers 16-byte records alone at line rate.
- From some random start states (simulator seeds 5, 8, 11, 13, 17 and 27
  of 1 to 30 at one lane, 11, 13 and 17 at two) the stash build's
  line-count assertion fires at time zero in the coverage build: the
  randomly started clock-mux nets give a rising clock edge while the
  synchronized reset still holds its start value. The power_up line's
  seed 15 avoids it at all three levels, but an RTL or bench change can
  move it. The four-state run is the check of the power-up reset that
  does not rest on a seed. The mutant runs put their own all-ones start
  first, so on that line they start from seed 15 too.
- The four-state run in ``make signoff`` takes the final netlist, and the
  one in CI the RTL.
- Release 1.4's bench never drives a register reset that lands during an
  ERROR response, and its refusals rely on a command or snapshot still
  being busy two edges after it starts, which the interface does not
  state. Few random reads see the flag clear (3 to 13 a run), because
  refusals are frequent.
- At 1.0 ns the crossings test sees hclk at 2.2 ns, which gives only five
  phases of hclk against clk_core a setting, 100 ps apart; the grade's
  ratio covers them far more finely. Its threshold of four tenths is a
  judgement, not a derivation.
- hclk faster than clk_core is not supported: the snapshot trials need
  hclk's period above about 1.3 times clk_core's.
- In the reset_both run hclk changes period when the crossings test
  starts, so sign-off reports that run's hclk as a mixture (2.116 ns);
  the other runs apply 2.0 ns.
- The held-header case of key_split clears its hold in a process woken
  by the driver's own falling edge, in the same time step; the result is
  the same at every ratio.
- The latency check holds short records and the lines behind their
  extra passes to the 11-cycle bound whenever ``ing_tready`` stayed high,
  which the interface exempts, since each extra pass holds the pipeline
  for a cycle. The listed runs never give such a line late, but another
  seed or stimulus can fail there on behaviour the interface allows.
