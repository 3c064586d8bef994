#!/usr/bin/env python3
"""Clock arrival at the registers after the tree, from the flow's report.

Sign-off already holds each register on a port path to the mean arrival of
its own clock. What it does not measure is how far the two trees' means lie
apart, which every path between core_clk and axil_clk sees as skew; that gap
is checked here at each corner. The insertion delay and the spread of the
port-path registers are printed for the run record.
"""

import argparse
import csv
import statistics
import sys
from pathlib import Path

COLUMNS = ["clock", "corner", "pin", "latency_ns", "port_path"]


def read_report(path):
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            sys.exit(f"check_port_clocks: {path} has the header {header}, not {COLUMNS}")
        latencies = {}
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                sys.exit(f"check_port_clocks: {path}:{number}: {len(row)} fields")
            clock, corner, pin, latency, port_path = row
            try:
                value = float(latency)
            except ValueError:
                sys.exit(f"check_port_clocks: {path}:{number}: latency {latency!r} is not a number")
            if port_path not in ("0", "1"):
                sys.exit(f"check_port_clocks: {path}:{number}: port_path {port_path!r}")
            latencies.setdefault((clock, corner), []).append((pin, value, port_path == "1"))
    return latencies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="TSV of the flow: clock, corner, pin, latency_ns, port_path")
    parser.add_argument("--clocks", nargs=2, default=["core_clk", "axil_clk"])
    parser.add_argument("--max-gap", type=float, required=True, help="largest gap between the trees' means, ns")
    args = parser.parse_args()

    latencies = read_report(args.report)
    corners = sorted({corner for _, corner in latencies})
    if not corners:
        sys.exit(f"check_port_clocks: {args.report} holds no register")

    failures = []
    print(f"{'clock':10} {'corner':14} {'registers':>9} {'mean':>7} {'port regs':>9} {'port min':>8} {'port max':>8}")
    for corner in corners:
        means = {}
        for clock in args.clocks:
            rows = latencies.get((clock, corner))
            if not rows:
                sys.exit(f"check_port_clocks: no registers of {clock} at {corner}")
            if all(value == 0.0 for _, value, _ in rows):
                sys.exit(f"check_port_clocks: {clock} has no tree at {corner} (every latency is 0)")
            means[clock] = statistics.mean(value for _, value, _ in rows)
            port = [value for _, value, on_port in rows if on_port]
            low = f"{min(port):8.3f}" if port else f"{'-':>8}"
            high = f"{max(port):8.3f}" if port else f"{'-':>8}"
            print(f"{clock:10} {corner:14} {len(rows):9d} {means[clock]:7.3f} {len(port):9d} {low} {high}")
        first, second = args.clocks
        gap = means[first] - means[second]
        if abs(gap) > args.max_gap:
            failures.append(f"at {corner} the mean arrival of {first} is {gap:+.3f} ns from {second}'s, "
                            f"over the {args.max_gap:.3f} ns allowed")
        else:
            print(f"{corner}: trees {gap:+.3f} ns apart (at most {args.max_gap:.3f})")

    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
