# FLOORPLAN
# The locked outline of the two-lane derivative, from its first synthesis
# (70,672 cells) by the one-lane rule: 52% starting utilization, 1.5 times
# taller than wide, rows in eights.
set core_outline {768 2549}              ;# rows and sites: core 137.65 x 207.36 um, die 141.97 x 211.68 um

# SPARE CELLS
# On the wider core the one-lane pitch limit gives 23.4 x 22.2 um, whose
# diagonal neighbours stand 32 um apart. At 21.5 um the grid has 7 columns
# and 10 rows, 19.5 x 19.7 um, inside the plan's 30 um between neighbours.
set spare_pitch_max 21.5

# CLOCK TREE
# The macro clock buffers of a bank share a tap, and in one row they drew
# their current through 10 um of one rail, which set the VSS drop of the
# first layout (1.98%). Two rows apart they share none.
set macro_buffer_row_step 2

# The gate of the payload slice's second entries drives 26 leaves, half of
# them 9 to 15 ps late, and at a mean of 7 ps it stayed in place, so the
# entries ended up to 16 ps late once routed. Raised from 5 ps, its leaves
# move about 10 ps earlier.
set port_leaf_late 5

# PORT BUFFERS
# Six AHB inputs of the first layouts drove a placement buffer 120 to 180 um
# inside, and their hold read 5.7 to 8.8 ps better in the timing view than
# in the block. An input's lone buffer more than 20 um from its pin now
# counts as logic, so the input gets a port buffer at the pin.
set port_buffer_reach 20.0
# The clock tree's legalization then pushed the port buffer of
# ahb_hwdata[0], next to the clock pins, 36 um away, so port buffers are
# locked at their pins from the placement on.
set lock_port_buffers 1

# FIX
# Port leaves still 8 ps late on average on the extracted wires are raised
# one level in the fix stage (run 20, layout E: the payload head entries at
# 16 ps on full leaves, a spread of 28.6 ps).
set fix_leaf_late 8

# Setup is repaired to a margin over the project's 30 ps that covers the gap
# between the flow's timer and sign-off's. On port paths that gap is the
# input budget's reference register: both take the register nearest the mean
# clock arrival, but the flow chooses it in a session of both corners on the
# parasitics that it has when the constraints are read, and sign-off at one
# corner on its own extraction. On run 22's layout the flow's reference
# (u_front.u_tracker.lane_seq_q[0]) took its clock 13.0 ps before sign-off's
# (u_back.u_payload.head[183]), and the stash ready paths read +40.7 ps in
# the flow and +28.1 ps at sign-off. The margin is 30 ps, those 13 ps and
# 2 ps of guard.
set fix_setup_margin 45
