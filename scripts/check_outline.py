#!/usr/bin/env python3
"""Die and core of floorplan DEFs against the fixed outline."""

import argparse
import re
import sys
from pathlib import Path


def read_outline(path):
    text = path.read_text()
    figures = {}
    for name in ("die_area", "core_area"):
        match = re.search(rf"^set {name} \{{([^}}]*)\}}", text, re.M)
        if not match:
            raise ValueError(f"{path}: no {name}")
        figures[name] = [float(value) for value in match.group(1).split()]
    return figures


def read_def(path):
    units = None
    die = None
    rows = []
    components = 0
    for line in path.open():
        if units is None and (match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
            units = int(match.group(1))
        elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
            die = [int(value) for value in match.groups()]
        elif match := re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", line):
            rows.append(match.groups())
        elif match := re.match(r"COMPONENTS (\d+)", line):
            components = int(match.group(1))
    if units is None or die is None or not rows:
        raise ValueError(f"{path}: no units, die area or rows")
    x0 = min(int(row[1]) for row in rows)
    y0 = min(int(row[2]) for row in rows)
    x1 = max(int(row[1]) + int(row[4]) * int(row[6]) for row in rows)
    sites = {row[0] for row in rows}
    if len(sites) != 1:
        raise ValueError(f"{path}: rows of several sites {sorted(sites)}")
    height = 2.72 * units
    y1 = max(int(row[2]) for row in rows) + height
    return [value / units for value in die], [x0 / units, y0 / units, x1 / units, y1 / units], components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", type=Path, help="floorplan DEFs")
    parser.add_argument("--outline", type=Path, required=True, help="the floorplan's fixed outline settings")
    options = parser.parse_args()

    try:
        outline = read_outline(options.outline)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    failed = False
    for path in options.defs:
        try:
            die, core, components = read_def(path)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            failed = True
            continue
        for name, found in (("die_area", die), ("core_area", core)):
            want = outline[name]
            good = all(abs(a - b) < 0.005 for a, b in zip(found, want))
            failed |= not good
            print(f"{'PASS' if good else 'FAIL'}: {path} ({components} components) {name} "
                  f"{' '.join(f'{value:.2f}' for value in found)}, fixed {' '.join(f'{value:.2f}' for value in want)}")
    print("FAIL: outline" if failed else "PASS: outline")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
