#!/usr/bin/env python3
"""Copy of a layout netlist for the equivalence proof against the RTL.

Drops the named output ports, which the RTL's reference lacks as well, and
the cells that carry no logic (taps, fill, decap).
"""

import argparse
import re
from pathlib import Path

PHYSICAL = re.compile(r"^\s*sky130_\w+__(tapvpwrvgnd|fill|decap|diode)\w*\s+\S+\s*\(\s*\);\s*$", re.M)
PHYSICAL_OPEN = re.compile(r"^\s*sky130_\w+__(tapvpwrvgnd|fill|decap)\w*\s+\S+\s*\(.*?\);\s*$", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    text, dropped = PHYSICAL.subn("", text)
    text, more = PHYSICAL_OPEN.subn("", text)
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in args.remove_port:
        header, count = re.subn(rf"\s*,?\s*\b{re.escape(port)}\b(?=\s*[,)]|\s*$)", "", header)
        body, declared = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                                 rf"\1wire\2{port};", body, flags=re.M)
        if count != 1 or declared != 1:
            raise SystemExit(f"proof_netlist: port {port} not found once in {args.netlist}")
    header = re.sub(r"\(\s*,", "(", header)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(header + body)
    print(f"proof_netlist: {dropped + more} physical cells dropped, ports {' '.join(args.remove_port)} made wires")


if __name__ == "__main__":
    main()
