#!/usr/bin/env python3
"""Bad inputs for the project's own checks, each made from a copy of a good one."""

import argparse
import json
import re
import sys
from pathlib import Path

MACRO_256 = "sky130_sram_1kbyte_1rw1r_32x256_8"
MACRO_512 = "sky130_sram_2kbyte_1rw1r_32x512_8"
FLOP = "sky130_fd_sc_hd__dfxtp_1"


def fail(message):
    print(f"make_faults: {message}", file=sys.stderr)
    sys.exit(1)


def wide_macro(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    text = Path(args.netlist).read_text()
    text, count = re.subn(rf"^(\s*){MACRO_256}(\s+\\?u_mem_tb0[./]u_macro\b)", rf"\g<1>{MACRO_512}\2",
                          text, count=1, flags=re.M)
    if count != 1:
        fail(f"{args.netlist}: no instance u_mem_tb0/u_macro of {MACRO_256}")
    (out / "synth.v").write_text(text)

    if args.def_file:
        text = Path(args.def_file).read_text()
        text, count = re.subn(rf"^(\s*-\s+u_mem_tb0\S*u_macro\s+){MACRO_256}\b", rf"\g<1>{MACRO_512}",
                              text, count=1, flags=re.M)
        if count != 1:
            fail(f"{args.def_file}: no component u_mem_tb0/u_macro of {MACRO_256}")
        (out / Path(args.def_file).name).write_text(text)
    print(f"{out}: u_mem_tb0/u_macro is a {MACRO_512}")


def extra_stage(args):
    # Every read capture flop of u_mem_tb0 drives a new flop, which then
    # drives the capture flop's old net, so the whole read gains one cycle.
    text = Path(args.netlist).read_text()
    pattern = re.compile(r"^([ \t]*)(\S+)\s+\\(u_mem_tb0([./])dout0_q\[(\d+)\])(\S*)\s+\((.*?)\);[ \t]*$", re.M | re.S)
    count = 0

    def insert(match):
        nonlocal count
        indent, _, _, separator, bit, _, body = match.groups()
        clock = re.search(r"\.CLK\((.*?)\)", body)
        output = re.search(r"\.Q\((.*?)\)", body)
        if not clock or not output:
            fail(f"cannot read the pins of {match.group(3)}")
        early = f"\\u_mem_tb0{separator}dout0_early[{bit}] "
        count += 1
        statement = match.group(0).replace(f".Q({output.group(1)})", f".Q({early})", 1)
        return (f"{indent}wire {early};\n{statement}\n"
                f"{indent}{FLOP} \\u_mem_tb0{separator}dout0_extra_q[{bit}]  (\n"
                f"{indent}  .CLK({clock.group(1)}),\n{indent}  .D({early}),\n{indent}  .Q({output.group(1)})\n"
                f"{indent});\n")

    text = pattern.sub(insert, text)
    if count == 0:
        fail(f"{args.netlist}: no read capture flop u_mem_tb0/dout0_q")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{args.out}: {count} registers added after u_mem_tb0/dout0_q")


def other_figure(args):
    text = Path(args.log).read_text()
    text, count = re.subn(r"^FIGURE pair_cycles (\d+)",
                          lambda match: f"FIGURE pair_cycles {int(match.group(1)) + args.change}", text, flags=re.M)
    if count != 1:
        fail(f"{args.log}: {count} lines FIGURE pair_cycles, expected one")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{args.out}: pair_cycles changed by {args.change}")


def drop_reset(args):
    # The register keeps its clocked assignments; only its reset value goes.
    source = Path(args.rtl)
    text = source.read_text()
    assignment = re.compile(rf"^[ \t]*{re.escape(args.register)}\s*<=[^;]*;\n", re.M)
    branches = [block for block in re.finditer(r"if\s*\(\s*!\s*\w*rst\w*\s*\)\s*begin(.*?)\bend\b", text, re.S)
                if assignment.search(block.group(1))]
    if len(branches) != 1:
        fail(f"{source}: {len(branches)} reset branches assign {args.register}, expected one")
    block = branches[0]
    inner = assignment.sub("", block.group(1), count=1)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    copy = out / source.name
    copy.write_text(text[:block.start(1)] + inner + text[block.end(1):])

    if args.list.endswith(".json"):
        entries = json.loads(Path(args.list).read_text())["files"]
    else:
        entries = Path(args.list).read_text().split()
    if str(source) not in entries:
        fail(f"{args.list} does not list {source}")
    (out / "rtl.f").write_text("\n".join(str(copy) if entry == str(source) else entry for entry in entries) + "\n")
    print(f"{copy}: {args.register} without reset; {out / 'rtl.f'} selects it")


def drop_term(args):
    # The term goes from the one function of that name; the rest of the file stays.
    source = Path(args.rtl)
    text = source.read_text()
    functions = list(re.finditer(rf"\bfunction\b[^;]*?\b{re.escape(args.function)}\s*\(.*?\bendfunction\b", text, re.S))
    if len(functions) != 1:
        fail(f"{source}: {len(functions)} functions {args.function}, expected one")
    body = functions[0]
    term = r"\s*".join(re.escape(word) for word in args.term.split())
    inner, count = re.subn(rf"\s*{term}(?=\s*[;)])", "", body.group(0))
    if count != 1:
        fail(f"{source}: {count} terms '{args.term}' at the end of an expression in {args.function}, expected one")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    copy = out / source.name
    copy.write_text(text[:body.start()] + inner + text[body.end():])
    print(f"{copy}: {args.function} without '{args.term}'")


def moved_tie(args):
    # The outputs of the tie cell swap nets, as a metal-only change that
    # moves the revision bit's net to the other output of the same cell.
    text = Path(args.netlist).read_text()
    cell = re.escape(args.instance).replace("/", "[./]")
    pattern = re.compile(rf"^([ \t]*sky130_fd_sc_hd__conb_1\s+\\?{cell}\s+\()(.*?)(\);)", re.M | re.S)
    matches = pattern.findall(text)
    if len(matches) != 1:
        fail(f"{args.netlist}: {len(matches)} conb_1 instances {args.instance}, expected one")

    def swap(match):
        body = re.sub(r"\.(HI|LO)(\s*\()", lambda pin: f".{'LO' if pin.group(1) == 'HI' else 'HI'}{pin.group(2)}",
                      match.group(2))
        return match.group(1) + body + match.group(3)

    text = pattern.sub(swap, text, count=1)
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"{out}: {args.instance} with HI and LO swapped")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("wide-macro", help="a netlist and DEF with a 512x32 macro")
    command.add_argument("--netlist", required=True)
    command.add_argument("--def", dest="def_file")
    command.add_argument("--out", required=True)
    command.set_defaults(run=wide_macro)

    command = commands.add_parser("extra-stage", help="a netlist with one more register in the transpose read")
    command.add_argument("netlist")
    command.add_argument("out")
    command.set_defaults(run=extra_stage)

    command = commands.add_parser("other-figure", help="a workload log with another pair_cycles figure")
    command.add_argument("log")
    command.add_argument("out")
    command.add_argument("--change", type=int, default=1)
    command.set_defaults(run=other_figure)

    command = commands.add_parser("drop-reset", help="an RTL copy with one register's reset removed")
    command.add_argument("rtl")
    command.add_argument("register")
    command.add_argument("--list", required=True, help="file list, or design.json, in which the copy replaces the original")
    command.add_argument("--out", required=True)
    command.set_defaults(run=drop_reset)

    command = commands.add_parser("drop-term", help="an RTL copy with one term taken out of a function")
    command.add_argument("rtl")
    command.add_argument("function")
    command.add_argument("term", help="the term with its operator, such as '&& !hold'")
    command.add_argument("--out", required=True, help="folder of the copy")
    command.set_defaults(run=drop_term)

    command = commands.add_parser("moved-tie", help="a netlist with one revision tie's net on its other output")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("--instance", default="u_regs/u_rev_3")
    command.set_defaults(run=moved_tie)

    args = parser.parse_args()
    try:
        args.run(args)
    except OSError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
