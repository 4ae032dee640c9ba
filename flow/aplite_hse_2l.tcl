# FLOORPLAN
# The locked outline of the two-lane derivative, from its first synthesis
# (70,672 cells) by the one-lane rule: 52% starting utilization, 1.5 times
# taller than wide, rows in eights.
set core_outline {768 2549}              ;# rows and sites: core 137.65 x 207.36 um, die 141.97 x 211.68 um
