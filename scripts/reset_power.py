#!/usr/bin/env python3
"""Power with the core reset held, from two power reports of the timer: the
macro port gates closed, as the block holds them, and open. The held total
must lie within the bound."""

import argparse
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Total")


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"reset_power: cannot read {path}: {error}")
    totals = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS:
            if len(fields) < 5 or not all(re.fullmatch(r"[-+0-9.e]+", value) for value in fields[1:5]):
                sys.exit(f"reset_power: {path}: cannot parse '{line}'")
            totals[fields[0]] = float(fields[4]) * 1e3
    missing = [group for group in GROUPS if group not in totals]
    if missing:
        sys.exit(f"reset_power: {path}: no {', '.join(missing)} line")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("held", help="report with the macro port gates closed")
    parser.add_argument("running", help="report with the macro clocks running")
    parser.add_argument("--max-mw", type=float, required=True, help="bound on the held total")
    args = parser.parse_args()
    held = read_report(args.held)
    running = read_report(args.running)
    if running["Macro"] <= held["Macro"]:
        sys.exit("reset_power: the running macro clocks give no more macro power than the closed gates, "
                 "so the gates' activity was not read")

    print(f"{'group':14} {'held':>10} {'running':>10} {'difference':>12}  (mW, core reset held, tt)")
    for group in GROUPS:
        print(f"{group:14} {held[group]:10.3f} {running[group]:10.3f} {held[group] - running[group]:+12.3f}")
    print(f"\nheld reset: {held['Total']:.3f} mW in all, {held['Macro']:.3f} mW of it in the macros")
    if held["Total"] > args.max_mw:
        sys.exit(f"FAIL reset power: {held['Total']:.3f} mW with the core reset held, "
                 f"above the bound of {args.max_mw:.1f} mW")
    print(f"PASS reset power: {held['Total']:.3f} mW, bound {args.max_mw:.1f} mW")


if __name__ == "__main__":
    main()
