Aplite-HSE design plan
======================

Aplite-HSE is the record header stash engine behind one 400G port of the
DPU. It takes segment data of 256 offloaded connections from the TCP
offload engine, one 512-bit beat a cycle, and finds each RPC record
boundary in each connection's byte stream. Each record's header and key
leave as one 64-byte line on the stash port, and the segment data leave
unchanged, with their stream offset, on the payload stream. What is seen
at the ports and registers is specified in the Aplite-HSE interface. This
plan gives the pipeline, the connection state, resets and scan, the clock
tree, the floorplan, and the derivation of the main sizes and margins.

The block is one flat level in ASAP7 and closes at 1.0 GHz at SS (0.63 V,
100 C). We planned about 50,000 standard cells and eight SRAM macros. The
parameter ``RECORD_LANES`` sets how many record boundaries one pass of the
tracker resolves. Two lanes hold line rate for records of 32 bytes and
longer, one lane for records of 64 bytes and longer. Trial synthesis gave
69,696 cells with two lanes and 58,934 with one, so releases 1.0 to 1.4
are built with one lane, the nearer of the two to the planned size.
Releases 2.0 and 3.0 are the two-lane build of the same RTL.

Pipeline
--------

Cycle 0 is the edge at which a beat is taken on the ingress port. One beat
moves through each stage per cycle. The stages and what their registers
hold are:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - stage
     - unit
     - registers hold
   * - S0
     - ``hse_ingress``
     - The ingress inputs, registered at the port, in a two-entry skid
       register, and the segment state (inside a segment, beat index, beat
       sequence ``ing_seq`` + 64 x index). A first beat issues the table
       read and the forwarding compare, whose result is registered.
   * - S1
     - ``hse_conn_table``, ``hse_window``
     - The state read register (the entry after the bank mux and the
       forwarding select), the registered bypass select and the one-entry
       holding register. The window (beat k and beat k+1) with, for each of
       the 64 byte offsets, where a record starting there would end and
       whether it is malformed.
   * - S2
     - ``hse_tracker``
     - The state update register (the loop), the parse register (beat, up
       to ``RECORD_LANES`` lane records, one split record or notice), the
       table write register and the counter increments.
   * - S3
     - ``hse_extract``, ``hse_extract_split``, ``hse_payload``
     - Header and key after the 8-byte shift, one set per lane and one for
       the split record. The payload beat in its output slice.
   * - S4
     - ``hse_extract``, ``hse_extract_split``
     - Header and key after the 1-byte shift, the key masked to K bytes and
       to the bytes present.
   * - S5
     - ``hse_stash_build``
     - Assembled lines in the line buffer of 2 x ``RECORD_LANES`` + 1
       entries (three at one lane), and the pipeline enable.
   * - S6
     - ``hse_stash_out``
     - Two lines in the two-entry output slice on ``stash_*``.

A record whose header and key lie in one segment reaches the stash port
seven cycles after its first beat is taken, plus one beat of look-ahead.
That is 8 cycles against the limit of 11, with beats back to back, no
second pass and both outputs ready. The payload beat leaves from S3, so
the beat that holds a record's header byte 0 leaves before its line.

Look-ahead
~~~~~~~~~~

A record that starts near the end of a beat needs the next beat's bytes
for its length and its key. The window therefore holds beat k together
with beat k+1 of the same segment, zero past the segment end. A record
starting at byte 63 uses 47 bytes of beat k+1. A beat that is not the
last of its segment leaves S1 only when S0 holds the next beat. Without
this rule an ingress gap would let S1 build lengths from an empty S0, and
all later boundaries of the connection would be wrong.

Multi-pass
~~~~~~~~~~

One pass of S2 resolves up to ``RECORD_LANES`` record starts plus one
split record or one notice. A beat with more passes through S2 again. The
decision to repeat is the loop's own output, and it stops the S1-to-S2
register through one clock gate, so the gate's enable path is timed
inside the loop's cycle. The payload beat leaves on the first pass only.
Each extra pass holds the pipeline for one cycle, and ``ing_tready`` falls
once the two-beat ingress register is full.

With one lane a 64-byte beat of records of 64 bytes and longer has at
most one start, and the line of a header completed from the entry rides
in the split slot. Such records therefore never hold the ingress. The
line buffer in S5 has three entries, takes up to two lines a pass (the
lane's and the split slot's) and sends two a cycle, which absorbs the
extra line at each segment edge. Shorter records take one more pass for
each further start in a beat, so 32-byte records take two passes a beat
and 16-byte records four. With two lanes the same holds for records of
32 bytes and longer, with a five-entry buffer that takes three lines a
pass.

Back-pressure and stage clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stalled output holds S1 to S6 once the line buffer or the payload slice
behind it is full. ``hse_stash_build``
drives one registered enable, ``pipe_en``, which is low early enough that
nothing in flight from S1 to S5 can overflow the line buffer or the
payload slice. The enable drives stage clock gates (``hse_clock_gate``)
instead of a mux ahead of each flop. While it is low the S0 skid keeps
taking beats up to its two entries, and the output slices keep draining
to the ports.

``stash_tready`` and ``pay_tready`` drive the load selects of their output
slices directly, through a buffer tree and one mux level. A registered
ready cannot tell whether the beat on the port was taken. Everything else
sees a registered copy of each ready.

Every flop sits behind exactly one leaf clock gate, enabled by its stage
or tied high. This keeps one gate depth for all port register groups.
A gate's enable is forced high while its domain is in reset, so
that flops behind it see the reset edges.

Table read, holding register and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first beat of a segment drives the read address in S0. The macros take
it at the next rclk edge, and the read data pass the bank mux and the
forwarding select into the state read register at the end of S1.

A read issued when a hold follows would overwrite the state of the beat
still in S2. Its data are captured instead in a one-entry holding
register, after the forwarding select, and enter the state read register
when the pipeline moves. S0 issues no further read while the holding
register is full.

Every write is forwarded until a read issued after it can see it. rclk is
clocked early, so a read does not see the write that the macros take at
its own edge. Three writes can be pending when a read issues:

* the next state being computed in S2,
* the table write register,
* the write that the macros take at the read's own edge.

The compare of the read's connection against these three runs in S0 and
is registered. In S1 a one-hot select takes the newest matching entry,
from the register it has moved to by then, in place of the table data.
A segment that directly follows one of the same connection takes the
state update register through the bypass mux in S2, with its select
compared in S1 and registered. The design therefore does not
depend on the macros' read-during-write behaviour.

Commands in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

A command is applied between segments. Once one is pending, ingress stops
after the next segment end. A first beat already taken at that time waits
in S0 without issuing its table read until the command is applied. It
would otherwise either wait in S1 for a second beat that cannot arrive, or
have its read overtaken by the command's write. The tracker waits until no
segment is between S1 and the table write, then writes or reads the entry
and releases ``ing_tready``.

Connection state
----------------

The table holds 256 entries of 256 bits in eight ``fakeregfile_128x64``
macros (two-port, 128 words of 64 bits) behind the wrapper
``hse_sram_2p``. Bit 7 of the connection index selects the bank and bits 6
to 0 the row. Each bank is four macros side by side. Both ports run on
clk_core. The field layout is the one that READ returns, given in the
Aplite-HSE interface, section Connection entry. A 256-bit valid vector in
flops, cleared by the core reset, says which entries are in use, so the
macros need no reset. An entry is written at the last beat of each segment
and by INIT and RESYNC. DISABLE clears only the valid bit.

Sequence tracking and framing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracking rules are those of the Aplite-HSE interface, sections Record
framing and Sequence tracking. In short, a segment at the expected
sequence is parsed, one ahead of it is placed unparsed and starts or
widens the single out-of-order range, and duplicates are placed and
counted. A second disjoint range, an overlapping segment, a malformed
record, or a record starting inside a skipped range puts the connection in
resync until the serving core writes RESYNC.

Two points of those rules were decided in the second reading of this
plan:

* When the expected sequence jumps over the range while a header is held
  split, the held bytes belong to a record that continues in the unparsed
  range. The tracker sends a notice with that record's start sequence,
  drops the held bytes and enters resync.
* In resync the expected sequence follows the furthest segment end seen,
  including the segment that caused the resync, and the range is dropped.
  A RESYNC is accepted only within 2^24 bytes ahead of it, and without
  this rule the window would be left behind for good.

Split headers
~~~~~~~~~~~~~

A record whose header is cut by a segment edge keeps its 1 to 15 header
bytes in the entry, and the next in-order segment of the connection
completes it. A length field cut by the edge is completed only from the
bytes held in the entry, never from the previous beat, because a
duplicate or an ahead segment of the same connection can come between.
With four or more bytes held, L is known, and bytes left holds L less the
held count. With fewer, S1 prepares the part of L that comes from the new
beat's first bytes for each possible held count, and S2 finishes it with
a small mux on the held bytes. This keeps the completion out of the loop's
long path. A key cut by the edge is not stored.

Resets
------

Each reset asserts asynchronously and releases through two flops of its
own domain (``hse_reset_sync``). All other flops use a synchronous reset,
because the ASAP7 scan flops have no reset pin. Each domain's reset state
is also carried into the other domain through a two-flop synchronizer, so
a reset of either domain clears both ends of each handshake between the
clocks. ``ing_tready``, ``stash_tvalid`` and ``pay_tvalid`` are their
registers ANDed with the raw ``rst_core_n``, so no beat is taken or
offered at the edge where a core reset begins, nor at the first edge of a
power-up reset, where the registers still hold their start state. For the
same reason ``ahb_hreadyout`` is forced high and ``ahb_hresp`` low while
the raw ``hresetn`` is low. While a domain
is in reset its ports accept nothing. The outcome of each reset alone is
given in the Aplite-HSE interface, section Resets.

Each reset must be held low for at least 16 ns, with both clocks running.
The slowest thing a reset must clear is the far end of a handshake in the
hclk domain.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - what must happen while the reset is low
     - rst_core_n
     - hresetn
   * - own synchronous flops cleared (first edge)
     - 1 ns
     - 2 ns
   * - flops behind stage gates cleared (gate enable forced at the first
       edge, flops at the second)
     - 2 ns
     - 4 ns
   * - other domain sees the reset (input sampled, two synchronizer flops)
     - 6 ns (hclk)
     - 3 ns (clk_core)
   * - other domain clears its end of each handshake (one more edge)
     - 8 ns
     - 4 ns
   * - a request already in flight flushed from the receiving synchronizer
     - 8 ns
     - 5 ns

Both resets have done all they must after 8 ns. The 16 ns minimum
(16 clk_core cycles, 8 hclk cycles) doubles that to cover the phase
between the clocks and skew on the reset inputs, and it is far longer
than the one receiving period that a two-flop synchronizer needs to catch
a pulse. No pipeline needs draining, because its contents are discarded.
After the release the core synchronizer needs two edges, and
``ing_tready`` rises within 4 cycles.

In shift mode ``scan_mode`` holds both synchronized resets inactive.

Scan
----

Mux-D scan flops (SDFH) replace the plain flops after the floorplan, and
16 chains are stitched by location after the first global placement. Once
the clock tree is built they are stitched again, leaf by leaf: each chain
walks the flops of one leaf net by placement before it moves to the
nearest next leaf, and a leaf clocked more than 2 ps later than the last
costs 20 um of link a ps, so that links between leaves mostly run from a
later clock to an earlier one. This took the links between leaves from
8,981 to 881 and the scan wire from 20.2 to 34.3 mm. The hclk flops
(929, and 928 before release 1.4) take one chain of their own, and the clk_core
flops the other fifteen (1,130 to 1,131 each at one lane, 1,267 to 1,268
at two), so no chain crosses a domain and no lockup latch is needed. A
load takes 11.3 us at 100 MHz at one lane and 12.7 us at two. Within a
chain, flops are stitched leaf gate by leaf gate to keep shift hold paths
between neighbours under one gate.

In shift mode ``scan_mode`` makes ``scan_clk`` the root of both trees and
``scan_en`` opens the clock gates through their test enable.

The reset synchronizer flops are left off the chains. They are the only
flops with an asynchronous reset, and the kit has no scan flop with one.
In shift mode their outputs are forced inactive by ``scan_mode`` anyway,
so they could be neither set nor observed, and a value shifted through
them would assert the internal resets in the middle of a load. No chain
ends on the first stage of a synchronizer, because ``scan_out`` follows
the last flop of its chain in functional mode too, and a synchronizer's
first stage can go metastable.

Clocks
------

clk_core clocks the data path, the tracker and both ports of each macro,
about 12,000 flops and 16 macro clock pins. hclk clocks the AHB-Lite slave
and the counter snapshots, about 1,500 flops. In shift mode scan_clk
clocks all flops. Each domain has a root mux, ``hse_clock_mux``, built
from kit NAND2 cells, two on each clock path, because ASAP7 has no mux
cell. It is placed next to the clock pins and drives the tree.

Insertion budget
~~~~~~~~~~~~~~~~

The insertion delay may not exceed 350 ps at any clk_core or hclk sink,
because the top-level tree delivers clk_core to this block and to both
neighbours at one latency. We budget the clk_core tree for 320 ps at SS,
which leaves 30 ps for the spread about the mean. The tree is a
double-width trunk from the clock pins on the south edge to the core
centre, an H-tree of four buffer levels, and leaf clock gates. The stage
gates are cloned as leaf drivers in place of a last buffer level.

.. list-table::
   :header-rows: 1
   :widths: 18 38 16 14 14

   * - stage
     - cells and wire
     - fanout
     - estimate (ps)
     - budget (ps)
   * - root mux
     - two NAND2x2 (SLVT) in series
     - trunk driver
     - 39
     - 45
   * - trunk
     - BUFx24 (SLVT), 84 um at double width
     - 1 buffer
     - 45
     - 55
   * - level 1
     - 1 BUFx24 (SLVT), H of 200 um at double width
     - 4 buffers
     - 51
     - 60
   * - level 2
     - 4 BUFx16f (SLVT), 100 um each at double width
     - 4 buffers
     - 33
     - 40
   * - level 3
     - 16 BUFx16f (SLVT), 50 um each
     - 4 buffers
     - 30
     - 35
   * - level 4
     - 64 BUFx16f (SLVT), 50 um each
     - 8 leaf gates
     - 32
     - 40
   * - leaf gates
     - about 500 ICGx5 (SLVT), 60 um each
     - about 24 flops
     - 39
     - 45
   * - total
     -
     -
     - 269
     - 320

Cell delays are read from the ASAP7 SS Liberty at 30 ps input slew and the
load in the table (flop clock pin 0.46 fF, ICGx5 clock pin 2.2 fF, BUFx16f
input 2.3 fF). Wire delays are Elmore estimates with the platform's clock
wire RC of 51 ohm and 0.145 fF a micron, with half the resistance at
double width. The 51 ps between estimate and budget covers detours, the
macro clock pins (25 fF each) and placement. Note that ``hse_clock_gate``
instantiates ICGx2 (LVT), which needs about 70 ps at a leaf load, so the
clones must be sized up to ICGx5 with SLVT to hold this budget.

The hclk tree is smaller (the same mux, three buffer levels and leaf
gates) and sits near the registers in the west of the core. By the same
figures it comes to about 200 ps at SS, and as built it came to 165 ps.
In shift mode ``scan_clk`` reaches both trees, so the command crossing
launches from the hclk tree about 75 ps before the clk_core tree captures,
and its 168 shift-mode paths take hold buffers. We tried a chain of four
BUFx4 delay buffers ahead of the hclk tree, which brought its mean 7 ps
past clk_core's (run 13). That moved the problem to the other direction:
the counter snapshot copies some 1,000 bits from clk_core registers into
hclk registers, and with the two trees level, the skew between them cost
hold buffers in both directions: 770 in the snapshot copy and 429 in the
command crossing, against 44 and 231 in release 1.0. The hclk tree
therefore stays early, and the command crossing keeps its hold buffers.

As built (run 08, sign-off parasitics), the clk_core tree reaches its
sinks at 265.4 ps on average and 290.0 ps at worst at SS, and the hclk
tree at 187.7 and 190.3 ps. The worst sinks are ordinary flops 24.6 ps
after the mean, so the 320 ps budget holds with 30 ps to spare. In the
two-lane layout the worst sinks were the macro write clocks, 65 ps after
the mean behind their own buffers, at 337 ps.

Port registers and useful skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port registers must lie within 80 ps of each other. Every port register
group sits behind one leaf gate, at the same depth as all other flops. The
trunk ends at the core centre, and the ingress registers on the west and
the output slices on the east are each 56 um from it, so both sides see
the same branch length. We aim for each port register within 25 ps of
the mean at SS. Port budgets count from the mean clock arrival at the
registers.

The tree builder left the port registers over 40 ps at SS: the stash
output registers 12 to 24 ps early, the second ingress slot 5 to 15 ps
late, and the flops at the ends of the scan chains, which face the scan
ports, anywhere in the tree. After the tree and the new scan order, each
leaf of port registers is judged by its mean offset at SS. A clock gate
whose port registers sit more than 8 ps late on average, or the driver of
such a leaf where no gate is above it, hangs one level higher on a buffer
of its own (BUFx12f), placed next to the driver of the net it joins, as
the macro clock pins do. A leaf more than 9 ps early, half the delay of a
BUFx4 at a leaf driver's input, gets one ahead of its driver. In run 13, which left the scan ports out, the data-port
registers came to within 16.1 ps at SS, but the chain ends set the spread
at 40.3 ps.

Useful skew is applied only to internal flops and macro clock pins, and
stays within the cap. The first schedule clocks each macro's rclk about 50
ps early. This costs nothing against the cap, adds margin to the read
path, and covers the macros' 50 ps address hold without buffers. wclk
stays at the mean, so a read and a write of one row at one nominal edge
happen in a fixed order, and the forwarding covers that case anyway.

Each macro clock pin has a buffer of its own, placed next to the driver of
the tree net that it hangs on, so that net gains only a short stub and the
buffer drives the wire to the macro. That buffer stands in for one tree
level. wclk's buffer hangs one level above the input of the nearest
ungated leaf driver and rclk's one level higher. A second level early for
rclk would reach the upper nets of the H-tree, which feed thousands of
flops, so the early offset was left at one level.

The skew schedule report lists every macro clock pin and each flop given
an offset, the offset, and the slack on both sides of it at SS and FF,
with the hold-buffer share of cell area and the tree's own spread. The
schedule as designed and as built (run 08):

.. list-table::
   :header-rows: 1

   * - sinks
     - designed
     - built, SS
     - built, FF
   * - wclk, 8 macro pins
     - at the mean
     - -10.0 to +3.4 ps
     - -3.7 to +9.8 ps
   * - rclk, 8 macro pins
     - about 50 ps early
     - 31.5 to 40.5 ps early
     - 10.9 to 22.0 ps early
   * - flops with an offset
     - none
     - none
     - none
   * - port registers, clk_core
     - within 25 ps of the mean, 80 ps spread at most
     - spread of 42.3 ps
     - spread of 30.7 ps
   * - all other clk_core sinks
     - within the tree's skew target of 30 ps
     - -26.5 to +24.6 ps
     - -18.9 to +16.9 ps
   * - hclk sinks
     - within the tree's skew target of 30 ps
     - -3.4 to +2.6 ps
     - -4.5 to +2.8 ps

rclk is early by 32 to 41 ps at SS rather than the planned 50, which is
one level of the tree at this size. The read paths that it launches keep
93.6 ps of setup slack or more at SS, and the paths that it captures keep
59.3 ps of hold slack or more at FF (16.8 ps at wclk). The port registers
spread over 42.3 ps, more than the 25 ps each side that we aimed for, and
inside the 80 ps that the requirements allow.

Since release 1.3 a last fix stage also works on the extracted wires. The
tree stage balances port registers on estimates, and a few lone ones can
end late once routed (in run 16, a chain's last flop on a leaf at the end
of a long tree wire). A port register more than 11 ps after the mean at SS
moves to the nearest leaf, within 30 um, of the same clock gate, one of
its copies or the same ungated tree, that arrives at most 9 ps after the
mean. A full leaf gives back its nearest register that takes or drives no
port, so no leaf grows past the cluster size.

Timing budgets
--------------

The timing corners are SS (0.63 V, 100 C) for setup and FF (0.77 V, 0 C)
for hold, with 5% OCV derates on cells and nets, 10% on the macros, 30 ps
setup and 8 ps hold uncertainty. Flop figures are those of SDFHx1 in the
ASAP7 Liberty, at 40 ps clock slew and 2.9 fF for SS, and at 20 ps and
1.4 fF for the least clock to QN at FF:

.. list-table::
   :header-rows: 1

   * - SDFHx1
     - LVT
     - SLVT
   * - clock to QN, SS
     - 77 ps
     - 62 ps
   * - setup on D, SS
     - 25 ps
     - 21 ps
   * - clock to QN, FF, least
     - 33 ps
     - 27 ps
   * - hold on D, FF
     - 5 ps
     - 6 ps

State loop
~~~~~~~~~~

The loop is one cycle. It runs from the state update register through the
bypass mux, the sequence compare, two dependent 64-way selects of record
ends (the bytes-left subtract and the boundary walk), and the next-state
mux, back to the update register. The re-pass decision leaves it as the
enable of the S1-to-S2 clock gate. Nothing else enters the loop.

The loop's flops share the tree down to their leaf gate, so the derate on
their clock paths is a few picoseconds and stays in the margin. Its logic
then has:

.. math::

   \frac{1000 - 30 - 25}{1.05} - t_{CQ} = 900 - 77 = 823\ \text{ps}

with LVT flops, and 838 ps with SLVT flops. We plan on about 830 ps. The
bypass mux, the two selects and the next-state mux come to about 745 ps in
LVT, which leaves little margin. The loop is therefore synthesized and
timed alone at the first synthesis, with SLVT allowed, before
``RECORD_LANES`` is fixed.

SRAM read path
~~~~~~~~~~~~~~

The read path starts at rclk and ends in the state read register. The
macro has a typical view only, so its access is taken with 10% added.
These figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part
     - ps
   * - access, 218 ps in the macro's Liberty, plus 10%
     - 240
   * - macro pins to the tracker, about 30 um, one BUFx4
     - 45
   * - bank mux (AO22x2, select registered)
     - 44
   * - forwarding and holding select, one-hot of five (AO222x2, then OR2)
     - 92
   * - 5% derate on the logic and wire after the macro
     - 9
   * - setup and uncertainty
     - 55
   * - total
     - 485

With rclk at the mean this leaves about 515 ps, and about 565 ps with the
early rclk. The read address has the rest of S0 less 50 ps for the early
edge and the macro's 50 ps setup, which the short path from the S0
register meets.

Port budgets
~~~~~~~~~~~~

The specification's port budgets are the time taken outside the block,
counted from the mean clock arrival. What remains inside, for an input, is
the cycle less the budget, the uncertainty and the register's setup,
divided by the derate. For an output the clock to QN is taken off as well.
Inputs are registered before any logic except the two ready inputs, and
outputs are driven by registers.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - path
     - cycle
     - budget
     - inside the block
   * - ingress inputs to the S0 register
     - 1000 ps
     - 400 ps
     - 519 ps of buffer and wire
   * - ``ing_tready`` register and reset AND to the port
     - 1000 ps
     - 400 ps
     - 466 ps
   * - ``rst_core_n`` to ``ing_tready`` (combinational)
     - 1000 ps
     - 200 + 400 ps
     - 352 ps
   * - ``rst_core_n`` to ``pay_tvalid`` (combinational)
     - 1000 ps
     - 200 + 450 ps
     - 305 ps
   * - ``rst_core_n`` to ``stash_tvalid`` (combinational)
     - 1000 ps
     - 200 + 550 ps
     - 210 ps
   * - ``hresetn`` to ``ahb_hreadyout`` and ``ahb_hresp``
     - 2000 ps
     - 400 + 900 ps
     - 638 ps
   * - payload slice to ``pay_*``
     - 1000 ps
     - 450 ps
     - 418 ps
   * - ``pay_tready`` to about 1,200 slice selects
     - 1000 ps
     - 450 ps
     - 471 ps
   * - stash slice to ``stash_*``
     - 1000 ps
     - 550 ps
     - 323 ps
   * - ``stash_tready`` to about 2,300 slice selects
     - 1000 ps
     - 550 ps
     - 376 ps
   * - AHB-Lite inputs
     - 2000 ps
     - 900 ps
     - 995 ps
   * - AHB-Lite outputs
     - 2000 ps
     - 900 ps
     - 942 ps
   * - scan ports in shift mode
     - 10 ns
     - 20%
     - about 7.5 ns

The stash side is the tight one. Its slice sits against the east edge, and
the ``stash_tready`` tree of about six buffer levels and the mux level
(about 265 ps at SS) fits in 376 ps only if it starts at the pin. The
ready trees are the only input paths timed into logic, and they are
placed from the pins inward.

Hold buffers
~~~~~~~~~~~~

Hold must be clean at SS and FF, with hold buffers under 8% of cell area.
At an estimated 7,500 um2 of cells that is 600 um2. The sources we expect
are estimated below, sized with HB cells at their FF delay (HB1xp67
16 ps, HB2xp67 23 ps, HB3xp67 29 ps).

.. list-table::
   :header-rows: 1
   :widths: 52 18 15 15

   * - source
     - pins
     - cell
     - um2
   * - macro write pins (50 ps hold in the typical view, wclk at the mean)
     - 576
     - HB3xp67
     - 50
   * - input ports (minimum delay 0 at the mean, late port registers)
     - about 750
     - HB1xp67
     - 44
   * - short paths into flops given late offsets, mostly the extract
       shifters next to the macros
     - about 4,500
     - HB2xp67
     - 330
   * - scan shift links between leaf gate groups
     - about 1,000
     - HB1xp67
     - 58
   * - total
     -
     -
     - 482 (6.4%)

Most of the budget goes to useful skew. Each late offset on a capture flop
costs hold margin on whatever launches into it, so we give offsets only
where setup needs them and check the hold side at FF before adding more.

As built, the released layout (run 11) has 11,328 hold buffers of 732.2
um2 (5.91%), timed one by one in the hold-buffer report. Against the
sources above:

.. list-table::
   :header-rows: 1
   :widths: 52 18 15 15

   * - source, as built
     - buffers
     - planned um2
     - built um2
   * - macro input pins
     - 197
     - 50
     - 12.4
   * - input ports into ingress
     - 1,753
     - 44
     - 144.8
   * - register to register data paths
     - 1,438
     - 330
     - 87.1
   * - scan shift links
     - 7,856
     - 58
     - 482.9
   * - register to output port
     - 84
     - 0
     - 5.0

The scan links are the surprise: a flop's output straight into its
neighbour's scan input meets hold at FF by itself, but not by the 12 ps
margin to which the flow repaired, and 5,641 of them took a buffer for that
margin alone. The input ports took three buffers a bit where one was
planned. Where each buffer sits and why is set out in the release notes
(Aplite-HSE releases, section Release 1.0).

Hold margin
~~~~~~~~~~~

The margin covers what the flow's timing reads better than sign-off's on
the same layout, endpoint by endpoint (run 12). The routed layout is
extracted as sign-off extracts it, so the parasitics are the same. What
remains is the timer. With both corners loaded, the input budgets count
from one register for both corners, which at FF read the ingress inputs up
to 4.6 ps better than sign-off. We add 1.4 ps for the ECO's new wires,
which are timed before they are routed, and repair hold to 6 ps on the
extracted layout only. The tree and routing stages repair to 0 ps on their
estimates, which scatter by -15 to +35 ps about a mean of 0.4 ps, so a
margin there buys buffers that routing does not need. On the layout of
run 13 the flow read at most 2.6 ps more than sign-off at FF, and its worst
hold slack (6.0 ps) was within 2 ps of sign-off's (5.9 ps in func mode,
4.0 ps in shift mode).

The ECO stage first removes every hold buffer whose paths keep the margin
and 2 ps more at both corners in both modes without any hold buffer on
them, then repairs what misses the margin.

Release 1.1 (run 14) carries 1,543 hold buffers of 121.7 um2 (1.03% of
cell area): 1,058 on the ingress inputs, 94 on the macro input pins, 85 on
the command crossing in shift mode, 20 on scan links, and 201 that no
path needs on the sign-off parasitics. The release notes give the reasons
(Aplite-HSE releases, Release 1.1, section Hold buffers).

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the main flavour. SLVT is used on the clock tree, the state loop,
the read path and the ready trees, and by repair after placement, with at
most 25% of cells. At the 58,934 cells of synthesis that is 14,733, and
more once the tree and repair have added theirs.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - planned SLVT use
     - cells
   * - clock trees (muxes, about 90 buffers, about 560 leaf gates)
     - 650
   * - state loop and the S1-to-S2 gate enable
     - 2,500
   * - bank mux and forwarding select
     - 600
   * - ``stash_tready`` and ``pay_tready`` trees
     - 150
   * - total planned (8%)
     - 3,900
   * - left for repair (17%)
     - 8,600

Size
----

The size is set by the lane count, and the one-lane netlist is the
released one. It has 58,934 cells, 17,734 of them registers, and 9,442 um2
of standard-cell area, 18% over the planned 50,000 cells. Scan adds
1,292 um2 on top, with every DFFHQN counted as the SDFH that replaces
it. Cells are counted by unit with ``scripts/unit_size.py``,
which gives a logic cell with a flat name to the unit of the registers
that it feeds.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - unit
     - cells
     - registers
     - um2
     - share
   * - ``hse_window``
     - 14,989
     - 4,005
     - 2,366
     - 25%
   * - ``hse_tracker``
     - 9,332
     - 2,075
     - 1,379
     - 15%
   * - ``hse_stash_out``
     - 7,364
     - 2,084
     - 1,151
     - 12%
   * - ``hse_payload``
     - 6,168
     - 1,865
     - 930
     - 10%
   * - ``hse_extract`` (the lane)
     - 4,665
     - 971
     - 707
     - 7%
   * - ``hse_stash_build``
     - 3,484
     - 1,615
     - 689
     - 7%
   * - ``hse_extract_split``
     - 3,272
     - 943
     - 524
     - 6%
   * - ``hse_conn_table``
     - 2,891
     - 1,040
     - 495
     - 5%
   * - ``hse_ingress``
     - 1,361
     - 1,288
     - 383
     - 4%
   * - counters, crossings, registers, resets
     - 5,408
     - 1,848
     - 820
     - 9%
   * - total
     - 58,934
     - 17,734
     - 9,442
     -

The window is the largest item. It works out, for each of the 64 byte
offsets of a beat, where a record starting there would end, with a 24-bit
adder each, so that the tracker's loop only selects. The two output
slices and the payload delay are register-heavy because they hold full
beats and lines. A second lane adds an extract lane, a wider tracker
pass and a larger line buffer, 10,762 cells in all. We neither pad the
design nor cut its function to move the count.

Floorplan
---------

The first synthesis sets the outline, from its cell area with the scan
flops counted and the eight macros, at 52% starting utilization and 1.5
times taller than wide. Our estimate before it was 7,500 um2 of cells and
2,250 um2 of macros (8.36 x 33.6 um each), for a core of about 112 um by
168 um. The one-lane netlist has 10,735 um2 of cells with scan and 2,247
um2 of macros, which gives 24,963 um2 at 52%. Rounded to whole rows of
eight, the core is 128.41 um wide and 194.40 um tall, and the die, with
2.16 um all round, 132.73 um by 198.72 um (26,376 um2).

.. code-block:: text

                     north
   +------------------+-------------------------+
   | bank 0, 4 macros |                         |
   +------------------+   extract lanes, split  |  stash build,
 w | ingress | window |                         |  line buffer,  e
 e | slice   | tracker|                         |  stash slice   a
 s |         |        +-------------------------+                s
 t |         |        | payload delay           |  payload slice t
   +------------------+ registers, CDC, counters|
   | bank 1, 4 macros |                         |
   +------------------+-------------------------+
        south: ahb_*, clocks (east of bank 1), resets, scan_*

Data flow west to east. Bank 0 is a row of four macros along the north
edge and bank 1 a row along the south edge, both in the west half. Each
macro is in R0 with its M4 signal pins on its west side, facing a channel
of 5.6 um. A row then takes 4 x (8.36 + 5.6) = 55.8 um of the 64.2 um
half.
The tracker sits between the rows, next to the window logic that feeds
its boundary walk. The extract lanes and the stash build take the east
half, with the stash slice against the east edge for its ready tree.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 28

   * - edge
     - ports
     - pins
     - place
   * - west
     - ``ing_*``
     - 636
     - middle, between the macro rows
   * - east
     - ``stash_*``
     - 1,170
     - upper part, in bit order
   * - east
     - ``pay_*``
     - 620
     - lower part, in bit order
   * - south
     - ``ahb_*``
     - 93
     -
   * - south
     - clocks, resets, ``scan_*``
     - 39
     - clock pins just east of the bank 1 row

Pins on the west and east edges use M4 and M6 on alternate tracks, which
gives about 18 pins a micron. The west edge between the macro rows has
about 120 um for 636 pins and the east edge 194 um for 1,790, so both fit
with room to spare. The clock pins sit where the trunk can run straight
north to the core centre.

Power grid
~~~~~~~~~~

Signals route on M1 to M7. M1 and M2 followpins and a sparse strap mesh on
M5 to M7 pick up the rails and the macros' M4 supply pins. M8 and M9 carry
only power, as a mesh fed at the ends of its straps on all four block
edges, where the parent mesh continues. This is pessimistic against bumps
over the block.

Static drop must stay within 2% per rail, which is 14 mV of the 0.7 V
typical supply. The eight macros at 2 mW draw 22.9 mA, and we estimate the
cells at about 9 mW (13 mA) at TT with the workload's activity, so each net
carries about 36 mA. This current is an estimate, which the first routed
run's power figure replaces. The sign-off check takes 0.401 ohm a square
for M8 and M9 and 6.3 ohm a V8 cut.

A uniform sheet with current I drawn evenly, fed along two opposite edges
of width W that are H apart, drops I R H / 8W at its centre line. Straps
of width w at pitch p for one net make a sheet of R = 0.401 p / w ohm a
square. For 14 mV each layer alone would need this fill w / p:

.. list-table::
   :header-rows: 1

   * - layer and feed
     - H
     - W
     - fill for 14 mV
   * - M9 (vertical), fed north and south
     - 168 um
     - 112 um
     - 0.193
   * - M8 (horizontal), fed west and east
     - 112 um
     - 168 um
     - 0.086

With both layers joined at every crossing and fed on all four edges, the
mesh is an anisotropic sheet. The series solution of the sheet equation
for this rectangle gives a centre drop of 0.97 mV divided by the fill,
when both layers have the same fill. A first grid of 1.6 um straps every
10.8 um on M8 and M9, over a sparse lower mesh, dropped 1.45% in a trial on
the placed floorplan, and its worst points were at the macros, where the
lower layers were too thin. The grid was therefore made denser:

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch for one net
   * - M1, M2 followpins
     - 0.018 um
     - every row
   * - M5
     - 0.12 um
     - 10.8 um (2.16 um over each macro)
   * - M6
     - 0.288 um
     - 5.4 um
   * - M7
     - 0.288 um
     - 10.8 um (4.32 um over each macro)
   * - M8, M9
     - 1.6 um
     - 5.4 um, VDD and VSS 2.7 um apart

M8 and M9 then have a fill of 0.296 (1.35 ohm a square for one net). At
36 mA, M9 alone fed north and south gives 9.1 mV by I R H / 8W over the
205 um core height, M8 alone 4.1 mV, and both fed on all four edges about
2.6 mV by the sheet model. The 1.1 um gap between VDD and VSS straps is
above the 1.0 um spacing for wide metal.

The grid was derived again for the one-lane outline of 128.4 um by 194.4
um, which keeps the aspect ratio of 1.5, so the sheet model's centre drop
is still 0.97 mV at 36 mA for a fill of 1. The requirements count 2 mW
for each macro. The sign-off power of the one-lane layout (run 07, at TT
with the workload's activity) is 99.3 mW, of which 60 mW falls in the
eight macros (the internal power of their typical view at the workload's
access rate, plus the 2 mW each) and 39 mW in the cells. Each rail then
carries 142 mA.

.. list-table::
   :header-rows: 1

   * - load
     - current
     - centre drop at a fill of 0.296
     - fill for 14 mV
   * - cells, and 2 mW a macro
     - 79 mA
     - 7.2 mV (1.0%)
     - 0.15
   * - as signed off, macros at their view's power
     - 142 mA
     - 12.9 mV (1.8%)
     - 0.27

The grid of the table above, unchanged, keeps 2% at both loads. It meets
the signed-off load with 8% more fill than it needs, and the 2 mW budget
with half the fill to spare. The sign-off check measured 11.9 mV (1.70%)
on the worse rail in run 07, against the model's 12.9 mV, with every
strap end on the four edges fed.

Spare cells
-----------

From release 1.3 the base layout carries spare cells, so that a late fix
can be made in metal alone. They sit in clusters on a regular grid, each
cluster a small set of the gates that the likely fixes need, with its own
tie cells. In the base every spare input is tied low and every output is
open, so the spares take no part in the function, the scan chains or the
clock trees.

Cluster mix
~~~~~~~~~~~

The fixes we expect are a counter or register field, a term of the
register read mux, and a state-machine or flag condition in the tracker,
the counters, the register file or the stash build. The mix of one
cluster follows from them.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Reason
   * - SDFHx1 (LVT)
     - 3
     - a register bit of a field or flag, in the design's own scan flop
   * - XOR2x1
     - 2
     - a counter's increment bit, a parity or compare bit
   * - XNOR2x1
     - 1
     - an equality bit of a compare
   * - NAND2x1, NOR2x1
     - 2 each
     - a condition term, and an enable or clear of a flag
   * - NAND3x1
     - 1
     - a three-way condition, such as a decode of a register address
   * - AOI21x1, OAI21x1
     - 1 each
     - a set-or-hold term of a flag in one cell
   * - AOI22x1, OAI22x1
     - 1 each
     - a two-way select in one cell, inverted
   * - AO22x1
     - 2
     - a read-mux term or, with an inverter on its select, a MUX2 (the kit
       has no MUX2 outside the barred weak cells)
   * - AND2x2, OR2x2
     - 1 each
     - a gated term without an inversion
   * - INVx1
     - 2
     - a select or polarity inversion
   * - INVx3, BUFx2, BUFx4
     - 1 each
     - a stronger driver for a fix with a larger load, or hold delay
   * - HB3xp67, HB4xp67
     - 1 each
     - hold delay on a new path, about 23 and 31 ps at FF
   * - TIEHIx1
     - 1
     - a constant one for a fix, its output open in the base
   * - TIELOx1
     - 3
     - the ties of the cluster's own inputs

Every cell is LVT, as the logic around it, since a metal-only fix cannot
change a cell's threshold. The hold cells are barred from synthesis and
placement as weak cells, but not from hold repair or a fix. A cluster
holds 31 cells and 3.8 um2, in three rows of about 4.7 um. Its 62 inputs
go on four TIELOs, at most 24 a tie: the flops' 12 inputs (D, SI, SE and
CLK) on the first, the gates' 50 on the other three.

The spares serve small fixes: a few flag or state bits, a field of up to
about eight bits from the clusters within 30 um, or a read-mux term a
bit. Twelve clusters (36 flops, 24 XOR2) stand in the counter and
register area. A new 48-bit counter, such as release 1.2's counter 9
with its 149 registers, is beyond them and needs an all-layer base.

Grid
~~~~

The cluster centres stand on a grid of 6 columns and 9 rows, evenly
spaced at 21.5 um in x and 20.6 um in y, so no two neighbouring clusters
are more than 30 um apart. The columns keep 8.8 um clear of the core's
west edge and 12.1 um of its east edge, clear of the dense columns of
port registers along those edges (release 1.1 had 561 flops within 4 um
of the west edge and 1,075 within 7 um of the east edge). Further in,
the ingress skid and stash registers spread among the logic, and the
outer columns stand among them. A grid point whose cluster would meet a
macro, its halo or its pin channel is left out. That removes the three
western columns' first two and last two rows, 12 of 54 points, which
leaves 42 clusters, 1,302 cells and 126 spare flops. Their area is
161.1 um2, about 1.3% of the cell area, inside the range of 1 to 3% that
we aimed for. They count in the utilization, and the outline stays the
locked one (core 128.41 x 194.40 um), so the floorplan's utilization
rises from 52.0 to 52.4% with the larger folded netlist.

The spare-cell report gives the largest distance from any row site to the
nearest spare flop, and for each spare flop the nearest clock leaves of
each domain. In run 16's layout the largest distance is 30.0 um (Manhattan,
cell centre to cell centre); the channels between the macros hold no row
sites, so they are not counted. The hclk logic (register file, command
and snapshot crossings) stands in the west, between the two macro banks.
Of the 126 spare flops, 28 in the ten clusters of columns 0 and 1, rows 2
to 6, serve it: their nearest hclk leaf is within 15 um or nearer than any
clk_core leaf. Column 2 lies east of the hclk logic.

Placement
~~~~~~~~~

The clusters are created at the placement stage, after global placement
and the first repair, set in rows about their centres and legalized
together with the logic. From then on they are locked. The gates, the
tie cells and the tie nets are also held with dont_touch, so that repair,
buffer removal and fill leave them as they are. Without the hold, repair
gave each tied flop pin a tie cell of its own. The flops are locked but
not held, because the tree builder stops on a held flop. A
spare has no timing path (its inputs are constant and its outputs open),
so no repair step resizes or moves it. The stage writes each spare's
name, cell, place and cluster as the plan of record, and an own check
holds the final layout to it.

Using a spare
~~~~~~~~~~~~~

A metal-only fix uses a spare as follows.

- Each input that the fix needs is cut from its tie by removing the wire
  from the tie net to that pin, and is wired to its new net. Inputs that
  the fix does not need stay tied. The tie cell stays, with its other
  loads.
- A spare flop's clock pin is cut from its tie and wired to a leaf net
  of its domain that has room under the cluster size of 24. The leaf is
  chosen by the clock gate of the registers that the fix extends: a
  leaf below that gate, or an ungated leaf with a spare AO22 as hold mux
  on D. The nearest leaf of a stage gate would hold a counter bit while
  the pipeline is held. The spare-cell report names, for each spare
  flop, the nearest leaf and the nearest ungated leaf of each domain.
  The new sink is an entry under the clock tree of the fix's [frozen]
  table.
- The flop joins the chain of a flop on the same leaf: it is wired between
  that flop and its successor (SI from the flop's QN, the successor's SI
  from the spare's QN), and its SE joins the scan enable net of that
  flop. Every SDFH inverts, so the chain's parity changes, which the scan
  trace reports.
- Hold on a new path is met with the spare hold cells, buffers and
  inverters of the nearest clusters, since a metal-only fix adds no
  cell. A new bit of the command or snapshot crossing needs about 42 to
  49 ps at FF in shift mode (its worst slack without hold buffers in
  release 1.2's hold-buffer report, plus the 6 ps margin). One cluster's
  two hold cells give about 54 ps.
- The fix then runs sign-off with its own configuration: equivalence
  against the new RTL, the [frozen] table with no cell added or moved,
  timing, DRC and LVS. The spare-cell, scan and clock checks read one
  list of the spares that the fix used (``USED_SPARES``). A used spare
  counts as a functional cell there: a used flop must be clocked and on a
  chain, and the scan trace and shift simulation must find it. The
  spare-cell check still holds a used spare to its planned place.

Scan and clocks
~~~~~~~~~~~~~~~

The mission's rule that ``scan_clk`` drives every flop in scan shift
holds for every functional flop. The spare flops are outside the function
until a fix uses them. Their clocks are tied low, so no clock reaches
them, and they are on no chain. The scan check and the clock check list
them separately from the functional flops.

Release 1.2 ECO
---------------

Release 1.2 adds counter 9 (KEY_SPLIT) and ID revision 2 to the routed
layout of release 1.1 as a functional ECO. The RTL, testbench and flow of
release 1.1 stay as they are, so ``make`` still rebuilds its database. The
RTL and testbench changes are patches in ``eco/``, applied to a copy under
``build/eco/src``. Since the later folds, release 1.1's sources are release
1.3's copy with these patches reversed (``make release-1.2``).

Where the count is made
~~~~~~~~~~~~~~~~~~~~~~~

RECORDS is counted at the tracker's S2 stage and reaches the counters'
increment register two edges later. The tracker decides KEY_SPLIT only at
the extract stage, from its own output register, so a count at S2 must
repeat the extract stage's test on the S2 window: the window byte at the
lane's offset and the whole offset logic behind it. Synthesized, that cone
was 1,332 gates, against a budget of 1,500 cells for the whole ECO.

We count instead as the pass enters S3's inputs, one edge after S2, and
feed the counters' increment register directly, so counter 9 enters the
increment register at the same edge as RECORDS and is copied by the same
snapshot edge. A new register (``parse_loaded``) marks the first cycle of a
pass at S3's inputs, so a stalled pass is counted once. The lane's flag is
the extract stage's own S3 input, and the split line's flag, which its
extract stage decides at S4, is given a stage early from the same inputs.
The count is exact with or without back-pressure.

Cone size
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - registers
     - gates
   * - synthesized patched netlist against release 1.1's
     - +149 (17,883)
     - +436 (59,519 cells in all)
   * - fan-in cones of the new registers in the patched netlist
     - 149
     - 344
   * - read merge, synthesized on its own
     - 0
     - 96
   * - added by repair on the ECO layout
     - 0
     - 12
   * - cells added to the layout (sign-off figure)
     - 149
     - 452

The new registers are the pass flag, counter 9's increment (2 bits),
carries (2), count (48), its core snapshot (48, on the three released
snapshot gates) and its hclk copy (48, on the released copy gate). Counter
9 takes the top indices of the packed counter arrays, so every released
register keeps its name.

The cone walk stops at ports, released registers and macros, and at the D
net of a released register whose function the patch keeps, which carries
the same function in both netlists. It does not stop at the read data
registers, which change, nor at a synchronizer's first stage, nor at the
split line's S3 inputs. Those settle about 1.0 ns after the clock at SS,
and the comparison and sum behind them missed setup by 33 ps in the first
trial, so the count takes its own copy of that logic from the registers.

Read path
~~~~~~~~~

Release 1.1 reads zero at COUNT9, and its ID differs from revision 2 in the
two low bits. The read merge ORs counter 9's copy into the released read
data at COUNT9 and sets ID bits 1:0 to 10, in front of each read data
register's D pin. The released read mux is left as it is, and no released
cell is removed.

Placement, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every released cell is locked while the new ones are placed and legalized.
A new cell starts at the mean of what it connects to, nets of more than 16
pins left out. A new register takes a leaf of its own clock branch (the
released clock gate above it, or the root mux), that of the nearest
released flop whose leaf has room: at most two new sinks a leaf or a
quarter more than the branch's even share, so no leaf is loaded much
beyond the tree's cluster of 24. It then sits beside that flop. A gate that
taps a released D net of a few pins sits beside the net's driver. After
legalization, the new cells of every path that misses 40 ps of setup slack
at SS on the placement estimate move to the last released cell ahead of
them. In the first trials without this step the count's increment missed
setup by up to 70 ps.

Each new register goes into the chain just ahead of the released flop whose
leaf it took, so every new link stays on one leaf, no chain mixes domains,
and the new registers spread over the chains: the longest clk_core chain
grows from 1,124 to 1,175 flops and the hclk chain from 880 to 928. A first
version put all 101 clk_core registers in one stretch ahead of one flop,
which made one chain 1,224 flops long and added 43 links between leaves of
different clock gates. A new register takes the scan enable net of the
nearest released flop whose net drives fewer than 32 pins, the enable
tree's limit.

Repair
~~~~~~

After routing the patch, the layout is extracted as sign-off extracts it,
and repair holds every released cell in size and place. It may size the new
cells and add buffers, to 35 ps of setup slack at SS and the release's
hold margin of 6 ps. The release's own finish stage then fills the rows and
writes the views.

Release 1.4 ECO
---------------

Release 1.4 adds STATUS bit 4 (ERROR_SEEN) and ID revision 3 to the routed
layout of release 1.3 as a metal-only ECO. Every cell of release 1.3 keeps
its master and place, and the new logic is made from the spare cells. The
RTL and testbench changes are patches in ``eco/error_seen/``, applied to a
copy of ``rtl/`` and ``tb/``. Release 1.2's patches stay where they are.
Once the release was folded into ``rtl/`` and ``tb/``, the ECO is made from
a copy of release 1.3's sources, which ``rtl/`` and ``tb/`` give back with
the lane define and these patches reversed, on the rebuilt release 1.3
layout (``make release-1.4``).

The logic
~~~~~~~~~

The patched RTL has one new register (``error_seen``) and changes the D
function of two read data registers (``ahb_hrdata[0]`` for the ID bit and
``ahb_hrdata[4]`` for STATUS bit 4). The released read mux stays. As in
release 1.2, the new terms are ORed in front of the two D pins, and the
flag's own next state is built beside them.

.. list-table::
   :header-rows: 1

   * - term
     - function
   * - set
     - an ERROR response starts (``access && refuse`` outside the register reset)
   * - clear
     - ``write_pending``, ``write_address`` = STATUS and ``ahb_hwdata[4]``
   * - hold
     - ``error_seen && !clear``
   * - flag D
     - register reset low and (set or hold)
   * - read base
     - ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready``, no ``ahb_hwrite``, ``ahb_haddr[11:4]`` zero
   * - ``ahb_hrdata[0]`` D
     - released D, or read base with ``ahb_haddr[3:2]`` = 0
   * - ``ahb_hrdata[4]`` D
     - released D, or read base with ``ahb_haddr[3:2]`` = 3 and hold

A read has ``ahb_hwrite`` low, so refuse is low and the flag's value after
the edge is the hold term. The read therefore takes hold, not the flag's D,
and the register reset stays out of the read data as in the RTL.

These terms are written as a small patch module whose inputs are released
nets. Each is found by query in the released database, not by its
generated name:

- the output of the released AND3 of the ``ahb_hsel``, ``ahb_htrans[1]``
  and ``ahb_hready`` port buffers (``access``), and the port nets of
  ``ahb_hwrite``, ``ahb_haddr[11:2]`` and ``ahb_hwdata[4]`` behind their
  input buffers;
- the QN nets of ``write_pending`` and ``write_address[11:2]`` (every SDFH
  has only QN, so the patch takes the complements);
- the D net of ``ahb_hreadyout``, which is low exactly when an ERROR
  response starts outside the register reset, so its complement is the
  set term with the reset already in it;
- the register domain's reset net, the output of the one gate that the
  reset synchronizer's QN drives (the AND with the inverted
  ``scan_mode``), high in reset;
- the released D nets of ``ahb_hrdata[0]`` and ``ahb_hrdata[4]``, which
  the patch takes as inputs and whose registers take the patch outputs.

Repair buffered most of these nets, with buffers and with inverters, so a
tap may take any copy that has an even number of inverters from the
source. The copy with a pin nearest the cone is taken.

Mapping and binding
~~~~~~~~~~~~~~~~~~~

The patch module is synthesized at the slow corner with only the gate
types of the cluster mix allowed, less AND2, OR2 and NAND3. Those stand
once in a cluster, and with every type allowed the patch took 10 OR2 and
6 AND2, so ten clusters. Without them it takes 11 NAND2, 11 NOR2, 6
INVx1, 2 AOI21 and 2 OAI21, which six clusters around the register file
hold. The flag's register is not in the module. It is a spare SDFHx1,
whose QN is the module's flag input and whose D is the module's flag
output.

A script binds each mapped cell to a free spare of the same master. The
cone's centre is the centre of the register file flops that the patch
taps or feeds, and a tap net counts at its pin nearest that centre, not
at its driver, which can be a port buffer at the die edge. Cells are taken
from the inputs towards the outputs. Each goes to the free spare nearest
the centre of the pins that it connects to and that already have a place,
and the script fails if that is more than 40 um away (a wire that long
costs under 10 ps at SS, and these paths have more than 300 ps of setup
slack). The flop goes to the free spare flop nearest the cone's centre.
The list of bindings, with each spare's cluster and its distance, is
generated, committed, and read by the spare-cell, scan and clock checks as
the used-spare list. A run that gives a different list fails until the
committed list is renewed.

Clock and scan
~~~~~~~~~~~~~~

The flag changes at any edge, so its flop takes an ungated hclk leaf. The
script takes the leaf of the register file flop nearest the spare flop
whose leaf has fewer than 24 sinks and no clock gate between it and the
root, traced back through the tree's buffers. The leaves of the register
file carry 5 to 11 sinks. The spare flop is put into that flop's chain just
ahead of it: the net that drove the flop's SI drives the spare's SI, and
the spare's QN drives the flop's SI. The spare takes that flop's SE net.
The chain is one flop longer and its parity changes.

Timing and hold
~~~~~~~~~~~~~~~

The register port has a 2 ns period and its inputs arrive 900 ps into it,
so the read terms have about 1 ns, far more than four or five gates need.
The tightest new paths are hold paths from the address ports, whose
minimum input delay is 0, to the two read data registers. Their decode is
four to five gates deep, about 40 ps at FF, against the 8 ps of
uncertainty, the hold time and the 6 ps margin. A path that misses is
mended with the hold cells, buffers or inverters of the nearest clusters
in a second binding round, never with a new or resized cell. The clock
leaf gains one sink, which moves its other sinks by well under a
picosecond.

Layers
~~~~~~

Only the touched nets are routed: the new nets, the tap nets that gain a
load, the tie nets that lose a spare input, the read data D nets, the
chain link, the SE net and the clock leaf. The router moves any wire it
meets, so it runs in a scratch session in which every other net is a
special net made of its released wires. A touched net that only gains
pins keeps its released wires and gets a new branch; a net that loses a
pin (a tie net, a read data D net, the chain link) is routed again whole.
The routes of the touched nets are then spliced into the edited layout,
and every other net keeps its lines as they are.

The router keeps a touched net's released wires only if they lie within
its layers, so it runs up to M7. A blockage on V5 over the die, open only
at the routed nets' own V5 vias, keeps every new wire on M2 to M5.

Against a special wire the router does not check line-end and corner
spacing, so the spliced layout is checked again with every net regular. An
untouched net in a violation joins the routed nets of the next round,
keeping its wires, and the router mends the spot there. The rounds stop
when the check is clean, and fail after five.

.. list-table::
   :header-rows: 1

   * - layers
     - in the ECO
     - reason
   * - cells (base layers)
     - unchanged
     - metal-only fix
   * - M1
     - mask unchanged
     - the base has no M1 signal wire; a new pin connection adds a VIA12,
       whose M1 lies inside the cell's pin, so the M1 mask stays as it is
   * - V1, M2 to M5, V2 to V4
     - change
     - the new branches and the routes of the nets that lost a pin
   * - V5, M6, V6, M7, V7 and above
     - unchanged
     - new wires stay on M2 to M5, and released wires of touched nets stay

The [frozen] check counts a via on both its metal layers, so each new
VIA12 counts as an M1 change there, though the M1 mask does not change.
M1 is therefore left out of the [frozen] layers, and an own check holds
the M1 mask of the final GDS to release 1.3's instead.

Sign-off
~~~~~~~~

The ECO has its own configuration with the same locked limits. Its
[frozen] table starts at release 1.3's final layout and keeps ports,
placement, base layers, clock tree, pins, pin order and outline, and the
layers V5 to M9. Its only exception is the used spare flop as a new clock
sink. Cells added, removed, moved and resized must each be zero, and
``nets_rerouted`` may not exceed the binding's touched nets and the
neighbours that the rounds took up.
Equivalence and the RTL check run against the patched RTL.

Two-lane derivative (release 2.0)
---------------------------------

Release 2.0 is the same RTL with two record lanes, as level
``aplite_hse_2l``. It carries release 1.4's function and resolves two
record boundaries a pass, so 32-byte records hold line rate as 64-byte
records do at one lane. Its design file defines ``HSE_RECORD_LANES`` as
2, and rtl/ keeps the one-lane default. Clocks, modes, resets, ports, the
constraints and the bench are those of the one-lane block. It is laid out
afresh on an outline of its own and signed off at the same limits as a
level of its own, with a cell ceiling of 140,000.

Size
~~~~

The first two-lane synthesis gives 70,672 cells and 19,951 registers, the
figures that the locked outline was derived from. Against release 1.4's
function at one lane (59,271 cells, 17,884 registers) the second lane
adds 11,401 cells:

.. list-table::
   :header-rows: 1

   * - unit
     - one lane, cells
     - two lanes, cells
     - two lanes, registers
   * - ``hse_window``
     - 15,135
     - 15,669
     - 4,005
   * - ``hse_tracker``
     - 9,246
     - 10,090
     - 2,116
   * - ``hse_stash_out``
     - 7,350
     - 9,107
     - 2,084
   * - ``hse_stash_build``
     - 3,278
     - 6,720
     - 2,671
   * - ``hse_payload``
     - 6,058
     - 6,246
     - 1,865
   * - ``hse_extract``, lanes 0 and 1
     - 4,575
     - 4,332 and 4,715
     - 971 each
   * - ``hse_extract_split``
     - 3,417
     - 3,432
     - 943

Both columns are counted by unit with ``scripts/unit_size.py``, the
one-lane one on release 1.4's RTL synthesized at one lane. The ingress
slice, the table, the counters, the crossings and the registers do not
change with the lane count and are left out. The second lane brings its
extract lane, a wider tracker pass, a line buffer that takes a line from
each lane and a stash slice with more lines in flight.

Outline
~~~~~~~

The one-lane rule applies unchanged. The netlist has 12,595 um2 of cells
with the scan flops counted (1,454 um2 of it for scan) and 2,247 um2 of
macros, 14,842 um2 in all. At 52% that is 28,543 um2, and in whole rows
of eight at 1.5 times taller than wide the core is 768 rows of 2,549
sites, 137.65 x 207.36 um. With 2.16 um all round the die is 141.97 x
211.68 um, 30,052 um2, which is also the specification's die-area goal.
The outline is set in the level's own layout settings, and later netlists
keep it.

.. code-block:: text

                     north
   +------------------+----------------------------------+
   | bank 0, 4 macros |  extract lane 1                  |  stash build
   +------------------+  extract lane 0, split           |  (both lanes),
 w | ingress | window |                                  |  line buffer,  e
 e | slice   | tracker|                                  |  stash slice   a
 s |         |        +----------------------------------+                s
 t |         |        | payload delay                    |  payload slice t
   +------------------+ registers, CDC, counters         |
   | bank 1, 4 macros |                                  |
   +------------------+----------------------------------+
        south: ahb_*, clocks (east of bank 1), resets, scan_*

- The arrangement and the pin edges are the one-lane block's: ingress
  west between the macro rows, stash on the upper and payload on the
  lower east edge, AHB-Lite, clocks, resets and scan on the south edge.
- The macro rows are placed again by the same rule. Each row takes
  4 x (8.36 + 5.6) = 55.8 um, rounded to the M5 track grid, from x =
  8.15 um, which leaves 9.5 um of the west half (68.8 um) east of the last
  macro. Bank 0 sits at y = 175.92 um and bank 1 at y = 2.16 um.
- The west edge between the rows gives 134 um for 636 ingress pins and
  the east edge 207 um for 1,790 stash and payload pins, at about 18 pins
  a micron on alternate M4 and M6 tracks.
- Both extract lanes take the tracker's S2 registers, the 1,024-bit window
  of the beat and the lane records, and feed the stash build, so the second
  lane belongs east of the tracker beside the first, in the north-east
  region. We place no fence: the global placer puts it by its connections,
  and the placement picture of each run colours the units so that a lane
  pulled away from its neighbours shows. In the first layouts both lanes
  spread over the middle of the east half, from about y = 40 to 190 um.
  The doubled fanout is the window's, into two lanes and the split head,
  and the routing congestion sits where the window data cross east, not at
  the macros.

Power grid
~~~~~~~~~~

The grid keeps the one-lane pitches and widths, so the sheet model scales
with the outline. The rectangle grows by 7% in both directions, which
leaves the drop of a uniform sheet with the same fill unchanged, and the
current grows with the cells. The two-lane trial of run 06, at 104.1 mW
against 99.3 mW for one lane, dropped 1.82% against 1.70%. With release
1.3's grid at 1.77% for one lane, we expect about 1.86% at two lanes, 0.14
points under the limit. The feed points move with the strap ends and are
written again from the grid stage for the level's configuration.

The 64-byte workload leaves the second lane idle, so the two-lane
configuration judges power and drop on the 32-byte run (104 mW in the
first layout against 101 mW). The first layout dropped 1.98% on VSS, 0.2
points more than expected, and the excess was local: the macro clock
buffers of bank 1 stood side by side at one tap, in one row between two
M5 straps, and drew their current through 10 um of one 18 nm rail. Placed
two rows apart, as the level's settings now ask, they share no rail.

Clock tree
~~~~~~~~~~

The tree has 19,028 clk_core sinks against 16,961 at one lane, and the
same hclk tree of 931. The leaf clusters stay at 24 sinks, so the H-tree
keeps its four levels and the leaves are about 12% more. Its wires grow
with the core by 7%, which adds about 5 ps at the trunk and the H. The
plan's budget of 320 ps at SS therefore holds with the one-lane tree's
structure, and the cap of 350 ps with 30 ps more.

The two-lane trial of run 06 reached 337 ps of insertion and a port
register spread of 28 ps. Both came from the tree's structure then, not
from the lane count:

- The 337 ps sat on the macro write clocks, 49 to 65 ps after the mean.
  Each wclk hung on a leaf net with a buffer placed at the macro, one
  level too many, with a long stub on the leaf. Since run 07 each macro
  clock pin has its own buffer placed next to the driver of the net it
  hangs on, wclk one level above the nearest ungated leaf driver's input
  and rclk one level higher.
- The 28 ps came from the stash output registers arriving 12 to 24 ps
  early and the second ingress slot late, with the chain-end flops
  anywhere in the tree. Since run 13 each leaf of port registers is
  balanced after the tree (a late gate raised one level, an early leaf
  given a buffer ahead of its driver), the chain ends count as port
  registers, and since release 1.3 the fix stage moves a lone late port
  register to an earlier leaf of its own gate.

We therefore aim for 320 ps and 25 ps with the release 1.3 tree, and read
the first tree's report before routing.

The first layouts measured 315 ps of insertion and a port-register spread
of 34.6 ps at SS. Two causes set the spread, neither of them run 06's. The
fix stage gave back port registers to the leaves that it relieved, since
it compared the database's escaped names with the timer's, and the
payload slice's gate, whose 26 leaves ranged from 0 to 15 ps late, stayed
in place at a mean of 7 ps. Give-backs now skip port registers, and at two
lanes a gate is raised once its port registers average 5 ps late.

Scan
~~~~

Sixteen chains as before. The clk_core flops split over 15 chains of
1,267 to 1,268 flops, against 1,130 to 1,131 at one lane, and the hclk
chain keeps its 929. Shift takes 1,268 cycles, 12.7 us at 100
MHz.

Spare cells
~~~~~~~~~~~

The grid is derived again for the wider core: cluster centres evenly
spaced between the clearances, so that no two neighbours stand more than
30 um apart. The one-lane limit of 23.5 um between centres gives 6 columns
at 23.35 um and 9 rows at 22.21 um here, whose diagonal neighbours stand
32.2 um apart, so the level limits the pitch to 21.5 um. That gives 7
columns at 19.46 um and 10 rows at 19.74 um. The twelve grid points over
the macro banks are left out, so 58 clusters of 31 cells remain, 1,798
cells with 174 spare flops. At the one-lane cluster area of 3.84 um2 a
cluster, that is about 1.6% of cell area, inside the plan's 1 to 3%. The
spare report fails if a row site off the macro rows lies more than 30 um
from a spare flop: the first grid gave 32.62 um, this one 27.11 um.

Timing and hold
~~~~~~~~~~~~~~~

The state loop and the bypass compare are the loop of one pass, whatever
the lane count, but the second lane widens the pass: the loop selects two
starts, and the bypass compare feeds both lanes' extract selects. The
two-lane trial of run 06 met +45.8 ps at SS with that pass, so we keep the
one-lane settings: setup margin 5 ps, hold margin 6 ps on the sign-off
extraction, and the same fix stage, whose setup margin alone rises.

The fix stage repairs setup to a margin above the project's +30 ps. At one
lane that is 40 ps, for the 8 ps that the flow's timer and sign-off's
differ by on single endpoints. At two lanes the worst paths are the stash
ready input's, whose budget counts from the register nearest the mean
clock arrival. The flow chooses that register in a session of both
corners before the parasitics are read, and sign-off at one corner on its
extraction: on run 22's layout the flow's choice took its clock 13.0 ps
before sign-off's, and the paths read +40.7 ps in the flow against +28.1
ps at sign-off. The two-lane margin is therefore 30 + 13 + 2 = 45 ps, which
brought sign-off to +36.1 ps in run 23 with the same tree and hold.

The macro read data reach only the bank mux, the forwarding select and
the state read and holding registers, at either lane count, so the paths
from rclk that hold repair sees at FF do not grow with the second lane.
rclk runs 32 to 41 ps early, which covers them as at one lane. Run 06
took 6.4% of cell area in hold buffers before the hold-buffer work of
releases 1.1 to 1.3; release 1.3 took 1.4%, and we expect about 1.5% at
two lanes, against the 8% limit and the 2.5% aim.

Constraints and bench
~~~~~~~~~~~~~~~~~~~~~

Both lane counts take the same SDC for each mode. Nothing in it depends
on the lane count: the ports, clocks, budgets and exceptions are the same.
The bench is release 1.4's, which reads the lane count from CONFIG. At
two lanes its 32-byte run checks the line rate and the 11-cycle bound,
and prints ``FIGURE short_ingress_gbps``.

Speed grade: clk_core at 1.1 GHz (release 3.0)
----------------------------------------------

The grade is release 2.0's two-lane block with clk_core at 0.909 ns, as
level ``aplite_hse_2l_1100``, for the same slot. Function, outline, pins,
grid and every other limit stay as release 2.0 has them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - grade
   * - clocks
     - ``clk_core`` 0.909 ns (func), ``hclk`` 2.0 ns (func), ``scan_clk``
       10 ns (shift); uncertainty 30 ps setup and 8 ps hold
   * - port budgets
     - ``ing_`` 364 ps, ``pay_`` 410 ps, ``stash_`` 550 ps on clk_core,
       ``ahb_`` 900 ps on hclk; one clk_core period (909 ps) on the core
       reset and on the crossings, less the reset's 20% on its paths to
       the outputs (727 ps)
   * - files
     - ``design_2l_1100.json``, ``signoff/aplite_hse_2l_1100.toml``, the
       functional SDC ``constraints/aplite_hse_2l_1100_func.sdc`` (release
       2.0's with only the lines above changed, held so by
       ``make check-sdc-1100``), the shift SDC of release 2.0, and the
       settings file ``flow/aplite_hse_2l_1100.tcl``
   * - throughput and latency
     - both workloads at one beat a cycle, 563.3 Gb/s; 11 cycles at most,
       9 today
   * - grid
     - release 2.0's and its feed points, with M5 straps added at the
       one-sided row ends (Power and drop below)

Bench clocks
~~~~~~~~~~~~

The bench used to derive hclk and scan_clk from clk_core's period. It now
takes ``+hclk_ns`` and ``+scan_ns``, whose defaults keep the old ratios,
and the grade's design file gives every run 2.0 ns and 10 ns. Edges are
placed in whole picoseconds and known ahead, so that reset edges, the
snapshot phase trials and the bus timing keep their intent whatever the
ratio. clk_core's period is exact: at 909 ps its high phase takes the odd
picosecond. Each level has a run at a ratio that is not whole, since the
``crossings`` test is appended to the reset_both run. It moves hclk to
2.2 times clk_core's period and runs commands, register traffic,
snapshots and resets of each domain through the crossings. It fails
unless the command writes end in at least four tenths of the clk_core
cycle. The one-lane releases take this change out again with the other
bench patches (``eco/bench_clocks.patch``).

Port budget reference
~~~~~~~~~~~~~~~~~~~~~

Sign-off times each corner in a session of its own and counts the port
budgets from the register nearest that corner's mean clock arrival, on
its own extraction. Release 2.0's stages take one register for both
corners, in a session of both, when the constraints are read. The grade's
stages give each corner a functional mode of its own (``func`` at SS,
``func_fast`` at FF), read the constraints once the stage's parasitics
are in, and narrow the choice to that mode's corner. This is the
``per_corner`` rule of ``port_reference_rule``. Release 2.0 and the
one-lane releases keep ``shared``.

``make 2l-port-reference`` times the port paths of a routed layout in the
flow's timer on sign-off's parasitics with each rule, against sign-off's
own slacks. The table gives the flow minus sign-off on the ingress input
setup paths, where the reference decides the slack.

.. list-table::
   :header-rows: 1

   * - layout
     - shared
     - per_corner
   * - release 2.0 (run 23)
     - +11.7 to +12.1 ps
     - +5.8 to +6.2 ps
   * - the grade (run 24)
     - +0.2 to +0.6 ps
     - +7.4 to +7.8 ps
   * - the grade (run 26, held select arcs cut)
     - +4.1 to +4.5 ps
     - -0.8 to -0.3 ps

The rule is now sign-off's, and the two timers pick registers within
1.05 ps of each other in sign-off's late arrival, but the gap on the input
paths stays (Fix stage and hold below). On release 2.0's layout the
per-corner rule halves it; on the grade's it is larger than with the
shared rule, whose single register happened to sit later. Output paths
read 11 to 23 ps worse in the flow than at sign-off with either rule.
That gap is on the flow's side of caution and costs only repair effort.
With the clock mux's held select arcs cut (Fix stage and hold below), the
per-corner rule reads the ingress inputs within 0.8 ps of sign-off on
release 3.0's layout, on the side of caution (``make
2l-1100-port-reference``, run 26).

Hold delay
~~~~~~~~~~

Release 2.0's worst setup path runs through a hold cell (``hold20440``)
on the stem of ``stash_tready``, ahead of every head register. On the
grade, a hold cell of the hold repair that stands ahead of two or more
endpoints, on a path under 60 ps of setup slack at SS, is taken out. The
nets of the stem's cone that still reach two or more endpoints are held
with dont_touch while hold is repaired again, so the delay goes only on
branches that lead to one endpoint each (``flow/hold_branches.tcl``,
setting ``hold_delay_on_branches``). In run 24 the tree stage and the
repair on global routes found no such cell, and the ECO stage moved one
(``hold22721``, 24.1 ps of setup). No hold cell stands on the grade's
stash_tready paths, which keep +45.2 ps at SS at sign-off (+48.5 ps in
the flow's timer).

Trial of the unchanged RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 24 took release 2.0's RTL to 0.909 ns through synthesis, release
2.0's floorplan on the locked outline, placement, the tree and its
repair, and global routing with its repair, with scan flops, clock gates,
OCV and uncertainty in. It then went on through detailed routing, the ECO
and fix stages and sign-off's timing items, since the repair on global
routes had met setup.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - cells
     - SLVT
   * - synthesis (ideal clocks, no wires)
     - +3.3 ps
     - 0
     - 71,084
     - 10.5%
   * - placement (ideal clocks)
     - -122.3 ps
     - -19.4 ns
     - 
     - 
   * - after the tree, before repair
     - -187.6 ps
     - -46.4 ns
     - 81,279
     - 3.6%
   * - after the tree's repair
     - -81.8 ps
     - -13.9 ns
     - 85,400
     - 3.1%
   * - global route, before repair
     - -112.9 ps
     - -28.4 ns
     - 
     - 
   * - after the repair on global routes
     - +9.8 ps
     - 0
     - 85,928
     - 11.4%
   * - detailed route, ECO and fix (flow)
     - +39.9 ps
     - 0
     - 86,002
     - 11.4%
   * - sign-off timing items
     - +39.8 ps
     - 0
     - 
     - 

Before the repair on global routes 721 endpoints failed, nearly all
launched in the front half: the connection table and the tracker (the
pass loop and the state and write clock gates' enables, to -112.9 ps),
the S1 window (188 endpoints to -60.5 ps), the tracker into the ingress
(15 to -88.2 ps), into the back half (25 to -24.8 ps) and into the
counters (one, -17.4 ps), one path inside the stash build (-7.6 ps) and
one stash_tready path (-5.6 ps).
The repair closed them by sizing and SLVT, which rose from 3.1% to 11.4%
of the cells (release 2.0: 5.2%), and by skew from the tree, which
ended at 62.5 ps at SS. The table lists the classes at SS in the flow's
timer, with the logic depth of the worst path (cells after the launch)
and release 2.0 at 1.0 GHz on its sign-off parasitics for comparison.

.. list-table::
   :header-rows: 1

   * - class
     - depth
     - 2.0 at 1.0 GHz
     - global route
     - after its repair
     - whole flow
   * - update to update
     - 31
     - +120.0
     - -64.0
     - +51.8
     - +68.5
   * - ``repeat_pass`` into update
     - 30
     - +46.3
     - -97.2
     - +28.2
     - +56.0
   * - any path into update (from ``s2_bypass``)
     - 31
     - +46.3
     - -106.4
     - +21.4
     - +47.3
   * - S1-to-S2 gate enable
     - 24
     - +62.0
     - -112.2
     - +9.8
     - +39.9
   * - lane sequence
     - 26
     - +71.3
     - -70.8
     - +40.8
     - +65.1
   * - bypass select
     - 24
     - +70.9
     - -112.9
     - +9.8
     - +39.9
   * - macro read (rdata to table registers and gate enables)
     - 22
     - +87.5
     - -4.0
     - +39.9
     - +67.1
   * - macro address and enables
     - 9
     - +200.0
     - -7.1
     - +147.8
     - +165.3
   * - ``stash_tready``
     - 11
     - +41.8
     - -5.6
     - +33.5
     - +48.5
   * - stash outputs
     - 5
     - +133.8
     - +43.7
     - +95.4
     - +98.5
   * - ``pay_tready``
     - 10
     - +68.4
     - +23.5
     - +66.3
     - +92.6
   * - payload outputs
     - 4
     - +199.6
     - +109.3
     - +109.3
     - +132.0
   * - ingress inputs
     - 9
     - +194.2
     - +169.8
     - +177.6
     - +180.0
   * - ``ing_tready``
     - 12
     - +329.6
     - +263.0
     - +145.8
     - +166.2
   * - AHB inputs and outputs
     - 12, 5
     - +306.3, +678.2
     - +308.6, +678.8
     - +308.6, +678.3
     - +317.7, +673.2

Figures are ps. The 1.0 GHz and whole-flow columns are on sign-off's own
SS parasitics (``scripts/path_classes.tcl`` at one corner), the others
on the router's estimates. The loop classes are chains of 24 to 31 cells
of the 64-way selects and the next-state mux, 35 to 50 ps a cell at SS;
the gate enable and the bypass select share one path, which ends at the
S1-to-S2 gate, clocked about 180 ps before the loop's flops (design
review V6). The port classes are buffer trees of 4 to 11 cells behind a
budget.

RTL plan
~~~~~~~~

The unchanged RTL met every slack item at sign-off at 0.909 ns in run
24, with +39.8 ps at SS against the project's +30 ps, +4.9 ps of hold at
FF in func and +3.8 ps in shift. The price is SLVT at 11.4% of the cells
(limit 25%). The state loop's budget at this clock is (909 - 30 - 25) /
1.05 - 77 = 736 ps with LVT flops and 755 ps with SLVT, against the 745
ps of the one-lane LVT estimate; run 24's loop figures (+47.3 to +68.5 ps
on sign-off's parasitics) replace that derivation here. The plan
therefore changes no pipeline stage for release 3.0, keeps the state
loop in one cycle and the latency at 9 cycles, and holds the changes
below in reserve for the classes that the closure of the locked bench
leaves under +30 ps at sign-off. The design review's G1 to G5 and G10
corrected the first version of this table.

.. list-table::
   :header-rows: 1
   :widths: 18 42 10 30

   * - class
     - change
     - cycles
     - cost
   * - loop head: into update, ``repeat_pass``, bypass select
     - The state source select and ``decide`` come from flops, four copies
       each, loaded at every edge where ``pipe_en`` is high (behind the S2
       output register's gate, never the update register's, whose enable
       is low when a beat enters an empty S2): ``repass || !s1_first ||
       forward_s1`` and ``!repass && s1_first``. The select then reaches
       the state mux from a flop and not through an OR3 and its buffer
       tree; we estimate two cells, 60 to 90 ps, from the stage delays of
       the worst paths.
     - 0
     - about 10 flops and 20 gates, under 10 um2; a bench assertion that
       each copy equals its sources while ``s2_valid`` is high
   * - S1-to-S2 gate enable
     - Useful skew on ``u_gate_s2`` at most as far as its registers allow:
       its 3,347 registers feed the loop in the same cycle (``s2_first``
       from +43.4 ps, ``s2_split_start`` from +59.9 ps), so 30 ps is the
       most with the loop head done first. Four scan chain ends behind
       the gate move to leaves that stay at the mean beforehand, since
       port registers take no useful skew.
     - 0
     - one or two clock buffers; hold at FF (145 endpoints fall under the
       6 ps margin at a 15 ps move at FF), the port-budget mean (5 to 7 ps
       later) and the flow's gate raising are timed first
   * - lane sequence
     - S1 prepares the offset-independent part of the sum, ``s2_seq[31:6]
       + 1``; S2 keeps a 6-bit add and a mux. The lane offsets depend on
       the connection state and stay in S2.
     - 0
     - 26 flops and a 26-bit incrementer
   * - macro read
     - A register after each bank's read data, ahead of the bank mux, with
       a fourth forwarding source for the write that the extra stage
       leaves pending, and the beat's S1 registers delayed one cycle.
     - +1 (10 of 11)
     - 512 read flops and 658 beat flops, about 430 um2; the look-ahead
       rule and the interface's 24-cycle window are derived again
   * - ``stash_tready``
     - A three-entry output slice whose port mux is selected by a
       registered "taken" flag, replicated for a short select tree, and
       the line buffer's free count taking in the entry that may have left
       at the last edge. A registered ready alone repeats or changes a
       line pair on the port.
     - 0
     - about 1,041 flops and a 1,041-bit port mux, not sized or timed;
       the stash outputs have 284 ps inside the block, of which they use
       197 ps today; every entry is a port register
   * - payload and ingress ports
     - none needed (over +90 ps)
     - 0
     - 
   * - S1 window record ends
     - none needed after repair; at global route 188 endpoints missed by
       up to 60.5 ps
     - 0
     - 

The order of use is the loop head, then the lane sequence split, which
cost no cycle and under 0.1% of the cell area. The gate skew comes next,
only as far as the sessions above allow. The registered stash ready is
kept for the stash budget (G8 of the design review). The macro read
register is the only change that costs a cycle and is kept last.

Port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress and payload budgets keep the neighbours' share of the cycle
(364 and 410 ps, 40% and 45% of 909 ps), which assumes that those
neighbours' delays shrink with the clock. The stash budget is the
requirements' 550 ps, because it is set by wire flight across the die
half, which does not. Release 3.0's layout meets it: ``stash_tready`` to the stash head registers
+41.7 ps and the stash outputs +67.4 ps at SS (run 27), so
the registered stash ready above stays in reserve.

Fix stage and hold
~~~~~~~~~~~~~~~~~~

The fix stage moves port registers to other leaves and raises leaf
drivers before its repairs, on the ECO's extraction, and its legalization
and routing then move cells after its last hold repair. Run 24's final
hold (+4.9 ps at FF) was a register that it gave back to another leaf
(``s2_rest[1124]``), under the flow's 6 ps margin. The grade therefore
takes a hold round (``flow/hold_round.tcl``, stage ``9_hold``): the fix
stage's result is extracted as sign-off extracts it and hold is repaired
once more to the margin, without giving setup below the fix stage's
margin. Hold repair is then the last netlist change before the fill.

The fix stage can also hang a register that a level names on an earlier
leaf (``fix_early_registers``). The S1-to-S2 gate takes its clock at the
root, about 186 ps before the registers, and its enable is launched by
``repeat_pass`` alone. In layout 25c ``repeat_pass`` sat 40 ps after the
mean and the enable met setup by 27.7 ps, while ``repeat_pass``'s own
input kept 89.7 ps. The grade hangs it on a leaf no later than the mean,
within 60 um, which gave +41.2 ps on that layout. In the first clean
build the enable was launched by ``s2_first``, one of the gate's own
registers, 16.5 ps after the mean (+21.0 ps in the flow, +24.1 ps at
sign-off), so ``s2_first`` goes to a leaf of its gate no more than 5 ps
after the mean, within 80 um: +33.7 ps at sign-off in run 26 and +40.0 ps
in run 27, launched by ``repeat_pass``. These moves
are useful skew on internal registers, which the requirements allow;
port registers keep their own rule, and the early-leaf report gives the
two registers' offsets and slacks.

The two timers' gap on the input paths (6 to 8 ps on the ingress inputs
in run 24) was not the choice of reference register. Both timers give
every cell and wire of the reference's clock path the same delay, but
sign-off's timer takes the slew of a gate input held by case analysis
into the gate's output slew. The select inputs of the clock mux gates
(``u_core_clock_mux.u_func_nand`` and ``u_out_nand``) are held in the
functional mode, and their nets are slow (76 and 135 ps), so the late
slew at ``u_func_nand/Y`` is 26.7 ps there against 18.2 ps in the flow,
and every clk_core arrival ends 6.7 ps late. Register-to-register paths
lose that to pessimism removal, and the port budgets, which count from
the mean arrival, do not. The grade's functional SDC cuts the held arcs
(``set_disable_timing -from B -to Y`` on both gates), which the flow's
timer already ignored. A timing session with sign-off's files and the cut
reads the reference's late arrival as 261.5 ps against the flow's
261.4 ps, so the grade's fix margin is the one-lane block's again: 30 ps,
the timers' 8 ps and 2 ps of guard, 40 ps. Release 2.0's SDC keeps the
arcs and its 45 ps.

Power and drop
~~~~~~~~~~~~~~

Release 2.0 draws 104.1 mW on the 32-byte run (1.2 mW of it leakage)
with 1.71% of static drop. Sign-off's power and drop on run 24's layout
measured 112.6 mW (64.4 mW of it in the macros, whose views are typical
only, so both figures are estimates) and 2.08% on VDD and 2.20% on VSS,
over the 2% limit. The mean drop grew with the power (VSS 5.75 to 6.22
mV, 8%) but the worst pin by 29%, so release 2.0's worst drop scaled by
power, 1.88%, was no estimate of it.

The excess is local. Only 30 of about 446,000 cell supply pins of each
net drop more than 2%, and the 99th percentile is 10.8 mV on VDD and
10.0 mV on VSS (1.5% and 1.4%), against 10.0 and 9.2 mV for release 2.0.
Both worst points are row segments fed from one side only:

- VSS, 15.4 mV at a clock leaf buffer of the S1-to-S2 gate's tree (62.0,
  34.6 um), east of bank 1's last macro. The VSS M5 strap at x = 58.86 um
  starts only at y = 38.3 um, so the rows from x = 61.5 to 69.7 um in the
  macro band draw VSS from the strap at 69.66 um alone. The same holds at
  the east end of bank 0's row, where that strap ends at y = 173.4 um.
- VDD, 14.5 mV at an output port buffer on the east edge (139.5, 24.6
  um). The last VDD M5 strap is at x = 129.06 um, so the last 10.7 um of
  every row draws VDD from the west only.

The mesh above M5 keeps its pitches. The grade adds M5 straps to the
core grid (``extra_m5_straps`` and ``extra_m5_segments`` in its settings):

- a VDD and a VSS strap within about 1 um of the east and of the west row
  ends, over the core's height;
- a VSS and a VDD strap just east of each macro bank, over the bank's rows
  and one M6 pitch beyond, copied with their vias from the nearest full
  strap of their net;
- a VDD strap beside each VSS strap from 58.86 to 102.06 um, between the
  macro bands, which halves the VDD spans where the clock root and the
  upper tree sit (layout 25c, without them, dropped 2.03% at the clock
  root buffer, 4 mV of it along the rail).

A rail fed from one side over L drops as much as the middle of a span 2L
under spread current, and as a span 4L under one strong cell at its end,
so no one-sided segment may be longer than a quarter of a net's strap
pitch, 2.7 um. The grid stage lists every row end's one-sided length,
counting a strap only where a via joins it to the row's rails, and the
remaining one-sided ends (up to about 1 um) get hard placement blockages,
so that no cell, the port buffers and clock leaf buffers among them,
stands on them. The finish stage removes those blockages before the fill.
``make 2l-1100-check-one-sided`` fails a longer segment or any cell other
than caps, taps and fill in a zone, and its two cases (the east VDD strap
taken out, a port buffer moved into a zone) fail it. Release 2.0's layout
fails it too, at 10.7 um on VDD.

Global routing overflowed 189 to 291 tracks on the trial layouts against
run 24's 108, with no router violation at the end. The grid review (N2)
found the straps' own share small and the keep-off zones' shift of the
whole placement the larger part. Run 25 gives the trials. Release 3.0's
layout (run 27) drops 1.73% on VDD and 1.81% on VSS at 112.2 mW, 99th
percentile 1.44% and 1.43%, with no pin over 2%. The VSS worst is a leaf
buffer of the clk_core tree at (86.78, 90.72) um, one pin over the 1.8%
aim, so the aim is missed there by 0.01 points.

What has been run
-----------------

The derivations above were made before the first layout, from the ASAP7
Liberty at SS and FF, the macro's typical-only view, the platform's RC and
the sheet model. The runs that replace them are recorded under runs/. The
routed one-lane layout of run 08 measured +41.2 ps of setup slack at SS,
+11.6 ps of hold slack at FF, 290.0 ps of worst insertion delay at SS, a
port-register spread of 42.3 ps, 5.9% of cell area in hold buffers, 2.6%
SLVT cells and 1.64% static drop. Release 1.1 (run 14) measured +48.5 ps
of setup slack, +3.8 ps of hold slack, a port-register spread of 22.0 ps,
1.0% of cell area in hold buffers and 1.59% static drop. Release 1.3
(run 17), with the folded RTL and the spare cells, measured +31.5 ps of
setup slack, +4.1 ps of hold slack, a port-register spread of 24.2 ps,
1.4% of cell area in hold buffers and 1.77% static drop. Release 1.4
(run 19), the metal-only ECO from 33 spares, kept every cell and the M1,
V5 and higher masks, and measured +32.1 ps of setup slack and +4.1 ps of
hold slack with the same spread, hold buffers and drop. Paths through the
macros, their clock offsets and the drop rest on the macro's typical-only
views.
