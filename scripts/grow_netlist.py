#!/usr/bin/env python3
"""Copy of a flat gate netlist with buffers added on cell outputs.

It serves the outline check: the floorplan must give a netlist of another
size the same die and core. Every step-th single-output cell gets a buffer
after its output, so the function is unchanged.
"""

import argparse
import re
import sys
from pathlib import Path

OUTPUT = re.compile(r"^(\s*\.(?:X|Y)\()(_\d+_)(\s*\)\s*)$")
INSTANCE = re.compile(r"^\s*sky130_fd_sc_hd__\w+\s")
BUFFER = "sky130_fd_sc_hd__buf_1"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--buffers", type=int, required=True, help="buffers to add")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    lines = options.netlist.read_text().splitlines()
    outputs = [number for number, line in enumerate(lines) if OUTPUT.match(line)]
    if len(outputs) < options.buffers:
        print(f"grow_netlist: only {len(outputs)} cell outputs for {options.buffers} buffers", file=sys.stderr)
        return 1
    step = len(outputs) // options.buffers
    chosen = outputs[::step][:options.buffers]

    wires = []
    buffers = []
    for index, number in enumerate(chosen):
        prefix, net, suffix = OUTPUT.match(lines[number]).groups()
        inner = f"grown_{index}"
        lines[number] = f"{prefix}{inner}{suffix}"
        wires.append(f"  wire {inner};")
        buffers.append(f"  {BUFFER} grown_buffer_{index} (\n    .A({inner}),\n    .X({net})\n  );")

    first_cell = next(number for number, line in enumerate(lines) if INSTANCE.match(line))
    end = max(number for number, line in enumerate(lines) if line.strip() == "endmodule")
    grown = lines[:first_cell] + wires + lines[first_cell:end] + buffers + lines[end:]
    options.out.write_text(f"// {options.netlist.name} with {len(buffers)} buffers added by scripts/grow_netlist.py\n"
                           + "\n".join(grown) + "\n")
    print(f"grow_netlist: {len(buffers)} buffers added to {options.netlist.name}, written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
