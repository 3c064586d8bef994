#!/usr/bin/env python3
"""Power with the core reset held, from two power reports of the timer:
the unit clock gates closed and open. Prints the groups side by side."""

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
    parser.add_argument("closed")
    parser.add_argument("opened")
    args = parser.parse_args()
    closed = read_report(args.closed)
    opened = read_report(args.opened)
    if opened["Clock"] <= closed["Clock"]:
        sys.exit("reset_power: the open gates give no more clock power than the closed ones, so their activity was not read")
    print(f"{'group':14} {'gates closed':>14} {'gates open':>12} {'difference':>12}  (mW)")
    for group in GROUPS:
        print(f"{group:14} {closed[group]:14.3f} {opened[group]:12.3f} {opened[group] - closed[group]:+12.3f}")


if __name__ == "__main__":
    main()
