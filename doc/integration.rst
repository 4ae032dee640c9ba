Aplite-HSE integration notes
============================

Aplite-HSE is delivered to the DPU top level as one hard block. Releases
3.0 and 2.0 are built with two record lanes, on a die 141.97 um wide and
211.68 um tall (30,051 um2) with a core of 137.65 um by 207.36 um. The
one-lane releases 1.0 to 1.4 are 132.73 um wide and 198.72 um tall
(26,376 um2), with a core of 128.41 um by 194.40 um. Ingress enters on
the west edge, stash and payload leave on the east edge, and the register
port, clocks, resets and scan ports are on the south edge. The ports,
registers, framing and commands are specified in the Aplite-HSE
interface. These notes give what the top level and the neighbouring
blocks must provide, and what they receive.

Ports and budgets
-----------------

Each output is driven by a register and each input is registered before
any logic, except the two ready inputs, which drive the load selects of
the output slices directly. The raw resets hold the handshake outputs at
their reset levels: ``rst_core_n`` gates ``ing_tready``, ``stash_tvalid``
and ``pay_tvalid``, and ``hresetn`` forces ``ahb_hreadyout`` high and
``ahb_hresp`` low. These are the only paths from an input to an output. Budgets are the time taken outside the
block, counted from the mean clock arrival at the block's registers. The
minimum input delay is 0, so a neighbour's data may change at the mean
arrival and no earlier.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 15 15

   * - interface
     - edge
     - ports
     - in
     - out
   * - ingress, AXI4-Stream slave
     - west, middle
     - ``ing_*``
     - 400 ps
     - 400 ps (``ing_tready``)
   * - stash, AXI4-Stream master
     - east, upper part
     - ``stash_*``
     - 550 ps (``stash_tready``)
     - 550 ps
   * - payload, AXI4-Stream master
     - east, lower part
     - ``pay_*``
     - 450 ps (``pay_tready``)
     - 450 ps
   * - registers, AHB-Lite slave on hclk
     - south
     - ``ahb_*``
     - 900 ps
     - 900 ps
   * - clocks, resets, test
     - south
     - ``clk_core``, ``hclk``, ``scan_clk``, ``rst_core_n``, ``hresetn``,
       ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 20% of the clock
     - 20% of the clock

In shift mode each port is held to 20% of scan_clk. What remains inside
the block for each path is derived in the Aplite-HSE design plan, section
Port budgets. Note that ``stash_tready`` reaches some 2,300 selects in the
block and is the tightest input. The stash neighbour must meet its 550 ps
at the pin.

The 1.1 GHz grade keeps each neighbour's share of the cycle. Its budgets
and what it asks of the parent are given in the next section.

The 1.1 GHz grade (release 3.0)
-------------------------------

Release 3.0 is the two-lane block with ``clk_core`` at 0.909 ns (1.1 GHz).
It has release 2.0's function, ports, pin positions and outline: a die of
141.97 by 211.68 um (30,051 um2), with ingress on the west edge, stash
and payload on the east edge and the register port, clocks, resets and
scan ports on the south edge. ``hclk`` stays at 2.0 ns and ``scan_clk``
at 10 ns.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - budget in and out
     - share of its clock
   * - ingress
     - ``ing_*``
     - 364 ps
     - 40% of 909 ps
   * - stash
     - ``stash_*``
     - 550 ps
     - 60.5% of 909 ps, wire flight as at 1.0 GHz
   * - payload
     - ``pay_*``
     - 410 ps
     - 45% of 909 ps
   * - registers, on ``hclk``
     - ``ahb_*``
     - 900 ps
     - 45% of 2000 ps
   * - clocks, resets, test
     - the rest
     - 20% of the clock
     - 20%

Budgets count from the mean clock arrival at the block's registers, as
for the other releases, and the minimum input delay is 0. The hand-off
constraints give the mean arrivals of the released layout (run 27):
256.5 ps for ``clk_core`` and 176.0 ps for ``hclk`` at SS,
169.3 and 117.8 ps at FF.

The top-level tree must deliver ``clk_core`` to this block at the
latency that matches its insertion: a mean arrival of 256.5 ps at SS
and 169.3 ps at FF from the ``clk_core`` pin, with the latest sink at
300.8 ps at SS under the 350 ps cap (run 27, own clock check with the
5% derate). The port budgets count from the mean, so a top tree balanced
to another latency moves every budget by the difference. The block cannot
check this.

Ingress
-------

The TCP offload engine must present segments as the Aplite-HSE interface,
section Ingress, describes:

* ``ing_conn``, ``ing_seq`` and ``ing_len`` constant on all beats of a
  segment, with ``ing_seq`` the sequence number of the segment's byte 0
* segments not interleaved
* each beat full except the last, whose keep bits are contiguous from
  bit 0, and ``ceil(ing_len / 64)`` beats in the segment
* ``ing_tfirst`` set on the first beat of a segment only, and
  ``ing_tlast`` on the last
* ``ing_tvalid`` and the beat held until it is taken

Retransmitted, reordered and overlapping segments are expected and
handled. The first-beat flag lets the block recover from a core reset
that cuts a segment. Outside a segment, a beat without ``ing_tfirst`` is
taken, counted as DISCARDED and dropped, so the sender may finish a
segment that the reset cut without any effect. The engine must also let
the serving core close and reopen a connection's receive window, which
the recovery sequence below needs.

Back-pressure
-------------

``ing_tready`` can fall at any edge. It is low while the core domain is
in reset and from the cycle after a segment end while a command is
pending, and it falls when a held pipeline has filled the two-beat ingress
register. A beat with more record starts than the lanes take passes the
tracker again for each further start. Each extra pass holds the pipeline
for one cycle, and ``ing_tready`` falls once the two-beat ingress register
is full.

At one record lane (releases 1.0 to 1.4) records shorter than 64 bytes
cost extra passes: a beat of 32-byte records takes two passes and one of
16-byte records four. At two lanes (releases 2.0 and 3.0) records shorter
than 32 bytes do, and a beat of 16-byte records takes two passes. A sender
whose records are mostly that short sees the rate fall to a half or, at
one lane, a quarter of line rate over those beats, and the 11-cycle
latency bound does not apply to them or to a line that waits behind such
a pass in its window.

A stalled output holds the other once the line buffer or the payload
slice behind it is full. Lines and payload beats are never lost or
repeated outside a core reset.

Stash lines
-----------

Each record gives one 64-byte line, laid out as in the Aplite-HSE
interface, section Stash lines. A stash beat carries one or two lines,
from any connections, and ``stash_tuser`` gives the stash target of each
line in its byte (line 0 in bits 7 to 0). The fabric's stash port must
route each line by its target, because the two lines of a beat can
belong to different connections. A beat with one line has the upper half
of data, keep and target zero. Notice lines go to their connection's
target like record lines.

Payload beats carry the ingress beat unchanged with ``pay_offset``, the
sequence number of its byte 0. ``pay_unparsed`` marks segments that were
placed but not parsed, and the DMA writer must place them all the same.

Recovery with RESYNC
--------------------

A connection in resync parses nothing until the serving core writes
RESYNC with a record boundary at or ahead of the expected sequence, by
less than 2^24. On a busy connection with short records the expected
sequence moves on faster than the core can find a boundary, so a RESYNC
written on the fly is refused each time. The serving core must
therefore use this sequence:

1. Close the connection's receive window at the TCP engine. Bytes already
   sent can still arrive as retransmissions.
2. READ the entry until CMD_EXPECTED gives the same value twice in a row.
   In resync the expected sequence follows the furthest segment end, so it
   stops once nothing new arrives.
3. Walk the record framing in the placed payload, from the last known
   boundary (the sequence of the notice line, or of the last record line
   plus its length) to the first boundary at or after the expected
   sequence.
4. Write CMD_CONN and CMD_SEQ, then RESYNC to CMD_OP. On REFUSED, go back
   to step 2.
5. Reopen the window.

After a core reset each connection must be set up again with INIT, which
takes CMD_SEQ as a record boundary. For a connection in the middle of its
stream, close the window and INIT at the first record boundary at or after
the next sequence the TCP engine expects. A segment that straddles that
boundary puts the connection in resync, and the sequence above recovers
it. Where the next expected sequence is header byte 1, 2 or 3 of a
record, that record's length has not all arrived and the boundary is not
known. The serving core then leaves the connection without INIT, reopens
the window until the length has been placed (the segments of a connection
that is not valid are placed unparsed), and repeats this step.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - reset
     - minimum
     - while low
     - after release
   * - ``rst_core_n``
     - 16 ns
     - ``ing_tready``, ``stash_tvalid`` and ``pay_tvalid`` low from the
       moment ``rst_core_n`` falls, command and snapshot writes answered
       ERROR
     - all connections invalid and all counters zero, ``ing_tready``
       high within 4 cycles
   * - ``hresetn``
     - 16 ns
     - ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY from the moment
       ``hresetn`` falls, the data path goes on
     - registers at their reset values, and a command in flight may or may
       not have been applied (READ shows which)

Both reset inputs assert asynchronously and may be applied alone, together
or overlapping, in any order. Both clocks must run throughout a reset,
because the block's flops reset synchronously. The minimum length covers
both ends of each handshake between the clocks, as derived in the
Aplite-HSE design plan, section Resets. Note that at a core reset a line
or payload beat on the port drops ``tvalid`` without a transfer, and the
receivers must accept that.

Clocks
------

``clk_core`` runs at 1.0 GHz, or at 1.1 GHz in release 3.0, and ``hclk``
at 500 MHz, asynchronous to it. ``scan_clk`` at 100 MHz is used in shift
mode only. All three pins are on the south edge, just east of the bank 1
macro row.

The insertion delay from the ``clk_core`` or ``hclk`` pin to any sink is at
most 350 ps at SS, and the block's port registers lie within 80 ps of each
other. The top-level tree delivers ``clk_core`` to this block and to both
neighbours at one latency, so the top must balance its tree to the block's
mean arrival. Useful skew inside the block stays within the cap. It is
applied to the macro clock pins, and in release 3.0 also to two internal
registers (below). Release 3.0's arrivals are given in the section on
the 1.1 GHz grade above. The figures of the one-lane layout of run 08
(sign-off parasitics, late arrivals with the 5% derate) are:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, mean over sinks, SS
     - insertion, worst, SS
     - mean, FF
     - worst, FF
     - port-register spread, SS
   * - ``clk_core``
     - 265.4 ps
     - 290.0 ps
     - 172.0 ps
     - 188.9 ps
     - 42.3 ps
   * - ``hclk``
     - 187.7 ps
     - 190.3 ps
     - 124.1 ps
     - 126.9 ps
     - 3.0 ps

The skew schedule report, kept with these notes as a generated file and
in the hand-off folder, lists the 16 macro clock pins with their offsets
and the slack on both sides at SS and FF, the tree's own spread about the
mean, and the hold-buffer share. wclk sits at the mean and rclk one tree
level early. Up to release 2.0 no flop carries an offset. Release 3.0
hangs ``repeat_pass`` and ``s2_first`` on earlier leaves, and its
early-leaf report gives their offsets and slacks.

Scan
----

``scan_mode`` is static. With it high, ``scan_clk`` clocks all flops of
both domains and both internal resets are held inactive. ``scan_en`` is
the shift enable and also opens the clock gates. There are 16 chains from
``scan_in[15:0]`` to ``scan_out[15:0]``, of mux-D flops, as stitched:

.. list-table::
   :header-rows: 1

   * - chains
     - clock in functional mode
     - flops each, release 1.1
     - flops each, release 1.2
     - flops each, release 1.3
   * - 0 to 14
     - ``clk_core``
     - 1,123 or 1,124 (16,850 in all)
     - 1,123 to 1,175 (16,951 in all)
     - 1,130 or 1,131 (16,951 in all)
   * - 15
     - ``hclk``
     - 880
     - 928
     - 928

The longest chain takes 1,124 shift cycles in release 1.1, 11.24 us at
100 MHz, and 1,175 cycles (11.75 us) in release 1.2, whose ECO put each new
register into the chain of a released flop beside it, and 1,131 cycles
(11.31 us) in release 1.3, whose chains are stitched afresh. The chain list
written when the chains are stitched (for release 1.2, by the ECO's repair
stage) names every flop in order. Every
flop's scan path inverts, because the kit's scan flop has only an inverted
output. The four reset synchronizer flops are on no chain, and no chain
ends on a synchronizer's first stage. The 126 spare flops of release 1.3
are on no chain and no clock until a fix uses them (Aplite-HSE design
plan, section Spare cells), so ``scan_clk`` does not reach them in shift.
``scan_out`` is driven by the last
flop of each chain in both modes, and is defined only in shift. In
functional mode the scan ports are timed against both clocks at 20% of
each clock, since either domain's chain may sit on any port. A shift
simulation through every chain of the final netlist is part of the
block's own checks. No test patterns are delivered.

Power
-----

The block has one supply, VDD, and its ground, VSS. The block's own mesh
of 1.6 um straps at a 5.4 um pitch for each net on M8 (horizontal) and M9
(vertical) ends at its four edges, and its supply pins are those strap
ends, 120 for each net. The parent mesh must continue each strap across
the block edge on the same layer, or meet the M9 straps from above. The
block's static drop, from those points to its cells and macros, is held to
2% per rail (1.64% on the worse rail in run 08, at 99.1 mW with the
workload's activity). The parent's drop to the strap ends is the parent's
share of the chip's budget and adds to it.

Hand-off views
--------------

``make handoff`` builds these views from the routed database and a
sign-off run's parasitics, under ``build/handoff``. Each timing view is
written in a session of its own corner, so the fast view never takes the
slow corner's delays.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - view
     - corner, mode
     - content and source
   * - ``final.gds``
     - all
     - the merged layout of the routed database. The kit has no layout for
       the fakeregfile_128x64 macro, so its eight instances are empty cells
       of that name, and the parent's merge must fill them from the memory
       compiler's GDS of the same name, as it does at its own level.
   * - ``aplite_hse.lef``
     - all
     - outline, pins with their layers, obstructions on M1 to M9, and the
       supply pins at the strap ends, from the routed database
   * - ``aplite_hse_SS.lib``, ``aplite_hse_FF.lib``
     - SS, FF; functional
     - timing abstract of the ports against the clock pins, written from
       the routed database with the sign-off parasitics of that corner and
       the stand-alone functional constraints without driving cells
   * - ``final.v``
     - all
     - the routed netlist with the scan chains stitched
   * - ``SS.spef``, ``FF.spef``
     - SS, FF
     - the sign-off parasitics of the routed block
   * - ``aplite_hse_func_SS.sdc`` and the other three
     - SS, FF; functional, shift
     - stand-alone constraints, below
   * - ``skew_schedule.txt``
     - SS, FF; functional
     - the skew schedule report of the released layout

Constraints and clock latency for the parent
--------------------------------------------

The hand-off folder holds the block's constraints once for each mode and
corner. They are the constraints that the block was signed off with, with
every port budget written out as a number, so they read in any timer that
has the block's ports and need no procedure file. Their first lines name
the routed layout and the parasitics that the numbers were measured on.

The budgets in the table of ports count from the mean clock arrival at the
block's registers. In the files they are written against the clock pin:
an input delay is the budget plus the mean arrival, and an output delay is
the budget less it (the minimum delays are the mean and its negative). A
parent that keeps the budgets as plain numbers must present each clock at
our pin earlier than at the neighbours' registers by the mean arrival, and
the top-level tree must be balanced to it. The files carry these means,
measured on the released layout by the router's timer:

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - SS
     - FF
   * - ``clk_core``
     - functional
     - 239.4 ps
     - 158.0 ps
   * - ``hclk``
     - functional
     - 165.6 ps
     - 112.6 ps
   * - ``scan_clk``
     - shift
     - 265.8 ps
     - 172.2 ps

These means are midway between the early and late arrival, as the budgets
count them, and so lie below the late insertion figures of the clock
table. The sign-off timer gives 242.9 ps and 169.7 ps for ``clk_core`` and
``hclk`` at SS on the same layout; the router's timer, which writes the
views, sees a faster edge through the clock mux. The files carry the
router's figures, so that they agree with the views.

The Liberty views are written from the functional constraints of their
corner without the driving cells. Their check arcs carry the block's 5%
derates, but their clock-to-output arcs carry none. The parent must
therefore time them under a global derate of 0.95 early and 1.05 late on
cell and net delays and not on checks, which is what ``set_timing_derate
-early 0.95`` and ``-late 1.05`` alone give. The derates on the table macro
belong inside the block and are not applied again. Each input was signed
off driven by a ``BUFx4_ASAP7_75t_L`` and each output with a 4 fF load.
Every input other than the clocks and ``scan_en`` meets one buffer at its
pin, and every output is driven by a buffer that drives nothing else, so
a parent's driver and load change only the port's own arc.

``make handoff`` reads the folder back as a parent would. A wrapper with
the block's ports instantiates the LEF and the Liberty of each corner, the
clocks run at their periods, and the budgets count from a virtual clock
that is late by the mean arrival. The read-back fails on a read or link
error, on a port that has a path in the block but no arc in the view, on a
repeated arc set, and on an interface whose worst setup or hold slack
differs from the flat block's by more than 5 ps either way. The tolerance
covers the interpolation of the view's tables between the slews and loads
that they were sampled at, and the port wire that the view lumps into one
capacitance. On the released layout the largest difference was
0.6 ps (stash output setup at SS). A copy of the slow view with one hold arc taken out is seen to
fail it (``make check-readback-case``).

Not checked by the block
------------------------

* The ingress segment rules other than the first-beat flag. A segment that
  breaks them gives wrong offsets or lines with no error flag.
* The TCP stream itself (checksums, windows, sequence validity) and the
  stash target written by INIT, which is copied as given.
* Header bytes other than the length and the key length, which are copied
  unread, and the rest of a key cut by a segment edge, which the serving
  core reads from the payload.
* Timing between the ports and the neighbours, the top-level clock
  latency, and the parent's share of the static drop. These are checked
  at the top level with the hand-off views. The views are read back in a
  wrapper against the block's own figures, but no parent level has yet
  used them.
* Scan patterns and fault coverage. The block is checked by a shift
  simulation through each chain only.
