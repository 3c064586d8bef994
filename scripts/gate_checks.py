#!/usr/bin/env python3
"""Setup and hold at the enable of every clock gate in use, the unit gates
and the macro port gates, from sign-off's timing of each mode at ss and ff.
Fails when a gate in use, mode, corner or check has no row, when a slack is
negative, or when the layout holds a clock gate that is not listed here."""

import argparse
import sys
from pathlib import Path

UNIT_GATES = ("u_cg_fft", "u_cg_cordic", "u_cg_resamp", "u_cg_corr")
MEMORY_PORTS = {"tb0": 1, "tb1": 1, "tb2": 1, "tb3": 1, "mag0": 2, "mag1": 2,
                "ref0": 1, "ref1": 1, "pix0": 2, "pix1": 2}
MACRO_GATES = tuple(f"u_mem_{memory}/u_cg_clk{port}" for memory, ports in MEMORY_PORTS.items()
                    for port in range(ports))
USED = UNIT_GATES + MACRO_GATES

# Port 1 of a single-port macro has its gate's enable and test enable tied
# low, so the timer may find no path to it.
HELD = tuple(f"u_mem_{memory}/u_cg_clk1" for memory, ports in MEMORY_PORTS.items() if ports == 1)

CHECKS = {"max": "setup", "min": "hold"}
CELL = "/u_icg"


def fail(message):
    sys.exit(f"FAIL gate checks: {message}")


def read_timing(path):
    """Worst setup and hold at each gate's enable, and the clock gates of the layout."""
    if not path.is_file():
        fail(f"cannot read {path}")
    worst = {}
    gates = set()
    cell_rows = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "cell":
            cell_rows += 1
            if len(fields) >= 4 and "dlclkp_" in fields[1]:
                gates.update(name.removesuffix(CELL) for name in fields[3:])
            continue
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            fail(f"{path}:{number}: cannot parse '{line}'")
        side, kind, slack, endpoint, startpoint = fields[1], fields[2], fields[4], fields[5], fields[6]
        if not endpoint.endswith(CELL + "/GATE") or side not in CHECKS or kind != CHECKS[side]:
            continue
        try:
            value = float(slack)
        except ValueError:
            fail(f"{path}:{number}: slack '{slack}' is no number")
        key = (endpoint.removesuffix(CELL + "/GATE"), CHECKS[side])
        if key not in worst or value < worst[key][0]:
            worst[key] = (value, startpoint)
    if not cell_rows:
        fail(f"{path} has no cell rows, so its clock gates are unknown")
    return worst, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off's folder of the layout")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "ff_n40C_1v95"])
    args = parser.parse_args()

    missing = []
    negative = []
    problems = []
    print(f"{'mode':6} {'corner':13} {'gate':21} {'setup_ns':>9} {'hold_ns':>9}  worst setup from")
    for mode in args.modes:
        for corner in args.corners:
            worst, gates = read_timing(args.signoff / "timing" / mode / corner / "sta.tsv")
            for gate in sorted(gates - set(USED) - set(HELD)):
                problems.append(f"{mode} {corner}: clock gate {gate} is not known")
            for gate in USED:
                if gate not in gates:
                    problems.append(f"{mode} {corner}: the layout has no clock gate {gate}")
            for gate in USED + HELD:
                values = []
                for check in ("setup", "hold"):
                    if (gate, check) not in worst:
                        if gate in USED:
                            missing.append(f"{mode} {corner} {gate} {check}")
                        values.append(None)
                        continue
                    value = worst[(gate, check)][0]
                    values.append(value)
                    if value < 0:
                        negative.append(f"{mode} {corner} {gate} {check} {value:.3f} ns")
                absent = "      held" if gate in HELD else "   missing"
                text = [absent if value is None else f"{value:+9.3f}" for value in values]
                source = worst.get((gate, "setup"), (0, "-"))[1]
                print(f"{mode:6} {corner:13} {gate:21} {text[0]} {text[1]}  {source}")
    if missing:
        problems.append(f"no row for {', '.join(missing)}")
    if negative:
        problems.append(f"negative slack: {', '.join(negative)}")
    if problems:
        for problem in problems:
            print(f"FAIL gate checks: {problem}")
        sys.exit(1)
    print(f"PASS gate checks: setup and hold at the enable of {len(UNIT_GATES)} unit and {len(MACRO_GATES)} "
          f"macro port clock gates, {' and '.join(args.modes)} at {' and '.join(args.corners)}")


if __name__ == "__main__":
    main()
