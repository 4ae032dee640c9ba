Run 21: two-lane read-back and port registers
=============================================

Run 20's layout C passed sign-off, but the read-back of its hand-off views
failed, so four more layouts (D to G) were made in the working checkout at
8 threads. Each was checked at the flow's final report, the sign-off's
parasitics (``--only parasitics``), the own clock check and, for E and G,
the whole hand-off with its read-back. None was signed off whole; the
release run (run 22) signs off G's flow from a clean checkout.

Read-back of layout C
---------------------

The views of layout C read AHB input hold 8.8 ps better than the block at
SS and 5.7 ps better at FF, past the 5 ps tolerance::

  ahb       in        hold  SS           83.5          92.3        8.8  FAIL
  NOTE ahb in hold SS: worst at ahb_haddr[10] in the view, at ahb_haddr[10] in the block
  ahb       in        hold  FF           47.2          52.9        5.7  FAIL
  READBACK FAIL at SS and FF

Timing-driven placement had put a buffer of its own on six AHB inputs and
placed it by its loads, 120 to 180 um from the pin (``ahb_haddr[10]``
drove ``rebuffer6949`` at (47.1, 122.6) um from the south edge). The port
rule counted a lone buffer as a port buffer wherever it stood, so these
inputs got none. The one-lane layouts have such buffers too: release 1.3
at most 10.7 um from the pin, but the release 1.1 rebuild two at 123 and
97 um, whose read-back passed.

Layouts D to G
--------------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
   * - D
     - a lone input buffer more than 20 um from its pin counts as logic
       (two-lane setting)
     - the six AHB inputs got a port buffer at the pin (2,027 port buffers
       against 2,021); the finish stage then
       failed its own port check: the clock tree's legalization had pushed
       the port buffer of ``ahb_hwdata[0]``, beside the clock pins, 36 um
       away
   * - E
     - port buffers locked after placement (two-lane setting)
     - READBACK PASS at SS and FF, worst 0.8 ps; setup +39.4 ps (flow);
       but the tree came out differently and the port registers spread
       over 28.6 ps at SS (18.2 at FF), the payload slice's head entries
       16 ps late on leaves full of port registers
   * - F
     - the fix stage raises a clock gate whose port registers average more
       than 8 ps late on the extracted wires
     - two single-register gates rose; the payload head's gate, with
       leaves from -7 to +16 ps, averaged under 8 and stayed
   * - G
     - the fix stage raises, by leaf, a leaf driver whose port registers
       average more than 8 ps late, unless its input comes straight from
       its gate
     - ten leaves rose; spread 26.5 ps at SS and 16.6 ps at FF; insertion
       301.0 ps; READBACK PASS, worst 0.8 ps

Layout G's read-back::

  ahb       in        hold  SS          111.5         110.9       -0.6  PASS
  stash     out       setup SS          137.4         136.6       -0.8  PASS
  READBACK PASS at SS and FF

What limits the port spread
---------------------------

Three attempts were made at the 25 ps aim: the give-back fix of run 20
(34.6 to 27.0 ps at the flow's figures), the lower gate threshold of run
20 (19.3 ps in layout C, whose read-back failed), and the fix stage's leaf
raise here (28.6 to 26.5 ps). The aim stays open at 26.5 ps, inside the
80 ps limit. In G the extremes are two scan chain ends,
``u_extract_split.s4_key[181]`` at -12.3 ps and
``u_tracker.conn_valid[32]`` at +14.2 ps; without them the spread is 20.7
ps. The tree stage balances on estimates, which read the payload slice's
leaves about 10 ps earlier than the extraction does, and the fix stage
cannot raise a leaf that its gate drives directly.

Not checked
-----------

- D to G were not signed off whole; their setup slack is the flow's.
- The fix stage judged a leaf by the registers that it had just moved
  there, with their old arrivals; in G this only named one leaf that it
  could not raise. Registers that the stage moved no longer count for
  their new leaf (``5968c1e``).
