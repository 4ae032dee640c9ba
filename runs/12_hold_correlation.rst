Run 12: where the flow's hold slack parts from the sign-off's
==============================================================

Release 1.0 (run 11) repaired hold to a margin of 12 ps and carried 11,328
hold buffers. We timed its final layout endpoint by endpoint in the flow's
own session (both corners and both modes loaded, as in the repair stages)
under each parasitic model that a repair stage sees, and compared every
endpoint with less than 40 ps of sign-off hold slack against the sign-off
timing of run 11 (one session a mode and corner). The scripts are
``scripts/hold_correlation.tcl`` and ``scripts/hold_correlation.py``
(``make hold-correlation``). No design file changed.

Difference flow minus sign-off at FF in func mode, in ps, over 28,087
endpoints (a positive figure is a flow that reads more slack than
sign-off)::

  model               flow WNS   mean  median     p1    p99    min    max  >+5 ps
  placement estimate     12.04   0.41   0.31   -6.69   9.09 -15.46  34.62   1241
  global-route estimate  12.20   0.51   0.43   -6.58   6.02 -15.06  21.59    663
  router's extraction    12.89   0.64   0.55   -6.61   5.56  -7.87   9.11   1008
  sign-off's SPEF        12.25  -0.03   0.00   -7.36   4.57  -8.20   4.64      0

Causes, in the order of their weight:

- The router's hold repair pads endpoints that meet the margin narrowly,
  for coupling and variation that sign-off does not count. This was seen
  only in run 13, where a stage with no hold violation still added 1,457
  buffers (tools/README.rst, section Hold repair). In run 11 the padding
  was hidden among the repairs to the 12 ps margin.
- The router's extraction is an engine of its own. With its parasitics the
  flow read up to 9.1 ps more hold slack than sign-off (SI and D pins, and
  171 macro pins by more than 2 ps). Its older engine versions came no
  closer than 8.5 ps. Total capacitance a net agreed within 2.6 fF, so the
  difference lies in resistance and coupling. OpenROAD's extraction with
  the kit's rules and cut resistances, run on the same DEF, wrote a SPEF
  equal to sign-off's apart from its date.
- Via resistance is not a cause. The database already carries the kit's
  resistance on V1 to V8 (17.2, 11.8, 8.2 and 6.3 ohms a cut), the same
  values that the sign-off extraction sets.
- Corners are not a cause either. ASAP7 has one set of extraction rules,
  and sign-off reads the same parasitics at SS, TT and FF.
- With the sign-off's own SPEF, 1,268 of the 1,290 endpoints that the flow
  read more than 2 ps better were ingress D pins. The input budgets count
  from a register at the mean arrival; with both corners loaded one
  register is chosen for both (the one nearest the mean at either), while
  sign-off picks one for each corner. At FF the flow's was 2.4 ps later
  than sign-off's. The timers also differ by a few ps on single arcs, such
  as an AO32x1 input (17.9 ps against 26.2 ps at the same slew and load)
  and the slew at the clock mux output. That part mostly makes the flow
  pessimistic (885 endpoints by more than 5 ps).
- The estimates at the tree and routing stages scatter by -15 to +35 ps,
  with a mean near 0.4 ps. A margin on them buys buffers that the routed
  layout does not need.

Fixes, all in run 13:

- The routed layout and the ECO result are extracted by OpenROAD as
  sign-off does (``flow/extract.tcl``), and the ECO stage repairs hold on
  those parasitics.
- Every hold repair runs without the router's padding.
- The tree and routing stages repair hold to 0 ps on their estimates, and
  only the ECO stage applies the margin.
- The margin is 6 ps: the largest difference measured with sign-off's
  parasitics (4.6 ps, at the ingress inputs) and 1.4 ps for the ECO's new
  wires, which are timed before they are routed. The derivation is in the
  plan (section Hold buffers).

Not done here: the difference of single timing arcs between the two
timers was read on two paths only, and was not traced to its source.
