# THE 1.1 GHZ GRADE (LEVEL aplite_hse_2l_1100)
# The grade is release 2.0's block with clk_core at 0.909 ns, laid out on the
# same locked outline with the same floorplan, so release 2.0's settings come
# first and only what the grade changes follows.
source [file join [file dirname [info script]] aplite_hse_2l.tcl]

# PORT BUDGET REFERENCE
# Sign-off times each corner in a session of its own and takes the budget's
# reference register nearest that corner's mean clock arrival, on its own
# extraction. Release 2.0's stages take one register for both corners, from
# a session of both, before any parasitics are read: 13 ps earlier at SS on
# run 22's layout. Here each corner's functional timing gets the register
# that sign-off takes at that corner, chosen once the stage's parasitics are
# in.
set port_reference_rule per_corner

# HOLD DELAY PLACEMENT
# Hold repair may put its delay cell on a net's stem, in front of every load,
# as on stash_tready in release 2.0 (48 ps on the worst setup path). Here a
# hold cell on a stem that also feeds a setup-critical load is moved onto the
# branches of the loads that need it.
set hold_delay_on_branches 1

# FIX
# The per-corner reference still leaves the flow 6 to 8 ps optimistic on
# the ingress inputs (run 24): its timer gives the reference register's
# late clock arrival 6.7 ps below sign-off's. Until that is explained the
# margin stays release 2.0's, 30 ps, 13 ps and 2 ps of guard.
set fix_setup_margin 45
