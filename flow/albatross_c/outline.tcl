# albatross compact derivative outline (release 4.0)
#
# The height and the margins between die and core are the base's
# (flow/albatross/outline.tcl). The core is 7,648 sites of 0.46 um long,
# 3,518.08 um, the most that a die of at most 3,946,000 um2 at a height of
# 1,115.20 um allows: the die is 3,538.32 x 1,115.20 um, 3,945,934 um2.
# The west edge, and with it every signal pin, stands where the base's does;
# the east edge moves 885.04 um west.

# die and core boxes, um
set die_area {0 0 3538.32 1115.2}
set core_area {10.12 10.88 3528.2 1104.32}

# macro top edges lie this far above a multiple of the grid, where the
# macros' pin columns route, as in the base
set macro_edge_grid 6.9
set macro_edge_offset 0.8

# taps keep every cell within this distance, um
set tap_distance 14
