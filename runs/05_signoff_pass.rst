Run 05: sign-off with the record of figures
===========================================

Commit ``7da8efa`` (scripts and RTL as in run 04, commit ``e20e1b7``, on
the same layout). The whole sign-off was run again with ``--record``, which
wrote ``runs/signoff.csv``; every other check gave the same figures as run
04. The layout picture is that of run 04.

::

  PASS  lock, size, placement, structure, design, grid, coverage, bench,
        equiv, macros, crossings, lvs, electrical, parasitics, slack,
        corners, rtl, power, gatesim, drc, ir, mutants, routing, clocks,
        exceptions, constrained, sdc, goals
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS aplite_hse: 28 passed

This run was made in the working build folder. The run of ``make signoff``
from a clean checkout is recorded as run 06.
