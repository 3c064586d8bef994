#!/usr/bin/env python3
"""Setup and hold at the enable of every unit clock gate, from sign-off's
timing of each mode at ss and ff. Fails when a gate, mode, corner or check
has no row, or when a slack is negative."""

import argparse
import sys
from pathlib import Path

GATES = ("u_cg_fft", "u_cg_cordic", "u_cg_resamp", "u_cg_corr")
CHECKS = {"max": "setup", "min": "hold"}


def fail(message):
    sys.exit(f"FAIL gate checks: {message}")


def worst_rows(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    worst = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            fail(f"{path}:{number}: cannot parse '{line}'")
        side, kind, slack, endpoint, startpoint = fields[1], fields[2], fields[4], fields[5], fields[6]
        gate = endpoint.split("/")[0]
        if gate not in GATES or not endpoint.endswith("/GATE") or side not in CHECKS or kind != CHECKS[side]:
            continue
        try:
            value = float(slack)
        except ValueError:
            fail(f"{path}:{number}: slack '{slack}' is no number")
        key = (gate, CHECKS[side])
        if key not in worst or value < worst[key][0]:
            worst[key] = (value, startpoint)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off's folder of the layout")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "ff_n40C_1v95"])
    args = parser.parse_args()

    missing = []
    negative = []
    print(f"{'mode':6} {'corner':13} {'gate':12} {'setup_ns':>9} {'hold_ns':>9}  worst setup from")
    for mode in args.modes:
        for corner in args.corners:
            worst = worst_rows(args.signoff / "timing" / mode / corner / "sta.tsv")
            for gate in GATES:
                values = []
                for check in ("setup", "hold"):
                    if (gate, check) not in worst:
                        missing.append(f"{mode} {corner} {gate} {check}")
                        values.append(None)
                        continue
                    value = worst[(gate, check)][0]
                    values.append(value)
                    if value < 0:
                        negative.append(f"{mode} {corner} {gate} {check} {value:.3f} ns")
                text = ["   missing" if value is None else f"{value:+9.3f}" for value in values]
                source = worst.get((gate, "setup"), (0, "-"))[1]
                print(f"{mode:6} {corner:13} {gate:12} {text[0]} {text[1]}  {source}")
    if missing:
        fail(f"no row for {', '.join(missing)}")
    if negative:
        fail(f"negative slack: {', '.join(negative)}")
    print(f"PASS gate checks: setup and hold at the enable of {len(GATES)} clock gates, "
          f"{' and '.join(args.modes)} at {' and '.join(args.corners)}")


if __name__ == "__main__":
    main()
