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
copy for each order that the outputs still allow. Assertions in every run
cover the 11-cycle latency bound, the payload beat leaving no later than
its line, nothing lost or repeated, AXI stability while not ready, AHB-Lite
response shapes, and ``ing_tready`` in and after reset.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - workload
     - 32-byte records in 1448-byte segments at line rate; prints the
       ingress rate (512 Gb/s measured) and gives the activity for power
   * - mixed
     - records of 16 to 300 bytes, multi-pass beats, headers, length
       fields and keys split across segment edges, malformed records
   * - gaps
     - random ``ing_tvalid`` gaps with records at offsets 40 to 63
   * - backpressure
     - random readies, and each ready dropped in each cycle around a
       segment start
   * - sameconn
     - segments of one connection with 0 to 4 others between them
   * - ooo
     - ahead, duplicate and overlapping segments, sequence wrap, range
       joins with and without a notice, a header held at the join, a
       second range, RESYNC behind, at and ahead of the expected sequence
   * - regs
     - every register, ERROR responses, counters and snapshot, every
       command against traffic on its own connection
   * - reset_core, reset_ahb, reset_both
     - each reset alone and together, at 16 ns, in mid-traffic and in each
       cycle of a handshake, with an access in the first cycle after it,
       and a core reset inside a segment whose tail must be discarded
   * - random
     - all of the above mixed

Coverage and mutants
--------------------

The sign-off run reaches 100% of lines and branches. Of the mutants drawn,
29 of 30 over all modules and 18 of 20 in control logic are caught, so the
check passes, and three survive:

- ``hse_stash_build``, the slot rotation of a notice line. A notice is made
  only in a join pass, which repeats the segment's last beat and never
  carries another line, so the rotation step is always zero there. We
  take this mutant as equivalent; a probe saw 80 notice passes, each alone.
- ``hse_payload``, the reset term of the head clock gate's enable. With the
  term removed, the beat counters can keep a common offset through reset,
  which cancels because they are only used as differences. We take it as
  equivalent from every state that reset reaches through the ports.
- ``hse_snapshot_cdc``, the term that stops the take pulse repeating. The
  mutant takes the snapshot up to four cycles later, still at one edge
  and inside the busy window. The interface bounds no such delay, so no
  test from the specification can catch it. It stays a listed survivor.

Unit tests and models
---------------------

The front half, the back half and the register and crossing logic each
have a unit testbench (``tb/unit``), each seen to fail on planted faults.
The two protocol models and what they found are described in the
Aplite-HSE protocol models document.

The project's own checks (``tools/checks.mk``) add a four-state run in
which no control output is unknown after reset, the threshold-voltage mix
and hold-buffer share, clock insertion and port-register spread, and a
shift through every scan chain. Their failing inputs are in
``tests/cases``.
