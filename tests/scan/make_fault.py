#!/usr/bin/env python3
"""Writes a copy of a scan-stitched netlist with one stitch fault for the scan shift check."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))

import check_scan_shift as scan  # noqa: E402

KINDS = {
    "skip-scd": "SCD of the flop at POSITION takes the Q of the flop two before it, so the one between leaves the chain",
    "hold-sce": "SCE of the flop at POSITION is tied low, so it loads D instead of shifting",
    "swap": "the flops at POSITION and POSITION + 1 trade places in the stitch",
    "gate-high": "the scan_mode input of the chain's output gate is tied high",
    "bypass-lockup": "the flop after the chain's lockup latch takes the latch's input, so the chain changes clock without it",
    "join-spare": "the spare flop --spare joins the chain before the flop at POSITION, as a metal change would join it",
}


def verilog_net(name):
    return f"{name} " if name.startswith("\\") else name


def reconnect(text, instance, pin, net, add=False):
    escaped = re.escape(f"\\{instance} " if re.search(r"[^\w]", instance) else f"{instance} ")
    statement = re.compile(r"(\bsky130_fd_sc_hd__\w+\s+" + escaped + r"\s*\()([^;]*)(\);)")
    match = statement.search(text)
    if match is None:
        raise SystemExit(f"instance {instance} not found")
    body, count = re.subn(r"(\." + pin + r"\s*\()[^()]*(\))", lambda m: m.group(1) + verilog_net(net) + m.group(2),
                          match.group(2))
    if count == 0 and add:
        # an output left open is not in the netlist's port list
        body, count = match.group(2).rstrip() + f",\n    .{pin}({verilog_net(net)})", 1
    if count != 1:
        raise SystemExit(f"{instance} has {count} {pin} pins")
    return text[:match.start(2)] + body + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(KINDS), help="; ".join(f"{kind}: {text}" for kind, text in KINDS.items()))
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100, help="flop index from scan_in, from 0")
    parser.add_argument("--pdk-root", type=Path, default=Path("/opt/pdk"))
    parser.add_argument("--spare", default="spare_00_sdfrtp_2_0", help="spare flop for join-spare")
    options = parser.parse_args()

    references = options.pdk_root / "sky130A" / "libs.ref"
    models = [references / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v",
              references / "sky130_sram_macros" / "verilog" / f"{scan.SRAM}.v"]
    netlist = scan.Netlist(options.netlist.resolve())
    connectivity = scan.Connectivity(netlist, scan.read_directions(models))
    chain = scan.trace_chain(connectivity, options.chain)
    if chain.problem:
        raise SystemExit(f"chain {options.chain}: {chain.problem}")
    flops = [flop.name for flop in chain.flops]
    position = options.position
    if options.kind == "bypass-lockup":
        if not chain.lockups:
            raise SystemExit(f"chain {options.chain} has no lockup latch")
        position = next(index for index, flop in enumerate(chain.flops)
                        if index and flop.clock != chain.flops[index - 1].clock)
    if not 2 <= position < len(flops) - 2:
        raise SystemExit(f"position {position} is outside chain {options.chain} of {len(flops)} flops")

    text = options.netlist.read_text()
    if options.kind == "skip-scd":
        source = connectivity.pin_net(flops[position - 2], "Q")
        text = reconnect(text, flops[position], "SCD", source)
        change = f"{flops[position]}/SCD now on {source}, the Q of {flops[position - 2]}; {flops[position - 1]} is left out"
    elif options.kind == "gate-high":
        gate = scan.GATE.format(index=options.chain)
        text = reconnect(text, gate, "A", "1'b1")
        change = f"{gate}/A tied high"
    elif options.kind == "bypass-lockup":
        latch = chain.lockups[0]
        source = connectivity.pin_net(latch, "D")
        text = reconnect(text, flops[position], "SCD", source)
        change = f"{flops[position]}/SCD now on {source}, the input of {latch}"
    elif options.kind == "join-spare":
        if options.spare not in netlist.instances:
            raise SystemExit(f"no spare flop {options.spare}")
        joined = f"{options.spare}_scan_q"
        text = reconnect(text, options.spare, "SCD", connectivity.pin_net(flops[position], "SCD"))
        text = reconnect(text, options.spare, "SCE", connectivity.pin_net(flops[position], "SCE"))
        text = reconnect(text, options.spare, "Q", joined, add=True)
        text = reconnect(text, flops[position], "SCD", joined)
        end = text.rindex("endmodule")
        text = text[:end] + f" wire {joined};\n" + text[end:]
        change = f"{options.spare} joined between {flops[position - 1]} and {flops[position]}"
    elif options.kind == "hold-sce":
        text = reconnect(text, flops[position], "SCE", "1'b0")
        change = f"{flops[position]}/SCE tied low"
    else:
        first, second, after = flops[position], flops[position + 1], flops[position + 2]
        first_input = connectivity.pin_net(first, "SCD")
        text = reconnect(text, second, "SCD", first_input)
        text = reconnect(text, first, "SCD", connectivity.pin_net(second, "Q"))
        text = reconnect(text, after, "SCD", connectivity.pin_net(first, "Q"))
        change = f"{second} now follows {flops[position - 1]} and {first} follows {second}"

    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(text)
    print(f"{options.kind}, chain {options.chain}, position {position}: {change}")
    print(f"wrote {options.out}")


if __name__ == "__main__":
    main()
