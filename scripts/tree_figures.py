#!/usr/bin/env python3
"""Clock and reset distribution of the block against the targets of the redone trees.

Each figure is read on sign-off's extraction and power table of the layout.
A target that stays missed needs a row clock_tree:FIGURE in signoff/pending,
and a row whose figure is met must go. A layout with another key, such as
the compact derivative's, keeps rows of its own.
"""

import argparse
import csv
import statistics
import sys
from collections import Counter
from pathlib import Path

FUNC = "ss_100C_1v60.func"
SHIFT = "ss_100C_1v60.shift"
FAST = "ff_n40C_1v95.func"
RUNS = [FUNC, SHIFT, FAST]

FIGURE_NAMES = ["sinks", "tree_cells", "gate_depth", "core_sink_depth", "axil_sink_depth", "reset_source",
                "reset_pins", "reset_depth", "reset_delay_ns", "recovery_slack_ns"]
# the functional sessions only, with the reset source a register
ASSERT_NAMES = ["reset_assert_slack_ns", "reset_assert_other_ns", "reset_assert_negative", "axil_reset_source",
                "axil_reset_assert_slack_ns", "axil_reset_assert_ends"]
SINK_COLUMNS = ["clock", "kind", "pin", "depth", "driver", "branch", "rise_early_ns", "rise_late_ns"]
BRANCH_COLUMNS = ["branch", "cell", "root_early_ns", "root_late_ns"]
CELL_COLUMNS = ["clock", "instance", "cell", "role", "depth", "driver", "sinks"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Release 1.0 measured 9.823 mW by this script (sign-off's power table of
# the release layout); the redone trees must come in below it.
RELEASE_1_0_TREE_POWER_MW = 9.823


def fail(message):
    sys.exit(f"tree_figures: {message}")


def read_table(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.reader(lines, delimiter="\t")
    header = next(reader, None)
    if header != columns:
        fail(f"{path} has the header {header}, not {columns}")
    rows = []
    for number, row in enumerate(reader, start=2):
        if len(row) != len(columns):
            fail(f"{path}: row {number} has {len(row)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, row)))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def number(path, text, kind=float):
    try:
        return kind(text)
    except ValueError:
        fail(f"{path}: {text!r} is not a number")


def read_run(trees, run):
    path = trees / f"{run}.figures.tsv"
    figures = {}
    for row in read_table(path, ["figure", "value", "place"]):
        if row["figure"] in figures:
            fail(f"{path}: {row['figure']} twice")
        figures[row["figure"]] = (row["value"], row["place"])
    names = FIGURE_NAMES + (ASSERT_NAMES if run.endswith(".func") else [])
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")

    path = trees / f"{run}.sinks.tsv"
    sinks = read_table(path, SINK_COLUMNS)
    for sink in sinks:
        sink["depth"] = number(path, sink["depth"], int)
        sink["arrival"] = (number(path, sink["rise_early_ns"]) + number(path, sink["rise_late_ns"])) / 2
    if len(sinks) != number(path, figures["sinks"][0], int):
        fail(f"{path} holds {len(sinks)} sinks, the figures count {figures['sinks'][0]}")

    path = trees / f"{run}.cells.tsv"
    cells = read_table(path, CELL_COLUMNS)
    for cell in cells:
        cell["sinks"] = number(path, cell["sinks"], int)
    if len(cells) != number(path, figures["tree_cells"][0], int):
        fail(f"{path} holds {len(cells)} cells, the figures count {figures['tree_cells'][0]}")

    path = trees / f"{run}.branches.tsv"
    branches = read_table(path, BRANCH_COLUMNS)
    for branch in branches:
        branch["root"] = (number(path, branch["root_early_ns"]) + number(path, branch["root_late_ns"])) / 2
    names = {branch["branch"] for branch in branches}
    for sink in sinks:
        if sink["branch"] != "-" and sink["branch"] not in names:
            fail(f"{trees / f'{run}.sinks.tsv'}: {sink['pin']} lies below {sink['branch']}, which {path} does not list")
    return figures, sinks, cells, branches


def arrivals(sinks, clock, kinds=("register",)):
    found = [sink["arrival"] for sink in sinks if sink["clock"] == clock and sink["kind"] in kinds]
    if not found:
        fail(f"no {' or '.join(kinds)} sink of {clock}")
    return found


# Tree power on the sustained workload: every cell that the two networks
# drive from the port on, the sinks aside.
def tree_power(path, cells):
    table = {row["instance"]: row for row in read_table(path, POWER_COLUMNS)}
    parts = Counter()
    for cell in cells:
        row = table.get(cell["instance"])
        if row is None:
            fail(f"{path} has no row for the tree cell {cell['instance']}")
        if row["cell"] != cell["cell"]:
            fail(f"{path} gives {cell['instance']} as {row['cell']}, the layout as {cell['cell']}: another layout")
        parts[cell["role"]] += number(path, row["total_w"]) * 1e3
    return parts


# The spare flops' share of the tree power, an estimate: a leaf driver's
# switching power in proportion to the sinks it drives, and the whole power
# of a driver that serves spare flops alone. The extra wire to a far flop is
# left out of the first part.
def spare_share(path, cells, sinks, prefix="spare_"):
    table = {row["instance"]: row for row in read_table(path, POWER_COLUMNS)}
    by_driver = Counter(sink["driver"] for sink in sinks if sink["pin"].startswith(prefix))
    sink_count = {cell["instance"]: cell["sinks"] for cell in cells}
    share = 0.0
    for driver, spares in by_driver.items():
        row = table.get(driver)
        if row is None or driver not in sink_count:
            fail(f"spare flops hang on {driver}, which neither the power table nor the tree lists")
        if spares >= sink_count[driver]:
            share += number(path, row["total_w"]) * 1e3
        else:
            share += number(path, row["switching_w"]) * 1e3 * spares / sink_count[driver]
    return share, sum(by_driver.values()), sum(1 for d, n in by_driver.items() if n >= sink_count[d])


def read_pending(path, key):
    rows = {}
    if not path.is_file():
        fail(f"{path} is missing")
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith(f"{key}:"):
            rows[words[0].removeprefix(f"{key}:")] = words[1] if len(words) > 1 else ""
    return rows


def layout(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    return ["  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() for row in [header] + rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trees", type=Path, help="folder of the layout sessions' tables")
    parser.add_argument("--power", type=Path, required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--pending-key", default="clock_tree", help="key of this layout's rows in the pending list")
    parser.add_argument("--rst", type=Path, required=True, help="excerpt for a run record")
    parser.add_argument("--only", nargs="+", metavar="FIGURE",
                        help="hold only these figures, at a clock whose other figures are held at another grade's run")
    args = parser.parse_args()

    runs = {run: read_run(args.trees, run) for run in RUNS}
    figures, sinks, cells, branches = runs[FUNC]
    shift_figures = runs[SHIFT][0]
    fast_sinks = runs[FAST][1]
    pending = read_pending(args.pending, args.pending_key)

    core = arrivals(sinks, "core_clk")
    core_mean = statistics.mean(core)
    axil_mean = statistics.mean(arrivals(sinks, "axil_clk"))
    fast_core = statistics.mean(arrivals(fast_sinks, "core_clk"))
    fast_axil = statistics.mean(arrivals(fast_sinks, "axil_clk"))
    # A held-off SRAM pin never sees an edge, so it is shown beside the
    # figure rather than counted in it.
    with_sram = arrivals(sinks, "core_clk", ("register", "sram"))
    sram_count = sum(1 for sink in sinks if sink["clock"] == "core_clk" and sink["kind"] == "sram")
    held_pins = sorted((sink for sink in sinks if sink["kind"] == "sram_held"), key=lambda sink: sink["arrival"])
    power = tree_power(args.power, cells)
    leaves = [cell for cell in cells if cell["role"] in ("buffer", "inverter") and cell["sinks"] > 0]
    if not leaves:
        fail("no tree buffer drives a sink")
    sinks_per_leaf = sum(cell["sinks"] for cell in leaves) / len(leaves)
    counts = Counter(cell["role"] for cell in cells)

    def value(table, name, kind=float):
        return number(f"{name} of the figures", table[name][0], kind), table[name][1]

    # name, value, place, format, unit, limit, test
    # held to the targets of the redone trees
    held = [
        ("gate_depth", *value(figures, "gate_depth", int), "{:d}", "cells", 8, "<="),
        ("core_sink_depth", *value(figures, "core_sink_depth", int), "{:d}", "cells", 12, "<="),
        ("core_mean", core_mean, f"{len(core)} core_clk registers", "{:.3f}", "ns", 3.3, "<="),
        ("core_spread", max(core) - min(core), f"{len(core)} core_clk registers", "{:.3f}", "ns", 0.25, "<="),
        ("core_spread_sram", max(with_sram) - min(with_sram), f"with {sram_count} gated SRAM clock pins", "{:.3f}", "ns",
         0.30, "<="),
        ("gap_ss", axil_mean - core_mean, f"axil_clk {axil_mean:.3f} less core_clk {core_mean:.3f}", "{:+.3f}", "ns",
         0.1, "|x|<="),
        ("gap_ff", fast_axil - fast_core, f"axil_clk {fast_axil:.3f} less core_clk {fast_core:.3f}", "{:+.3f}", "ns",
         0.1, "|x|<="),
        ("reset_depth", *value(figures, "reset_depth", int), "{:d}", "cells", 16, "<="),
        ("reset_delay", *value(figures, "reset_delay_ns"), "{:.3f}", "ns", 5.0, "<="),
        ("reset_assert_slack", *value(figures, "reset_assert_slack_ns"), "{:.3f}", "ns", 0.0, ">="),
        # The AXI4-Lite reset's assertion at every core_clk endpoint that it
        # reaches, which keeps running, within one core period
        ("axil_reset_assert_slack", *value(figures, "axil_reset_assert_slack_ns"), "{:.3f}", "ns", 0.0, ">="),
        ("tree_power", sum(power.values()), f"{len(cells)} cells, gates in", "{:.3f}", "mW",
         RELEASE_1_0_TREE_POWER_MW, "<"),
    ]
    # shown beside them, with no target
    shown = [
        ("axil_sink_depth", *value(figures, "axil_sink_depth", int), "{:d}", "cells"),
        ("reset_delay_shift", *value(shift_figures, "reset_delay_ns"), "{:.3f}", "ns"),
        ("recovery_func", *value(figures, "recovery_slack_ns"), "{:.3f}", "ns"),
        ("recovery_shift", *value(shift_figures, "recovery_slack_ns"), "{:.3f}", "ns"),
        # What a register captures while the reset asserts is discarded: it
        # is in reset itself, or its datapath is flushed by the sequencer's reset.
        ("reset_assert_other", *value(figures, "reset_assert_other_ns"), "{:.3f}", "ns"),
        ("reset_assert_negative", *value(figures, "reset_assert_negative", int), "{:d}", "pins"),
        ("axil_reset_assert_ends", *value(figures, "axil_reset_assert_ends", int), "{:d}", "pins"),
        ("power_buffers", power["buffer"] + power["inverter"], f"{counts['buffer'] + counts['inverter']} buffers, inverters",
         "{:.3f}", "mW"),
        ("power_gates", power["gate"], f"{counts['gate']} clock gates", "{:.3f}", "mW"),
        ("power_loads", power["load"], f"{counts['load']} with no output", "{:.3f}", "mW"),
        ("sinks_per_leaf", sinks_per_leaf, f"{len(leaves)} leaf buffers, inverters", "{:.2f}",
         "sinks"),
    ]
    spare_mw, spare_flops, spare_leaves = spare_share(args.power, cells, sinks)
    shown.append(("tree_power_spares", spare_mw,
                  f"{spare_flops} spare flops, {spare_leaves} leaves of spares alone (estimate)", "{:.3f}", "mW"))
    if held_pins:
        shown.append(("sram_held_latest", held_pins[-1]["arrival"],
                      f"{len(held_pins)} held-off SRAM clock pins, {held_pins[-1]['pin']}",
                      "{:.3f}", "ns"))

    names = [row[0] for row in held]
    if args.only:
        unknown_only = sorted(set(args.only) - set(names))
        if unknown_only:
            fail(f"--only names no figure: {' '.join(unknown_only)}")
        shown = [row[:5] for row in held if row[0] not in args.only] + shown
        held = [row for row in held if row[0] in args.only]

    rows = []
    failures = []
    for name, measured, place, style, unit, limit, test in held:
        # Figures are held as printed, so that the table and the verdict agree.
        shown_value = float(style.format(measured))
        met = {"<=": shown_value <= limit, "<": shown_value < limit, ">=": shown_value >= limit,
               "|x|<=": abs(shown_value) <= limit}[test]
        target = f"{test.replace('|x|', '|value| ')} {limit:g}"
        if met and name in pending:
            status = "FAIL"
            failures.append(f"{name} is met, and the pending row {args.pending_key}:{name} must go")
        elif met:
            status = "met"
        elif name in pending:
            status = "pending"
        else:
            status = "FAIL"
            failures.append(f"{name} {style.format(measured)} {unit} misses its target ({target})")
        rows.append((name, style.format(measured), unit, target, status, place))
    for name, measured, place, style, unit in shown:
        rows.append((name, style.format(measured), unit, "-", "-", place))
    unknown = sorted(set(pending) - set(names))
    for name in unknown:
        failures.append(f"the pending row {args.pending_key}:{name} names no figure")

    types = {}
    for cell in cells:
        if cell["role"] in ("buffer", "inverter"):
            types.setdefault(cell["cell"].removeprefix("sky130_fd_sc_hd__"), Counter())[cell["clock"]] += 1
    by_type = [(cell, str(count["core_clk"]), str(count["axil_clk"]))
               for cell, count in sorted(types.items(), key=lambda item: (-item[1].total(), item[0]))]

    # Each branch of the trunk, its root's arrival and its registers', at ss
    by_branch = []
    for branch in branches:
        found = [sink["arrival"] for sink in sinks if sink["branch"] == branch["branch"] and sink["kind"] == "register"]
        if not found:
            by_branch.append((branch["branch"], branch["cell"].removeprefix("sky130_fd_sc_hd__"), f"{branch['root']:.3f}",
                              "0", "-", "-", "-"))
            continue
        by_branch.append((branch["branch"], branch["cell"].removeprefix("sky130_fd_sc_hd__"), f"{branch['root']:.3f}",
                          str(len(found)), f"{min(found):.3f}", f"{statistics.mean(found):.3f}", f"{max(found):.3f}"))
    outside = sum(1 for sink in sinks if sink["clock"] == "core_clk" and sink["kind"] == "register" and sink["branch"] == "-")
    if outside:
        fail(f"{outside} core_clk registers lie below no branch of the trunk")

    table = layout(("figure", "value", "unit", "target", "status", "place"), rows)
    table += [""] + layout(("branch", "driver", "root", "registers", "min", "mean", "max"), by_branch)
    if held_pins:
        table += [""] + layout(("held-off SRAM clock pin", "arrival", "driver"),
                               [(sink["pin"], f"{sink['arrival']:.3f}", sink["driver"]) for sink in held_pins])
    table += [""] + layout(("tree cell", "core_clk", "axil_clk"), by_type)
    print("\n".join(table))
    # The excerpt is a literal block: instance names such as x$_DFF_P_ would
    # read as references in a table.
    args.rst.parent.mkdir(parents=True, exist_ok=True)
    args.rst.write_text(f"Clock and reset figures from {args.trees} and {args.power}::\n\n"
                        + "\n".join(f"   {line}".rstrip() for line in table) + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS clock and reset trees: every figure met or pending ({args.trees})")


if __name__ == "__main__":
    main()
