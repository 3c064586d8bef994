#!/usr/bin/env python3
"""Port slack of the read-back top beside the flat timing of the hand-off and sign-off's.

Sign-off's table holds the worst path to each endpoint: an output's slack is
its own, and an input's only where its path is the worst to some endpoint,
which need not be the input's worst path.
"""

import argparse
import fnmatch
import sys
from pathlib import Path

GROUPS = (("tile input", "s_tile_*"), ("result output", "m_res_*"), ("AXI4-Lite", "s_axil_*"))
CHECKS = ("setup", "hold")


class ReadError(Exception):
    pass


def slack_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "corner", "setup_ns", "hold_ns"]:
        raise ReadError(f"{path}: not a port slack table")
    found = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            raise ReadError(f"{path}: cannot read '{line}'")
        port, corner, setup, hold = fields
        found[(port, corner)] = {"setup": None if setup == "-" else float(setup),
                                 "hold": None if hold == "-" else float(hold)}
    return found


def signoff_slack(path, corner, ports):
    if not path.is_file():
        raise ReadError(f"{path}: no sign-off timing table")
    found = {}
    rows = 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise ReadError(f"{path}: cannot read '{line[:120]}'")
        _, _, kind, _, slack, endpoint, startpoint = fields
        rows += 1
        check = {"setup": "setup", "output setup": "setup", "hold": "hold", "output hold": "hold"}.get(kind)
        if check is None:
            continue
        port = endpoint if kind.startswith("output") else startpoint
        if port not in ports:
            continue
        entry = found.setdefault((port, corner), {"setup": None, "hold": None})
        if entry[check] is None or float(slack) < entry[check]:
            entry[check] = float(slack)
    if rows == 0:
        raise ReadError(f"{path}: no slack rows")
    return found


def group_of(port):
    for name, pattern in GROUPS:
        if fnmatch.fnmatchcase(port, pattern):
            return name
    return None


def text(value):
    return "-" if value is None else f"{value:+.3f}"


def difference(first, second):
    return None if first is None or second is None else first - second


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", nargs="+", required=True, help="slack tables of the top, one a corner")
    parser.add_argument("--flat", nargs="+", required=True, help="slack tables of the flat timing, one a corner")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's timing folder of the mode")
    parser.add_argument("--tolerance", type=float, default=0.020, help="difference counted for the record, ns")
    parser.add_argument("--optimism", type=float, default=0.100,
                        help="most that the top may exceed the better of the flat and sign-off slack, ns")
    parser.add_argument("--table", type=Path, help="file for the whole table")
    args = parser.parse_args()

    try:
        top, flat = {}, {}
        for path in args.top:
            top.update(slack_table(path))
        for path in args.flat:
            flat.update(slack_table(path))
        corners = sorted({corner for _, corner in top})
        ports = sorted({port for port, _ in top if group_of(port)})
        if not ports:
            raise ReadError("the top has none of the compared ports")
        missing = sorted(corner for corner in corners if not any(key[1] == corner for key in flat))
        if missing:
            raise ReadError(f"no flat timing at {', '.join(missing)}")
        signoff = {}
        for corner in corners:
            signoff.update(signoff_slack(args.signoff / corner / "sta.tsv", corner, set(ports)))
    except (ReadError, OSError, ValueError) as error:
        print(f"FAIL read-back: {error}")
        return 1

    empty = {"setup": None, "hold": None}
    header = ["port", "corner", "check", "top", "flat", "sign-off", "top-flat", "top-sign-off"]
    rows = [header]
    faults = []
    summary = {}
    for port in ports:
        for corner in corners:
            for check in CHECKS:
                ours = top.get((port, corner), empty)[check]
                theirs = flat.get((port, corner), empty)[check]
                signed = signoff.get((port, corner), empty)[check]
                to_flat, to_signoff = difference(ours, theirs), difference(ours, signed)
                rows.append([port, corner, check, text(ours), text(theirs), text(signed), text(to_flat), text(to_signoff)])
                if ours is not None and ours < 0:
                    faults.append(f"{port} misses its {check} budget at {corner} by {-ours:.3f} ns")
                if (ours is None) != (theirs is None):
                    faults.append(f"{port} has a {check} path at {corner} in {'the flat timing' if ours is None else 'the top'} alone")
                known = [value for value in (theirs, signed) if value is not None]
                if ours is not None and known and ours - max(known) > args.optimism:
                    faults.append(f"{port} {check} at {corner}: the top's {ours:+.3f} ns is {ours - max(known):.3f} ns "
                                  f"above the better of the flat timing and sign-off")
                entry = summary.setdefault((group_of(port), corner, check), {"top": [], "flat": [], "signoff": []})
                if to_flat is not None:
                    entry["flat"].append(to_flat)
                if to_signoff is not None:
                    entry["signoff"].append(to_signoff)
                if ours is not None:
                    entry["top"].append(ours)

    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    if args.table:
        args.table.write_text("\n".join(lines) + "\n")
        print(f"read-back: the whole table is in {args.table}")

    def span(values):
        return f"{min(values):+.3f} to {max(values):+.3f}" if values else "-"

    def over(values):
        return sum(1 for value in values if abs(value) > args.tolerance)

    print(f"{'interface':14s} {'corner':13s} {'check':5s} {'ports':>5s} {'worst top':>9s}  "
          f"{'top-flat':>16s} {'>' + str(round(args.tolerance * 1000)) + ' ps':>6s}  {'top-sign-off':>16s} {'listed':>6s} "
          f"{'>' + str(round(args.tolerance * 1000)) + ' ps':>6s}")
    for (group, corner, check), entry in sorted(summary.items()):
        worst = f"{min(entry['top']):+.3f}" if entry["top"] else "-"
        print(f"{group:14s} {corner:13s} {check:5s} {len(entry['top']):5d} {worst:>9s}  {span(entry['flat']):>16s} "
              f"{over(entry['flat']):6d}  {span(entry['signoff']):>16s} {len(entry['signoff']):6d} {over(entry['signoff']):6d}")
    for line in faults[:20]:
        print(f"  {line}")
    if faults:
        print(f"FAIL read-back: {len(faults)} faults")
        return 1
    print(f"PASS read-back: {len(ports)} ports of the tile input, result output and AXI4-Lite timed at "
          f"{', '.join(corners)}; every budget met, the top at most {args.optimism * 1000:.0f} ps above the flat timing "
          f"and sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
