#!/usr/bin/env python3
"""Before-and-after table of the clock and reset distribution of two sign-off runs."""

import argparse
import csv
import json
import re
import sys
from collections import Counter
from pathlib import Path


FIGURES = ["clock_power_mw", "hold_slack_ns", "cell_area_um2", "power_mw", "ir_drop_pct"]


def fail(message):
    sys.exit(f"release_compare: {message}")


def read_tsv(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = [line for line in path.open() if not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


def figures(trees, run):
    table = {}
    for row in read_tsv(trees / f"{run}.figures.tsv"):
        table[row["figure"]] = row["value"]
    return table


def arrivals(trees, corner, clock):
    rows = [row for row in read_tsv(trees / f"{corner}.func.sinks.tsv")
            if row["clock"] == clock and row["kind"] == "register"]
    if not rows:
        fail(f"no {clock} registers in {trees}/{corner}.func.sinks.tsv")
    early = [float(row["rise_early_ns"]) for row in rows]
    late = [float(row["rise_late_ns"]) for row in rows]
    middle = [(a + b) / 2 for a, b in zip(early, late)]
    return min(early), max(late), sum(middle) / len(middle), max(middle) - min(middle)


def credits(signoff, count):
    # the paths that the report lists for the two clocks' own groups
    report = signoff / "timing/func/ss_100C_1v60/setup.rpt"
    if not report.is_file():
        fail(f"{report} is missing")
    found = []
    credit = None
    setup = False
    for line in report.open():
        if re.match(r"Path Group: (core_clk|axil_clk)$", line.strip()):
            setup = True
        match = re.search(r"(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism", line)
        if match:
            credit = float(match.group(1))
        match = re.search(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if credit is not None and setup:
                found.append((float(match.group(1)), credit))
            credit = None
            setup = False
    if len(found) < count:
        fail(f"{report}: fewer than {count} setup paths with a reconvergence credit")
    return [credit for _, credit in sorted(found)[:count]]


def slacks(signoff, mode, corner):
    table = signoff / f"timing/{mode}/{corner}/sta.tsv"
    if not table.is_file():
        fail(f"{table} is missing")
    worst = None
    total = 0.0
    for line in table.open():
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "max":
            value = float(fields[4])
            total += min(0.0, value)
        if fields[0] == "worst" and fields[1] == "max":
            worst = float(fields[2])
    if worst is None:
        fail(f"{table} has no worst setup slack")
    return worst, total


def repair_counts(def_file):
    if not def_file.is_file():
        fail(f"{def_file} is missing")
    counts = Counter()
    in_components = False
    for line in def_file.open():
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            name = line.split()[1]
            for kind in ("rebuffer", "load_slew", "hold"):
                if name.startswith(kind):
                    counts[kind] += 1
            if "_delay" in name:
                counts["delay"] += 1
    return counts


def tree_cells(trees):
    rows = read_tsv(trees / "ss_100C_1v60.func.cells.tsv")
    kinds = Counter(row["cell"].replace("sky130_fd_sc_hd__", "") for row in rows
                    if row["role"] in ("buffer", "inverter"))
    top = ", ".join(f"{count} {cell}" for cell, count in kinds.most_common(4))
    return f"{sum(kinds.values())} ({top})"


def column(signoff, trees, def_file):
    report = signoff / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    sign = json.loads(report.read_text())["figures"]
    missing = [key for key in FIGURES if key not in sign]
    if missing:
        fail(f"{report} lacks {', '.join(missing)}")
    func = figures(trees, "ss_100C_1v60.func")
    shift = figures(trees, "ss_100C_1v60.shift")
    values = {}
    values["cells from the core_clk port to a clock gate"] = func["gate_depth"]
    values["cells from the core_clk port to a register or SRAM pin"] = func["core_sink_depth"]
    for corner, name in (("ss_100C_1v60", "ss"), ("ff_n40C_1v95", "ff")):
        for clock in ("core_clk", "axil_clk"):
            early, late, mean, spread = arrivals(trees, corner, clock)
            values[f"{clock} at {name}: mean, earliest, latest (ns)"] = f"{mean:.3f}, {early:.3f}, {late:.3f}"
            if clock == "core_clk":
                values[f"core_clk spread at {name} (ns)"] = f"{spread:.3f}"
    found = credits(signoff, 10)
    values["reconvergence credit, ten worst func paths (ns)"] = f"{min(found):.3f} to {max(found):.3f}"
    values["tree buffers and inverters"] = tree_cells(trees)
    values["clock tree power (mW)"] = f"{sign['clock_power_mw']:.3f} sign-off, " \
        f"{tree_power(trees, signoff)} own"
    values["reset cells, func"] = func["reset_depth"]
    values["reset delay func / shift (ns)"] = f"{float(func['reset_delay_ns']):.3f} / {float(shift['reset_delay_ns']):.3f}"
    values["recovery slack func / shift (ns)"] = \
        f"{float(func['recovery_slack_ns']):.3f} / {float(shift['recovery_slack_ns']):.3f}"
    for mode in ("func", "shift"):
        worst, total = slacks(signoff, mode, "ss_100C_1v60")
        values[f"WNS and TNS, {mode} ss (ns)"] = f"{worst:+.3f}, {total:.3f}"
    values["worst hold, all modes and corners (ns)"] = f"{sign['hold_slack_ns']:+.3f}"
    values["cell area (um2)"] = f"{sign['cell_area_um2']:,.0f}"
    counts = repair_counts(def_file)
    values["repair buffers: rebuffer, load_slew, hold; tree delay cells"] = \
        f"{counts['rebuffer']}, {counts['load_slew']}, {counts['hold']}; {counts['delay']}"
    values["total power (mW)"] = f"{sign['power_mw']:.1f}"
    values["IR drop (%)"] = f"{sign['ir_drop_pct']:.2f}"
    return values


def tree_power(trees, signoff):
    rows = read_tsv(trees / "ss_100C_1v60.func.cells.tsv")
    names = {row["instance"] for row in rows}
    power_table = signoff / "power/instances.tsv"
    if not power_table.is_file():
        fail(f"{power_table} is missing")
    total = 0.0
    seen = 0
    for row in csv.DictReader(power_table.open(), delimiter="\t"):
        if row["instance"] in names:
            total += float(row["total_w"])
            seen += 1
    if seen != len(names):
        fail(f"{power_table} lacks {len(names) - seen} tree cells")
    return f"{total * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("NAME", "SIGNOFF", "TREES", "DEF"), help="a run's name, sign-off folder, tree tables, DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    columns = [(name, column(Path(signoff), Path(trees), Path(def_file))) for name, signoff, trees, def_file in args.run]
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Figure"]
    lines += [f"     - {name}" for name, _ in columns]
    for figure in columns[0][1]:
        lines.append(f"   * - {figure}")
        lines += [f"     - {values[figure]}" for _, values in columns]
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text)


if __name__ == "__main__":
    main()
