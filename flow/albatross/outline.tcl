# albatross outline, fixed at the RTL freeze (commit fd6a176)
#
# These figures were derived once by scripts/core_size.py from the frozen
# netlist (23,048 cells, 259,738 um2 of cells, ten macros) at a starting
# utilization of 46%; doc/plan.rst ("Sizes and margins", "RTL freeze") gives
# the derivation. They are fixed here, so no later netlist (an ECO patch,
# another synthesis setting) moves the outline.

# die and core boxes, um
set die_area {0 0 4423.36 1115.2}
set core_area {10.12 10.88 4413.24 1104.32}

# macro top edges lie this far above a multiple of the grid, where the
# macros' pin columns route (doc/plan.rst, "Sizes and margins")
set macro_edge_grid 6.9
set macro_edge_offset 0.8

# taps keep every cell within this distance, um
set tap_distance 14
