#!/usr/bin/env python3
"""Cell count and area of a flat netlist, by the Liberty and LEF of its cells."""

import argparse
import re
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def liberty_areas(path):
    areas = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    return areas


def lef_sizes(path):
    sizes = {}
    text = Path(path).read_text()
    for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def netlist_cells(path):
    counts = Counter()
    for master, _ in INSTANCE.findall(Path(path).read_text()):
        if master not in KEYWORDS:
            counts[master] += 1
    return counts


def summary(netlist, lib, macro_lef):
    areas = liberty_areas(lib)
    macros = lef_sizes(macro_lef)
    counts = netlist_cells(netlist)
    result = {"cells": 0, "cell_area": 0.0, "macros": 0, "macro_area": 0.0, "flops": 0,
              "buffers": 0, "unknown": []}
    for master, count in counts.items():
        if master in macros:
            width, height = macros[master]
            result["macros"] += count
            result["macro_area"] += count * width * height
        elif master in areas:
            result["cells"] += count
            result["cell_area"] += count * areas[master]
            if re.search(r"__(s?e?df|dl)", master):
                result["flops"] += count
            if re.search(r"__(buf|clkbuf|dlygate|dlymetal)", master):
                result["buffers"] += count
        else:
            result["unknown"].append(master)
    return result, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lib", required=True, type=Path)
    parser.add_argument("--macro-lef", required=True, type=Path)
    args = parser.parse_args()

    result, counts = summary(args.netlist, args.lib, args.macro_lef)
    if result["unknown"]:
        raise SystemExit(f"cell_count: cells without area: {' '.join(sorted(result['unknown']))}")
    print(f"cells {result['cells']}")
    print(f"cell_area_um2 {result['cell_area']:.1f}")
    print(f"flops {result['flops']}")
    print(f"buffers {result['buffers']}")
    print(f"macros {result['macros']}")
    print(f"macro_area_um2 {result['macro_area']:.1f}")
    for master, count in counts.most_common(25):
        print(f"  {count:7d} {master}")


if __name__ == "__main__":
    main()
