Aplite-HSE interface
====================

Aplite-HSE takes TCP segment data of 256 offloaded connections on a 512-bit
AXI4-Stream, finds every RPC record boundary in each connection's byte
stream, and sends each record's header, key and metadata as one 64-byte
line to the stash port. The segment data leave unchanged, with their stream
offset, on the payload stream. This page gives what is seen at the ports
and registers, fully enough to build a testbench from. The plan gives the
pipeline and the physical design.

This page describes releases 1.4, 2.0 and 3.0. Releases 1.0 to 1.4 are
built with one record lane, and releases 2.0 and 3.0 with two. Releases
before 1.4 differ only in the register port, as the register map and the
counter table say. Releases 1.2 and 1.3 read ID revision 2 and STATUS bit 4
(ERROR_SEEN) as zero. Releases 1.0 and 1.1 also read ID revision 1 and
lack counter 9 (KEY_SPLIT).

All data ports are on ``clk_core``, at 1.0 GHz up to release 2.0 and at
1.1 GHz in release 3.0. The register port is on ``hclk`` (500 MHz),
asynchronous to ``clk_core``. Byte *i* of a bus is bits ``[8i+7:8i]``,
and byte 0 comes first in the stream.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk_core``
     - in
     - 1
     -
     - data path clock
   * - ``hclk``
     - in
     - 1
     -
     - register clock
   * - ``scan_clk``
     - in
     - 1
     -
     - clock of every flop in scan shift
   * - ``rst_core_n``
     - in
     - 1
     - async
     - reset of the clk_core domain, active low
   * - ``hresetn``
     - in
     - 1
     - async
     - reset of the hclk domain, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects scan_clk for every flop and holds both internal resets off
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - chain outputs (low in the RTL; driven once the chains are stitched)
   * - ``ing_tvalid``, ``ing_tready`` (out)
     - in
     - 1
     - clk_core
     - ingress handshake
   * - ``ing_tdata``
     - in
     - 512
     - clk_core
     - segment bytes
   * - ``ing_tkeep``
     - in
     - 64
     - clk_core
     - byte valid
   * - ``ing_tlast``
     - in
     - 1
     - clk_core
     - last beat of a segment
   * - ``ing_tfirst``
     - in
     - 1
     - clk_core
     - first beat of a segment
   * - ``ing_conn``
     - in
     - 8
     - clk_core
     - connection index
   * - ``ing_seq``
     - in
     - 32
     - clk_core
     - sequence number of the segment's byte 0
   * - ``ing_len``
     - in
     - 16
     - clk_core
     - segment length in bytes
   * - ``stash_tvalid``, ``stash_tready`` (in)
     - out
     - 1
     - clk_core
     - stash handshake
   * - ``stash_tdata``
     - out
     - 1024
     - clk_core
     - two lines, line 0 in bits 511 to 0
   * - ``stash_tkeep``
     - out
     - 128
     - clk_core
     - all ones for each line present
   * - ``stash_tuser``
     - out
     - 16
     - clk_core
     - stash target of line 0 in [7:0], of line 1 in [15:8]
   * - ``pay_tvalid``, ``pay_tready`` (in)
     - out
     - 1
     - clk_core
     - payload handshake
   * - ``pay_tdata``, ``pay_tkeep``, ``pay_tlast``
     - out
     - 512, 64, 1
     - clk_core
     - the ingress beat, unchanged
   * - ``pay_conn``
     - out
     - 8
     - clk_core
     - connection index
   * - ``pay_offset``
     - out
     - 32
     - clk_core
     - sequence number of the beat's byte 0
   * - ``pay_unparsed``
     - out
     - 1
     - clk_core
     - the beat's segment was placed but not parsed
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs

The parameter ``RECORD_LANES`` (1 or 2) sets how many record boundaries
one beat resolves in one pass.

Ingress
-------

A segment is one or more beats with constant ``ing_conn``, ``ing_seq`` and
``ing_len``. Its first beat has ``ing_tfirst`` set and its last beat
``ing_tlast``; a one-beat segment has both. ``ing_tfirst`` is set on the
first beat of a segment only. ``ing_len`` is 1 to 65,535, the segment has
``ceil(ing_len / 64)`` beats, every beat but the last is full, and the
last one's keep bits are contiguous from bit 0. Segments are not
interleaved. The engine relies on these rules and does not check them,
except for the first-beat flag below.

A beat is transferred at a rising edge of clk_core with ``ing_tvalid`` and
``ing_tready`` both high. ``ing_tready`` can fall at any edge. It is low
whenever ``rst_core_n`` is low and until the core domain leaves reset, so
no beat is taken at an edge while the reset is asserted.

While ``ing_tvalid`` is low, the other ingress inputs are not read.

After a core reset the engine is outside any segment. Outside a segment a
beat without ``ing_tfirst`` is discarded: it is taken, counted as
DISCARDED, and has no other effect (no payload beat, no line). This drops
the tail of a segment that a core reset cut. Inside a segment
``ing_tfirst`` is not read.

Record framing
--------------

Each connection's byte stream is a sequence of records. A record starts
with a 16-byte header. Header bytes 0 to 3 hold the record length L in
bytes, header included, most significant byte first. Byte 4 holds the key
length K. The key follows the header. The engine copies the other header
bytes without reading them. A record is malformed if L is 2^24 or more, if
K is above 32, or if L is below 16 + K. A record is judged when all 16 of
its header bytes are present.

Sequence tracking
-----------------

Each connection has an entry (below) and a valid bit. Sequence numbers
are compared modulo 2^32: *a* is ahead of *b* when ``(a - b) mod 2^32`` is
1 to 2^31 - 1. For a segment with first byte S and end E = S + ing_len, and
expected sequence X, the segment is:

.. list-table::
   :header-rows: 1

   * - case
     - condition
     - outcome
   * - unknown
     - connection not valid
     - placed, unparsed, counted NO_CONN, no state change
   * - resync
     - connection in resync
     - placed, unparsed; X becomes E if E is ahead of X, and any range is dropped
   * - in order
     - S = X
     - parsed; X becomes E, then the range rule below
   * - ahead
     - S ahead of X
     - placed, unparsed, counted AHEAD; starts, extends or breaks the range
   * - duplicate
     - E equal to or behind X
     - placed, unparsed, counted DUPLICATES, no state change
   * - overlapping
     - S behind X and E ahead of X
     - placed, unparsed; enters resync

The rows are tried in order, and a segment takes the outcome and the
counter of the first row that matches.

Out-of-order range. A connection holds one range [R0, R1) of bytes placed
ahead of X. An ahead segment with no range makes [S, E) the range. One that
overlaps or touches the range (S not ahead of R1 and R0 not ahead of E)
widens it to the union. One that is disjoint from it cannot be held: the
connection enters resync, with X the furthest of X, E and R1.

When an in-order segment ends at or beyond R0, the range is joined:

- if E is at or ahead of R1, the range is dropped and nothing else changes;
- otherwise the bytes [E, R1) were placed unparsed. If no header is held
  split and the current record's remaining length covers them (bytes left
  at least R1 - E), parsing goes on with X = R1 and bytes left reduced by
  R1 - E;
- otherwise a record starts inside the skipped bytes. A notice line is sent
  with the sequence number of that record's header byte 0 (E + bytes left,
  or for a header held split, the sequence of its byte 0), the held bytes
  are dropped, and the connection enters resync with X = R1.

Entering resync also happens at a malformed record. An overlapping
segment or a malformed record sets X to the furthest of E and, while a
range is held, R1, because the range's bytes have already passed and will
not be parsed. Entering resync, for any cause, drops the out-of-order
range and any held header bytes. A connection in resync parses nothing until RESYNC is
accepted.

Within a parsed segment, records are found from the entry's bytes left:
the next record starts that many bytes after X. Each record found makes one
line, in stream order. A record whose header is not complete at the
segment's end keeps the header bytes present (1 to 15) in the entry. The
next in-order segment of the connection adds its bytes, and the line is
made when the header completes, with flag HEADER_SPLIT. A record whose
header is complete but whose key runs past the segment's end makes its line
at once, with the key bytes present and flag KEY_SPLIT. The rest of the key
is not stored.

A malformed record makes a line with flag MALFORMED, its header as
received, key length as received, no key bytes, and the connection enters
resync. No later record of the connection is parsed until RESYNC.

Stash lines
-----------

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 31
     - key, K bytes, zero after the bytes present
   * - 32 to 47
     - header, as received
   * - 48 to 51
     - sequence number of header byte 0, least significant byte first
   * - 52
     - connection index
   * - 53
     - key length K, as received
   * - 54
     - flags: bit 0 NOTICE, bit 1 KEY_SPLIT, bit 2 MALFORMED, bit 3 HEADER_SPLIT
   * - 55
     - key bytes present (K, or fewer with KEY_SPLIT, 0 with MALFORMED or NOTICE)
   * - 56 to 63
     - zero

A line can carry several flags. A malformed record whose header was held
split has both HEADER_SPLIT and MALFORMED, and a header held split can be
followed by a key that runs past the end of the completing segment
(HEADER_SPLIT and KEY_SPLIT). A malformed line never carries KEY_SPLIT.

A notice line has flag NOTICE, the connection, the sequence field as
given above, and zero in every other byte. Its target in ``stash_tuser``
is the connection's stash target, as for every other line.

A stash beat carries one or two lines, from any connections. Line 0 is in
``stash_tdata[511:0]`` with its target in ``stash_tuser[7:0]`` and
``stash_tkeep[63:0]`` all ones; a second line goes in the upper half. A
beat with one line has the upper keep, data and target bits zero. Line 0
precedes line 1. Lines leave in the order of the beats that made them, and
in stream order within a beat.

Payload
-------

Every ingress beat that is not discarded leaves once on the payload
stream, in order, with ``pay_tdata``, ``pay_tkeep`` and ``pay_tlast`` as
received (bytes whose ``pay_tkeep`` bit is low are undefined),
``pay_conn`` from ``ing_conn``, and ``pay_offset`` the sequence
number of the beat's byte 0 (``ing_seq`` + 64 x beat index, modulo 2^32).
``pay_unparsed`` is constant over a segment and is set when the segment is
not parsed (unknown, resync, ahead, duplicate or overlapping). The payload
beat that holds a record's header byte 0 leaves no later than the record's
line.

Throughput and latency
----------------------

With both outputs ready, one ingress beat is taken every cycle as long as
no beat holds more record starts than ``RECORD_LANES`` can take in one
pass. That holds for records of 64 bytes and longer at one lane
(releases 1.0 to 1.4) and for records of 32 bytes and longer at two
(releases 2.0 and 3.0), in any mix of segment sizes, including the line
for a header held split, as long as no in-order segment ends inside the
out-of-order range (such a join takes one more pass). A beat with more
record starts passes the tracker again for each further start. Each extra pass holds the
pipeline for one cycle, and ``ing_tready`` falls once the two-beat ingress
register is full.

A record's line leaves the stash port at most 11 cycles after the edge at
which the beat holding its header byte 0 was taken (for a header held
split, the first beat of the segment that completes it), as long as the
block applies no back-pressure of its own and the outputs apply none. The
bound holds when the segment's beats arrive back to back and
``ing_tready``, ``stash_tready`` and ``pay_tready`` have all been high
from 24 cycles before that beat until the line leaves. The window covers
the backlog that an earlier stall can leave behind: up to 11 cycles of
work in the pipeline and a full line buffer (three lines at one lane, five
at two). The pipeline takes a pass only while the buffer has room for it
and for the pass behind it. A held pipeline fills the two-beat ingress
register, and ``ing_tready`` falls as soon as that is full, so a backlog
either drains in gaps of the ingress stream or lowers ``ing_tready``,
which starts the window again.

At one lane a beat of records of 64 bytes and longer adds about one line,
and a stash beat carries two, so the buffer also empties at line rate. At
two lanes a beat of 32-byte records adds two lines, which is the stash
port's own rate, so a backlog does not drain at line rate. The room for
the pass behind then keeps at most three lines in the buffer after a
write while ``ing_tready`` stays high, so a line waits at most one cycle
longer than at one lane, and the bound holds at two lanes with the same
window. Lines already inside the block when a ready falls are not
covered, and leave late by up to the length of the stall.

Records shorter than 64 bytes at one lane, and shorter than 32 bytes at
two, make extra passes, and the bound does not apply to them or to a line
that waits behind such a pass in its window. On the RTL
at one lane and 1.0 GHz, 32-byte records in 1448-byte segments offered
at line rate are taken at 260 Gb/s and leave their lines at most 12
cycles after their beats, and a mix of records of 16 to 300 bytes at
most 15 cycles after. The Aplite-HSE verification document gives the
runs that measured these figures.

A stalled output holds the other once the line buffer or the payload
slice behind it is full. Lines and payload beats are never lost or
repeated.

Connection entry
----------------

READ returns the entry in ENTRY0 to ENTRY7, bit *32i + j* of the entry in
bit *j* of ENTRY\ *i*. R0 and R1 are meaningless while range valid is
clear, and so are held bytes beyond the count.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - expected sequence X
   * - 55:32
     - bytes left in the current record (meaningless while a header is held split or the connection is in resync)
   * - 87:56
     - range start R0
   * - 119:88
     - range end R1
   * - 127:120
     - stash target
   * - 128
     - resync
   * - 129
     - range valid
   * - 131:130
     - zero
   * - 135:132
     - header bytes held split (0 to 15)
   * - 255:136
     - header bytes held, byte 0 in bits 143:136

Registers
---------

The registers are 32 bits wide at word addresses (``ahb_haddr[1:0]`` and
``ahb_hsize`` are not read; every access is a word access). Transfers take
no wait state, except an ERROR response, which takes the usual two cycles.
Bits outside the listed fields, and CMD_OP, read zero. An unmapped
address reads zero; writes to it and to read-only registers
are ignored with an OKAY response. ``ahb_hburst`` and ``ahb_hprot`` are not
read. Address and control are read only with ``ahb_hsel`` and
``ahb_hready`` high, and ``ahb_hwdata`` only in the data phase of a write.
A read right behind a write to the same register returns the written
value.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ID
     - RO
     - 0x4853_4503 (revision 3, releases 1.4, 2.0 and 3.0); releases 1.2 and 1.3 read 0x4853_4502, releases 1.0 and 1.1 read 0x4853_4501
   * - 0x004
     - CONFIG
     - RO
     - [1:0] RECORD_LANES (1 in releases 1.0 to 1.4, 2 in releases 2.0 and 3.0)
   * - 0x008
     - CONTROL
     - WO
     - writing bit 0 set starts a counter snapshot; reads zero
   * - 0x00C
     - STATUS
     - RO, bit 4 W1C
     - bit 0 core domain in reset, bit 1 command busy, bit 2 snapshot busy, bit 3 snapshot valid, bit 4 ERROR_SEEN (release 1.4 and later)
   * - 0x010
     - CMD_CONN
     - RW
     - [7:0] connection
   * - 0x014
     - CMD_SEQ
     - RW
     - expected sequence for INIT, boundary for RESYNC
   * - 0x018
     - CMD_TARGET
     - RW
     - [7:0] stash target for INIT
   * - 0x01C
     - CMD_OP
     - WO
     - writing starts command [1:0]: 0 INIT, 1 RESYNC, 2 DISABLE, 3 READ
   * - 0x020
     - CMD_STATUS
     - RO
     - bit 0 busy, [6:4] result of the last command
   * - 0x024
     - CMD_EXPECTED
     - RO
     - X after the command, for every command
   * - 0x028
     - ENTRY_VALID
     - RO
     - bit 0: the connection was valid at READ
   * - 0x040 to 0x05C
     - ENTRY0 to ENTRY7
     - RO
     - the entry at READ
   * - 0x100 + 8 n
     - COUNT\ *n*\ _LO
     - RO
     - snapshot of counter *n* (n = 0 to 9), bits 31:0
   * - 0x104 + 8 n
     - COUNT\ *n*\ _HI
     - RO
     - snapshot of counter *n* (n = 0 to 9), bits 47:32 in [15:0]

Error flag
~~~~~~~~~~

STATUS bit 4 (ERROR_SEEN) records that the register port has given an
ERROR response since it was last cleared. Every ERROR response sets it,
that is every CMD_OP or CONTROL write refused while the core domain is in
reset or busy, at the rising edge of ``hclk`` that ends the refused
transfer's address phase. A write to STATUS with bit 4 set clears it at
the edge that ends the write's data phase. A write to STATUS with bit 4
clear changes nothing. Writes to STATUS get an OKAY response, and its
other bits stay read-only. When a set and a clear fall on one edge (a
refused transfer whose address phase ends with the clearing write's data
phase), the set wins, so an ERROR is never lost.

A read of STATUS returns ERROR_SEEN as it is after the edge that ends the
read's address phase, as for the other STATUS bits, so a read right behind
the clearing write reads it clear. The register reset clears ERROR_SEEN,
and a core reset alone leaves it as it is. Releases 1.3 and earlier read
bit 4 as zero and ignore writes to STATUS.

Commands
~~~~~~~~

A write to CMD_OP starts a command with the current CMD_CONN, CMD_SEQ and
CMD_TARGET. It gets an ERROR response, and starts nothing, while the core
domain is in reset or while a command is busy. CMD_CONN, CMD_SEQ and
CMD_TARGET writes while busy are ignored.

Command busy is set at the edge that ends the accepted CMD_OP write's data
phase, and snapshot busy at the edge that ends the data phase of a CONTROL
write that starts a snapshot. A read right behind either write shows busy.
A CMD_OP write right behind an accepted CMD_OP write, and a CONTROL write
right behind one that starts a snapshot, get ERROR, and CMD_CONN, CMD_SEQ
and CMD_TARGET writes right behind an accepted CMD_OP write are ignored.

.. list-table::
   :header-rows: 1

   * - op
     - effect
   * - INIT
     - connection valid, X = CMD_SEQ, bytes left 0, no range, no resync, nothing held, target = CMD_TARGET
   * - RESYNC
     - on a valid connection: accepted if CMD_SEQ is X or ahead of X by less than 2^24; then bytes left = CMD_SEQ - X, and the resync flag, the range and the held bytes are cleared. Otherwise refused, with X in CMD_EXPECTED
   * - DISABLE
     - connection not valid
   * - READ
     - ENTRY0 to ENTRY7, ENTRY_VALID and CMD_EXPECTED take the entry

RESYNC can be refused even after two READs give the same X, because a
segment already on its way can still move X; the serving core then retries
with the value in CMD_EXPECTED. INIT must be written before the TCP engine
hands over the connection's first segment, with CMD_SEQ the first byte of
a record.

Results: 0 DONE, 1 REFUSED (RESYNC outside its window), 2 NO_CONN (RESYNC
or READ of a connection that is not valid; READ still returns the entry),
3 ABORTED (the core domain was reset while the command was busy). STATUS
bit 0 follows ``rst_core_n`` through a synchronizer, a few hclk cycles late
at each end. A command still busy when the hclk side sees a core reset ends
ABORTED, even if it was applied, which is harmless because the core reset
clears every valid bit. ENTRY0 to ENTRY7 read zero until a READ completes
after the register reset, and the register reset clears CMD_EXPECTED and
ENTRY_VALID.

A command is applied between segments. Once it is pending, ingress stops
taking beats after the next segment end, and a segment whose first beat
was already taken waits for the command. Every segment is thus processed
wholly with the entry before the command or wholly with the entry after
it; which segments fall on each side is free. ``ing_tready`` is low from
the second cycle after that segment end until the command is applied, and
a beat taken in the cycle after the segment end waits in the engine for
the command.

Counters and snapshot
~~~~~~~~~~~~~~~~~~~~~

Ten 48-bit counters run on clk_core and are cleared by the core reset
only. They wrap. Counter 9 (KEY_SPLIT) is new in release 1.2: releases 1.0
and 1.1 have counters 0 to 8 only, and there COUNT9_LO (0x148) and
COUNT9_HI (0x14C) are unmapped and read zero.

.. list-table::
   :header-rows: 1

   * - n
     - name
     - counts
   * - 0
     - SEGMENTS
     - segments taken (first beats not discarded)
   * - 1
     - RECORDS
     - record lines made, notices aside
   * - 2
     - AHEAD
     - ahead segments
   * - 3
     - DUPLICATES
     - duplicate segments
   * - 4
     - RESYNCS
     - entries into resync
   * - 5
     - MALFORMED
     - malformed records
   * - 6
     - NOTICES
     - notice lines
   * - 7
     - DISCARDED
     - beats discarded outside a segment
   * - 8
     - NO_CONN
     - segments of connections that are not valid
   * - 9
     - KEY_SPLIT
     - record lines made with flag KEY_SPLIT, HEADER_SPLIT or not; notice
       lines never count (release 1.2)

A write of CONTROL bit 0 takes a snapshot of all ten at one clk_core edge
and sets STATUS snapshot busy until the copy is readable, then snapshot
valid. All ten are copied at one clk_core edge, fixed by the write as
follows. Edge 0 is the last rising edge of clk_core before the hclk rising
edge that ends the write's data phase. SEGMENTS and DISCARDED then hold
every first beat and every discarded beat taken at edge 0 or earlier, and
none taken later. While the pipeline is held (by an output, an extra pass
or a pending command), up to two of those beats can still wait in the
ingress register, and they are counted when they leave it. The other eight counters, RECORDS and KEY_SPLIT among
them, count two stages further on, so while beats arrive back to back and
both outputs are ready, they hold
the events of the beats taken at edge -2 or earlier, and none of later
beats. Where the request's synchronizer resolves a cycle late, each of
these edges is one later. READ of COUNT\ *n* then returns the copy until
the next snapshot starts.
A record line is counted in RECORDS and, with flag KEY_SPLIT, in KEY_SPLIT
at the same edge, with or without back-pressure, so no snapshot holds a
line in one of the two and not the other.

A write to CONTROL gets an ERROR response while the core domain is in
reset or a snapshot is busy, whatever its data. A core reset during a
snapshot ends it with snapshot valid clear. A core reset with no snapshot
busy leaves snapshot valid and the copy as they are. Starting a snapshot
clears snapshot valid. COUNT\ *n* reads zero while snapshot valid is
clear.

Resets
------

``rst_core_n`` and ``hresetn`` each assert asynchronously and release
through a synchronizer in their own domain. Each must be held low for at
least 16 ns (16 clk_core cycles at 1.0 GHz and 8 hclk cycles), which
covers the synchronizers and both ends of every handshake between the
clocks.

A core reset alone clears the data path, the output streams (``stash_tvalid``
and ``pay_tvalid`` low from the moment ``rst_core_n`` falls, as
``ing_tready``), every connection's valid bit and the counters. The
table contents are kept but unreachable until INIT. A line or payload beat
not yet transferred is lost. The hclk side sees STATUS bit 0 set, refuses
command and snapshot writes with ERROR, and ends a busy command with
ABORTED. ``ing_tready`` rises within 4 cycles of the release, and a beat
offered at the first edge after it rises is taken.

A register reset alone clears the register file and the hclk ends of the
handshakes. While ``hresetn`` is low, ``ahb_hreadyout`` is high and
``ahb_hresp`` OKAY. The data path goes on. A command whose write had not been
applied in the core domain is dropped; whether a command in flight was
applied is free, and READ shows it. The register port leaves reset at the
third rising edge of hclk after ``hresetn`` rises. A transfer whose address
phase ends at that edge or later is answered normally, and an earlier one
is ignored with OKAY.

Scan
----

With ``scan_mode`` high every flop is clocked from ``scan_clk`` and both
internal resets are held inactive. With ``scan_en`` high the 16 chains
shift from ``scan_in`` to ``scan_out``. Flops of the hclk domain are on
their own chains. Reset synchronizer flops are not on any chain, and no
chain ends on the first stage of a synchronizer. ``scan_out`` is defined
only in scan shift; in functional mode it shows the last flop of each
chain and can be unknown.
