Run 25: the grade's grid, hold round and closure trials
=======================================================

Run 24's layout of the 1.1 GHz grade dropped 2.08% (VDD) and 2.20% (VSS)
at row ends fed from one side. This run built four layouts of the grade
with M5 straps added at those ends, each from the same synthesis as run
24, in the working checkout at 8 threads, and judged each by sign-off's
power and drop where it was worth it. All four were built from the
working tree before the commits that hold their settings (7acc9f0 and
b0daa5f), with the differences listed below; 25d lacks only b0daa5f's
via copy at the segments' end rows, which the design review found (N3).
Run 26 is the release build from a clean checkout.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - grid and placement
     - global route overflow
     - flow setup at SS, hold at FF
     - sign-off drop VDD / VSS
   * - run 24
     - release 2.0's grid
     - 108 tracks
     - +39.9 / +4.9 ps
     - 2.08% / 2.20%
   * - 25a
     - straps of both nets at the east and west edges and east of the
       banks, VDD straps beside the VSS straps at 69.66, 80.46 and 91.26
       um, all over the core's height; keep-off zones
     - 250 tracks
     - +38.4 / +6.1 ps
     - 1.82% / 1.72%
   * - 25b
     - as 25a without the centre VDD straps, the bank straps cut to the
       banks
     - 240 tracks
     - stopped at the finish check
     - not run
   * - 25c
     - 25b with the scan_in buffers locked
     - 189 tracks
     - +27.7 / +6.1 ps
     - 2.03% / 1.74%
   * - 25d
     - 25c with VDD straps beside the VSS straps from 58.86 to 102.06 um
       between the macro bands, fix margin 40 ps, the SDC's clock mux cut
     - 291 tracks
     - +43.5 / +6.1 ps
     - not run (run 26 judges its successor)

The router ended with no violation on every layout that reached it. A
trial of 25c's straps without the keep-off zones, to global route at 4
threads, overflowed 154 tracks.

Drop
----

.. image:: 25_drop_run24.png
   :width: 420

.. image:: 25_drop_25c.png
   :width: 420

Each map shows the worst pin of each square micron (``make
2l-1100-drop-map``), VDD on the left and VSS on the right, red at 2% and
white above it: run 24 first, then layout 25c. The one-sided spots of run
24 are gone in 25c (east edge VDD from 14.5 to 6.2 mV, VSS east of the
banks from 15.4 to 11.4 mV), but 25c still dropped 2.03% on VDD at the
clock root buffer ``clkbuf_0__020475_`` (78.8, 118.0 um), on a row
segment that it shares with the clock mux gates:

::

  fail drop/VDD: 2.031 % (at most 2), 14.2 mV at clkbuf_0__020475_ (78.84, 117.99)
  VDD: 99th percentile 10.62 mV (1.52%); 18 pins over 1.8%, 1 over 2% of 447739
  VSS: worst 12.20 mV (1.74%); 0 pins over 1.8%

Along that row the drop is 10.0 and 9.3 mV at the VDD straps on either
side (75.06 and 85.86 um) and 14.0 mV at the buffer, so 4 mV is rail. 25a
had VDD straps beside the centre VSS straps and dropped 1.82%, at another
clock buffer (48.9, 84.0 um). 25d brings them back as segments between
the macro bands, from 58.86 to 102.06 um, which halve the VDD spans where
the clock root and the upper tree sit.

Congestion
----------

.. image:: 25_congestion_25d.png
   :width: 500

Global routing overflowed more than in run 24 on every layout (108 tracks
there), and most in 25d, with the centre straps (291). The overflow lies
in the tracker and window logic west of 70 um between y = 40 and 80 um,
where run 24's was. The design review of the grid change (N2) moved the
straps on a fixed placement and found -12 to +17 tracks from the straps
themselves, while placements without any grid change ranged from 108 to
166 tracks; the keep-off zones move the whole placement (median 12 um)
and bring the vertical overflow. 25c's straps without zones gave 154.
Routing still ends clean, so the zones stay.

Finish check
------------

25b stopped at the finish stage:

::

  Error: port scan_in[12] meets logic with no buffer

The tree stage's legalization had moved ``scan_in_buffer_12`` from its
pin to 25 um away (20 um is where a port's lone buffer counts as logic).
25a had moved it 16 um. The grade now locks the scan_in buffers after
stitching, as it locks the port buffers.

Setup at the S1-to-S2 gate
--------------------------

25c met setup by +27.7 ps in the flow, under the +30 ps aim, at the
enable of the S1-to-S2 gate:

::

  Startpoint: u_front.u_tracker.repeat_pass$_DFFE_PP_
  Endpoint: u_front.u_window.u_gate_s2.u_icg (rising clock gating-check)
    clkbuf_leaf_50__020475_/Y  281.8          repeat_pass clock, 40 ps after the mean
    u_gate_s2.u_icg/CLK         99.2          the gate's clock, at the root
    library setup time         -45.3
    slack                       27.7

Only ``repeat_pass`` launches paths within 45 ps to that enable, and its
own input kept +89.7 ps. The fix stage now hangs the registers that a
level names on an earlier leaf of the same gate family within reach
(``fix_early_registers``). Rerun on 25c's ECO result, it moved
``repeat_pass`` to a leaf 5 ps before the mean (34 um away) and read
+41.2 ps before extraction. In 25d ``repeat_pass`` already sat 7.6 ps
before the mean and was left.

Hold round
----------

The fix stage's result is extracted and takes one more hold repair
(design review G6). On 25a and 25c it found +6.1 ps at FF and added
nothing; on 25b it added 23 hold cells (+5.6 to +6.1 ps at FF) and on 25d
one.

Clock arrival in the two timers
-------------------------------

``make 2l-1100-clock-path`` compares a register's clock path pin by pin.
On run 24's layout the two timers parted at
``u_infra.u_core_clock_mux.u_func_nand/Y``, whose late slew sign-off's
timer takes from the held select input (26.7 against 18.2 ps): every
clk_core arrival is 6.7 ps later there, which the port budgets see. The
grade's SDC now cuts the held select arcs of both mux gates, and 25d was
built with the fix stage's margin at 40 ps. A timing session with
sign-off's files and the cut read the reference's late arrival as
261.5 ps against the flow's 261.4 ps, and the input gap fell from 7.4 to
0.8 ps. Run 26 is the first sign-off run with the cut.

Not run
-------

No whole sign-off ran on these layouts. Layouts 25b and 25d had no power
and drop run, and 25d no timing items.
