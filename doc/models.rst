Protocol models
===============

The two places where Aplite-HSE can quietly lose a record boundary are the
sequence tracking of a connection and the state loop that carries a
connection's entry from the table read to the table write. We model each one
in Murphi before the tracker RTL is written. ``segment.m`` holds the segment
protocol of one connection as the interface specification gives it, together
with a TCP sender and the serving core. ``pipeline.m`` holds the table, S0 to
S2 and the table write, cycle by cycle. Both are checked by ``make model``,
which runs outside CI.

Running the models
------------------

``make model`` generates a verifier with rumur (Debian package ``rumur``,
installed by the make file when it is missing), compiles it with
``-O2 -mcx16`` and runs it on 4 threads. The output goes to
``build/model``. Each model must report no error and hit every cover point.

The make file then builds a copy of each model with one switch flipped. Each
switch puts back a known fault. That copy must stop on the expected message,
so a check that has stopped biting fails the run. The copies run on one
thread without symmetry reduction, which gives the shortest counterexample.
Each counterexample is kept in ``build/model/*.trace``.

.. list-table:: Run on the project machine, 4 threads
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - segment
     - 1,672,140
     - 53,415,063
     - 173 s
   * - pipeline
     - 7,291,850
     - 43,855,564
     - 45 s
   * - nine fault copies
     - 2,822 to 1,795,379 each
     -
     - 134 s in all

The whole of ``make model`` takes about 6.5 minutes.

Segment model
-------------

The model holds one connection entry with the fields of the specification.
It holds the expected sequence X, bytes left, the header bytes held split,
one out-of-order range, resync and valid. The sizes are scaled down so that
requests collide within a few bytes:

.. list-table::
   :header-rows: 1

   * - quantity
     - model
     - design
   * - sequence space
     - 32
     - 2^32
   * - RESYNC window
     - 8
     - 2^24
   * - header
     - 3 bytes
     - 16 bytes
   * - record length
     - 3 to 5 bytes
     - 16 bytes to 2^24 - 1
   * - segment length
     - 1 to 6 bytes
     - 1 to 65,535 bytes
   * - stream
     - 12 bytes, starting at sequence 28
     - unbounded

The stream crosses the sequence wrap after 4 bytes. The sender picks each
record's length as it reaches the record, so a state carries only the
framing of the bytes sent so far.

The network can deliver any piece of the bytes sent so far, in any order
and any number of times. This covers loss, reordering, duplication and
retransmission with new segment edges. A segment is processed whole, because
commands are applied between segments.

The serving core offloads the connection with INIT at the first byte and then
opens the window. It may take the connection back with DISABLE, after which
segments find it not valid. A later INIT starts a new stream. When the
connection is in resync, the core runs its recovery sequence:

#. close the connection's receive window at the TCP engine
#. READ until two READs in a row give the same X
#. walk the framing to the first boundary at or after X
#. write RESYNC at that boundary
#. on REFUSED, take X from CMD_EXPECTED and go back to step 2, and on DONE
   reopen the window

The model checks:

- every line and notice names the record that follows the last one reported,
  so it is a real boundary, in stream order, with none skipped
- a parsing connection always points at that next record (X plus bytes left,
  or the start of the held header)
- a refused RESYNC leaves the entry alone, and is refused only when X has
  passed the boundary
- no line or notice arrives while the core is recovering the connection
- the range always lies ahead of X
- from every state, parsing can reach the end of the stream

Progress is checked with rumur's liveness property, which asks that the goal
be reachable from every state. A network that may redeliver any byte makes
that too easy, because a lucky retransmission rescues every stuck state. We
therefore give every state a calm twin in which a segment may only carry
bytes that have never reached the engine, and in which the core may not
start afresh with DISABLE. The goal must be reachable from the calm twin
too.

Left out of the segment model:

- malformed records and the MALFORMED line
- key bytes, KEY_SPLIT and the line contents other than the sequence number
- a second connection. At this level two connections share only the command
  port, whose ordering against segments the pipeline model covers.
- counters and the register interface

Pipeline model
--------------

The model holds three table rows and one clock edge per rule. Each entry is a
value that every segment increments once, in its first S2 pass. The value is
kept modulo 3, so an entry that misses the update of one or two segments is
always seen. A reference copy of the entries is updated one segment at a
time, in the order in which the segments reach S2.

It holds these registers and paths, and no others:

- the two-entry skid register in S0, which takes a beat when it had room at
  the start of the cycle
- S1 with its beat register, the registered forwarding compare, the macro
  output, the state read register and the one-entry holding register
- S2 with the update register and up to two passes for a beat
- the write register, whose entry the macro takes at the next edge
- the macro, whose read at an edge returns the entry from before the write at
  that edge, as the early rclk makes it
- the registered pipeline enable, which the environment may drop at any edge
- segments of one or two beats, and the look-ahead rule that a beat that is
  not its segment's last leaves S1 only when S0 holds the next beat
- INIT, RESYNC (read, then write) and READ, applied between segments

The model checks:

- every S2 pass sees the entry that sequential processing gives
- every command read sees the entry that sequential processing gives
- a watchdog, which fails when three edges pass with work in the pipeline,
  the enable high, the source keeping up with its segment and nothing moving

The watchdog stands in for a liveness property. On an earlier version of
this model with 87 million states, rumur's liveness search proved only about
900 states a second.

Left out of the pipeline model:

- S3 to S6 and the output slices, except through the enable
- the window contents, record lanes and line buffer (a beat's second pass is
  a nondeterministic choice)
- DISABLE, which writes no table entry
- the clock gates as cells (the enable and the re-pass stop the registers
  directly)

Decisions made in the models
----------------------------

The specification and the plan leave these points open. The models take the
readings below, and the tracker RTL should follow them.

- An overlapping segment that finds a range enters resync with X the
  furthest of E and R1, not E. This is finding 1 below.
- The S0 compare checks the beat in S1, the last beat of a segment in S2 and
  the write register. When S1 is empty it checks the beat in S2 for the
  bypass, because that beat is the one just ahead of the read whether it
  leaves S2 at the read's edge or passes again.
- The read is captured one edge after it is taken, with the write register
  first, then the entry held for the write at the read's edge, then the macro
  output.
- The bypass select loads with the S1 beat and is kept while the beat waits
  in S1.
- The holding register is loaded only when the enable is low at the capture
  edge. A look-ahead or re-pass stall loads the state read register
  directly. This is safe because S2 reads that register only in the first
  pass of a first beat, which has already taken place by then.
- The macro write is not gated by the enable. Every write register load is
  written once, at the next edge.
- A command write goes through the write register, so the forwarding covers
  it like a segment's write.
- A command is applied when S1, S2, the holding register and the write
  register are empty and no read is waiting to be captured. A first beat
  waiting in S0 does not delay it.

Findings
--------

#. **An overlapping segment can stop a connection for good.** The written
   rule enters resync with X = E and drops the range. The range's bytes have
   already gone by and will not come again. Once the core has recovered, X
   sits below bytes that were placed unparsed, and the connection parses
   nothing more, with no notice. The fix sets X to the furthest of E and R1.
   The same rule is needed when a malformed record is met while a range is
   held.
#. **Two equal READs do not prove X steady.** A segment still on its way
   when the window closed can move X after the second READ, so RESYNC is
   refused. The core must loop on REFUSED with CMD_EXPECTED. The loop ends,
   because with the window closed X cannot pass the last byte sent.
#. **A recovered connection can go straight back to resync.** A
   retransmission that starts below X and ends above it is an overlapping
   segment, which enters resync again before any line is made. Real senders
   do this when an ACK is lost and the retransmission is coalesced with new
   data. The core then repeats its recovery. Parsing the part of such a
   segment beyond X, or having the TCP engine trim it, would avoid this.
#. **A command's write needs the forwarding too.** A first beat that waited
   in S0 for a RESYNC or INIT on its own connection has its read taken at
   the edge at which the macro takes the command's write.
#. **Entering resync without a notice is silent.** A second range or an
   overlapping segment puts a connection in resync, and the core learns it
   only from pay_unparsed and a READ. The engine still knows the next
   boundary at that point, so it could send a notice as it does at a join.

Counterexamples and tests
-------------------------

Each counterexample below is the shortest one that the model finds with the
switch flipped. Rows are connections, and positions count bytes from the
start of the stream.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - switch
     - counterexample
     - test it becomes
   * - ``FAULT_OVERLAP_DROPS_RANGE`` (the rule as written)
     - Records of 4, 3 and 3 bytes. Byte 0 arrives, then 4 to 9 ahead, then
       0 to 2 overlapping, which gives resync with X = 3. Retransmissions
       move X to 8. From then on no byte 8 or 9 arrives, and X never reaches
       the end of the stream.
     - Out-of-order run: a range, then an overlapping retransmission, then
       READ must give X = R1, and after RESYNC the next new segment is
       parsed.
   * - ``FAULT_RESYNC_BEHIND`` (R6)
     - In resync X = 2 (READ twice), and the core picks boundary 3. A
       delayed segment 0 to 3 moves X to 4 before RESYNC arrives. If it were
       accepted, bytes left would be taken modulo the window, pointing at
       byte 11.
     - READ, READ, deliver a delayed segment past the chosen boundary, then
       RESYNC. It must be REFUSED with X in CMD_EXPECTED, and the retry must
       be DONE. Repeat across the 2^32 wrap.
   * - ``FAULT_STALE_LEFT``
     - A header is held split while a range is held. A stale bytes-left
       value passes the covered-skip test at the join, and X jumps to R1
       with the header still held.
     - Join with a header held split at the segment end. The notice must
       carry that header's sequence number.
   * - ``FAULT_RESYNC_STILL``
     - In resync X does not follow segment ends. RESYNC is accepted below
       bytes that have already gone by, and the connection stalls.
     - In resync, deliver segments beyond X. READ must show X at the
       furthest end.
   * - ``FORWARD_EDGE`` (R1)
     - A first beat of row 0 waits in S0 while RESYNC on row 0 runs. The
       command loads the write register, the beat's read is taken at the
       next edge, and the macro returns the old entry. Without commands the
       same fault shows with one-beat segments of rows A, B, B, A back to
       back, or two segments of one row two idle cycles apart.
     - Two segments of one connection separated by 0 to 4 other segments
       and, separately, by 0 to 4 idle cycles. Also a RESYNC or INIT on a
       connection whose next segment's first beat is already taken.
   * - ``FORWARD_WRITE``
     - One-beat segments of rows 0, 1, 0 back to back. The third read is
       taken while the first segment's entry sits in the write register.
     - Included in the R1 test with one other segment between.
   * - ``FORWARD_UPDATE``
     - Two segments of one row back to back. The second takes the table
       entry instead of the update register.
     - Back-to-back segments of one connection, including beats that need a
       second pass.
   * - ``HOLDING`` (R2)
     - One-beat segments of rows 0, 1, 0 back to back, with the enable low
       at the edge after the third read. That read, forwarded from the write
       register, lands in the state read register while the row 1 segment
       waits in S2, so row 1 is processed with row 0's entry.
     - Drop stash_tready, and separately pay_tready, for one cycle at every
       cycle around a segment's first beat, with segments of alternating
       connections.
   * - ``COMMAND_WAITS_FOR_S0``
     - A command waits for S0 to empty while the first beat in S0 waits for
       the command. Nothing moves again.
     - A command written while a first beat is held in S0. ing_tready must
       return and the command must finish.

What the specification should add
---------------------------------

- Under Sequence tracking, the overlapping row: "placed, unparsed; enters
  resync with X the furthest of E and R1 (R1 only while a range is held), and
  the range is dropped". The malformed case should read the same way.
- Under Commands: "RESYNC can be refused even after two READs give the same
  X, because a segment already on its way can still move X. The core retries
  with the value in CMD_EXPECTED."
- Under Commands: "INIT must be written before the TCP engine hands over the
  connection's first segment, and CMD_SEQ must be the first byte of a
  record."
- In the plan, under Connection state table: "A command's write is loaded
  into the write register and forwarded like a segment's write."
