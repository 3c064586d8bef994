#!/usr/bin/env python3
"""Copy of a layout netlist for the equivalence proof against the RTL.

Drops the named output ports, which the RTL's reference lacks as well, and
the cells that carry no logic (taps, fill, decap). A netlist with supply pins
loses its supply ports and every cell's supply connections too.
"""

import argparse
import re
from pathlib import Path

PHYSICAL = re.compile(r"^\s*sky130_\w+__(tapvpwrvgnd|fill|decap|diode)\w*\s+\S+\s*\(\s*\);\s*$", re.M)
PHYSICAL_OPEN = re.compile(r"^\s*sky130_\w+__(tapvpwrvgnd|fill|decap)\w*\s+\S+\s*\(.*?\);\s*$", re.M | re.S)
SUPPLY_NETS = ("VPWR", "VGND")
SUPPLY_PINS = ("VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1")


def drop_supplies(header, body):
    nets = "|".join(SUPPLY_NETS)
    for net in SUPPLY_NETS:
        header, count = re.subn(rf"\s*,?\s*\b{net}\b(?=\s*[,)]|\s*$)", "", header)
        body, declared = re.subn(rf"^\s*inout\s+{net}\s*;\n", "", body, flags=re.M)
        if count != 1 or declared != 1:
            raise SystemExit(f"proof_netlist: supply port {net} not found once")
    # Only supply pins may sit on a supply net; any other pin there would be a tie that the drop hides.
    others = re.findall(rf"\.(\w+)\(\s*(?:{nets})\s*\)", body)
    strays = sorted(set(others) - set(SUPPLY_PINS))
    if strays:
        raise SystemExit(f"proof_netlist: pins {', '.join(strays)} are joined to a supply net")
    body, connections = re.subn(rf"\.(?:{'|'.join(SUPPLY_PINS)})\(\s*(?:{nets})\s*\)", "", body)
    # the commas that stood between the dropped connections
    body = re.sub(r",(?:\s*,)+", ",", body)
    body = re.sub(r",\s*\)", ")", body)
    body = re.sub(r"\(\s*,", "(", body)
    return header, body, connections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-supplies", action="store_true", help="the netlist has supply ports and pins")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    # Each dropped cell leaves an empty line, and a search that starts at a
    # line's indentation is quadratic in a run of them (some 250,000 on a
    # routed netlist), so the runs go at once.
    text, dropped = PHYSICAL.subn("", text)
    text = re.sub(r"\n{2,}", "\n", text)
    text, more = PHYSICAL_OPEN.subn("", text)
    text = re.sub(r"\n{2,}", "\n", text)
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in args.remove_port:
        header, count = re.subn(rf"\s*,?\s*\b{re.escape(port)}\b(?=\s*[,)]|\s*$)", "", header)
        body, declared = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                                 rf"\1wire\2{port};", body, flags=re.M)
        if count != 1 or declared != 1:
            raise SystemExit(f"proof_netlist: port {port} not found once in {args.netlist}")
    supplies = ""
    if args.drop_supplies:
        header, body, connections = drop_supplies(header, body)
        supplies = f", supply ports and {connections} supply connections dropped"
    header = re.sub(r"\(\s*,", "(", header)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(header + body)
    print(f"proof_netlist: {dropped + more} physical cells dropped, ports {' '.join(args.remove_port)} made wires{supplies}")


if __name__ == "__main__":
    main()
