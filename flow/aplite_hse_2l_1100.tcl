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
# The per-corner reference left the flow 6 to 8 ps optimistic on the
# ingress inputs (run 24): sign-off's timer put every clk_core arrival
# 6.7 ps late through the slew of the clock mux gates' held select inputs.
# The grade's SDC cuts those arcs (design review G9), so the margin is the
# one-lane block's again, 30 ps, the timers' 8 ps and 2 ps of guard.
set fix_setup_margin 40

# The S1-to-S2 gate takes its clock at the root, about 186 ps before the
# registers, and its enable is launched by repeat_pass and by s2_first, one
# of the gate's own registers. In layout 25c repeat_pass sat on a leaf 40 ps
# after the mean and the enable met setup by 27.7 ps; in the first release
# build s2_first sat 16.5 ps after it (+21.0 ps). Their own inputs keep
# 89.7 and 721 ps. The fix stage hangs repeat_pass on a leaf no later than
# the mean and s2_first on one of its gate's leaves no more than 5 ps after
# it.
set fix_early_registers {
  u_front.u_tracker.repeat_pass* 0.0 60.0
  u_front.u_window.s2_first* 5.0 80.0
}

# RESET PATHS TO OUTPUTS
# rst_core_n gates stash_tvalid 235 um away from its pin, in 177 ps (the
# reset's 20% and the stash budget taken from the period). The port buffers
# are fixed once placed, and with the usual BUFx4 at both pins the path
# stopped 2.4 ps short after every repair, 81 ps of it in the two port
# buffers. Both pins get the strong buffer of the ready inputs.
lappend fast_buffer_ports rst_core_n stash_tvalid

# SCAN PORT BUFFERS
# The scan_in buffers stand at their pins after stitching, but the tree
# stage's legalization is free to move them. In the first layout with the
# keep-off zones below it pushed scan_in_buffer_12 25 um from its pin, past
# the 20 um at which a port's lone buffer counts as logic, so they are
# locked like the port buffers.
set lock_scan_in_buffers 1

# POWER GRID
# Run 24 dropped 2.08% on VDD and 2.20% on VSS, over the 2% limit, at row
# ends fed from one side: the last 10.7 um of every row at the east edge
# drew VDD from the west only, and the rows east of each macro bank drew VSS
# from the strap at 69.66 um alone. The first VDD strap from the west edge
# lies 8.1 um in. Each of those row ends gets a strap of both nets within
# about 1 um: at the die's edges over the core's height, east of the banks
# over the banks' rows and one M6 pitch beyond. Run 25 also put a VDD strap
# beside the VSS straps at 69.66, 80.46 and 91.26 um over the core's height
# for the centre-south band's mesh drop, and with the bank straps over the
# whole height global routing overflowed 250 tracks against run 24's 108,
# in the logic west of 70 um; the bank straps are cut to the banks. Without
# the centre straps the next layouts overflowed 240 and 189 tracks, so the
# overflow was not theirs, and one of them dropped 2.03% on VDD at the clock
# root buffer (78.8, 118.0 um), 4 mV of it along the rail between straps
# 10.8 um apart. The centre VDD straps come back beside the VSS straps from
# 58.86 to 102.06 um, between the macro bands, which halves the VDD spans
# where the clock root and the upper tree sit.
set extra_m5_straps {
  VDD 2.50   VSS 3.10
  VSS 138.80 VDD 139.40
}
set extra_m5_segments {
  VSS 61.80 2.16 43.50   VDD 62.40 2.16 43.50
  VSS 61.80 168.10 209.52   VDD 62.40 168.10 209.52
  VDD 59.46 38.00 173.50   VDD 70.26 38.00 173.50   VDD 81.06 38.00 173.50
  VDD 91.86 38.00 173.50   VDD 102.66 38.00 173.50
}
# Every cell, the port buffers and clock leaf buffers among them, stays off
# the row ends that are still fed from one side, up to the farther of the
# two new straps (about 1 um).
set one_sided_keep_off 1.5
