#!/usr/bin/env python3
"""Core outline of albatross from the synthesized cell area.

Utilization counts standard cells, taps and macros over the core, as sign-off
does. Taps cover a fraction t of the row area outside the macros, so a start
at utilization u needs a core of A = (cells + (1 - t) * macros) / (u - t).
The height is chosen from the aspect ratio, in whole rows, such that an SRAM
flush with the north or south core edge has its top edge on the router's
preferred offset; the width follows from the area.
"""

import argparse
import math
import re
from pathlib import Path

from cell_count import lef_sizes, summary

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
TAP_CELL = "sky130_fd_sc_hd__tapvpwrvgnd_1"

# SRAM columns routed where the macro's top edge lay 0.8 um above a multiple
# of 6.9 um, and overflowed at other offsets of a few um.
EDGE_GRID = 6.9
EDGE_OFFSET = 0.8
EDGE_TOLERANCE = 0.5


def on_edge_grid(y, offset=EDGE_OFFSET):
    error = (y - offset) % EDGE_GRID
    return min(error, EDGE_GRID - error)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lib", required=True, type=Path)
    parser.add_argument("--cell-lef", required=True, type=Path)
    parser.add_argument("--macro-lef", required=True, type=Path)
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--utilization", type=float, default=0.46)
    parser.add_argument("--aspect", type=float, default=4.0, help="width over height")
    parser.add_argument("--tap-distance", type=float, default=14.0, help="tapcell -distance, um")
    parser.add_argument("--margin", type=float, default=10.0, help="die edge to core edge, um")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    site = re.search(r"SITE unithd.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", args.tech_lef.read_text(), re.S)
    if (float(site.group(1)), float(site.group(2))) != (SITE_WIDTH, ROW_HEIGHT):
        raise SystemExit("core_size: the tech LEF's unithd site is not 0.46 x 2.72")
    tap_width, _ = lef_sizes(args.cell_lef)[TAP_CELL]
    result, _ = summary(args.netlist, args.lib, args.macro_lef)
    if result["unknown"]:
        raise SystemExit(f"core_size: cells without area: {' '.join(sorted(result['unknown']))}")
    _, macro_height = next(iter(lef_sizes(args.macro_lef).values()))

    # One tap every two tap distances in a row, staggered between rows.
    taps = tap_width / (2 * args.tap_distance)
    cells = result["cell_area"]
    macros = result["macro_area"]
    area = (cells + (1 - taps) * macros) / (args.utilization - taps)

    # Rows start on the row grid from the die origin. The south row's top
    # edge (core_y0 plus the macro height) and the north row's top edge (the
    # core's top) both go on the edge grid; the height comes nearest to the
    # aspect ratio among the row counts that allow it, within 5%, at the
    # smallest margin.
    target_rows = math.sqrt(area / args.aspect) / ROW_HEIGHT
    first_row = math.ceil(args.margin / ROW_HEIGHT)
    candidates = []
    for offset_rows in range(first_row, first_row + 12):
        core_y0 = offset_rows * ROW_HEIGHT
        for rows in range(int(target_rows * 0.95), int(target_rows * 1.05) + 1):
            south = on_edge_grid(core_y0 + macro_height)
            north = on_edge_grid(core_y0 + rows * ROW_HEIGHT)
            if max(south, north) <= EDGE_TOLERANCE:
                candidates.append((offset_rows, abs(rows - target_rows), rows))
    if not candidates:
        raise SystemExit("core_size: no row count puts the SRAM edges on their grid")
    offset_rows, _, rows = min(candidates)
    height = rows * ROW_HEIGHT
    width = math.ceil(area / height / SITE_WIDTH) * SITE_WIDTH
    core_x0 = math.ceil(args.margin / SITE_WIDTH) * SITE_WIDTH
    core_y0 = offset_rows * ROW_HEIGHT
    core = tuple(round(v, 3) for v in (core_x0, core_y0, core_x0 + width, core_y0 + height))
    die = (0, 0, round(core[2] + core_x0, 3), round(core[3] + core_y0, 3))
    start = (cells + macros + taps * (width * height - macros)) / (width * height)

    print(f"cell area (synthesized)  {cells:12.1f} um2 in {result['cells']} cells")
    print(f"macro area               {macros:12.1f} um2 in {result['macros']} macros")
    print(f"tap fraction t           {taps:12.4f} ({tap_width} um every {2 * args.tap_distance:g} um)")
    print(f"core area A              {area:12.1f} um2 = (cells + (1 - t) macros) / ({args.utilization} - t)")
    print(f"rows                     {rows:12d} (aspect {args.aspect:g} asks {target_rows:.1f})")
    print(f"core                     {width:.2f} x {height:.2f} um at ({core[0]}, {core[1]})")
    print(f"die                      {die[2]:.2f} x {die[3]:.2f} um")
    print(f"SRAM top edges           south {core[1] + macro_height:.2f}, north {core[3]:.2f} "
          f"(grid error {on_edge_grid(core[1] + macro_height):.2f} and {on_edge_grid(core[3]):.2f} um)")
    print(f"starting utilization     {100 * start:12.2f} %")

    args.out.write_text(
        "# generated by scripts/core_size.py\n"
        f"set die_area {{{' '.join(f'{v:g}' for v in die)}}}\n"
        f"set core_area {{{' '.join(f'{v:g}' for v in core)}}}\n"
        f"set macro_edge_grid {EDGE_GRID}\n"
        f"set macro_edge_offset {EDGE_OFFSET}\n"
        f"set tap_distance {args.tap_distance:g}\n")


if __name__ == "__main__":
    main()
