#!/usr/bin/env python3
"""Copy of the register block's RTL with the net of one revision tie on its other output."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="albatross_regs.sv to read")
    parser.add_argument("out", help="copy to write")
    parser.add_argument("instance", help="tie cell, such as u_rev_3")
    args = parser.parse_args()

    text = Path(args.rtl).read_text()
    pattern = re.compile(rf"(sky130_fd_sc_hd__conb_1\s+{re.escape(args.instance)}\s*\(\s*)"
                         r"\.HI\(\s*(\w*)\s*\)\s*,\s*\.LO\(\s*(\w*)\s*\)")
    matches = pattern.findall(text)
    if len(matches) != 1:
        sys.exit(f"move_tie: {args.rtl} has {len(matches)} conb_1 instances {args.instance} in the form .HI(..), .LO(..)")
    _, high, low = matches[0]
    if bool(high) == bool(low):
        sys.exit(f"move_tie: {args.instance} must drive exactly one of HI and LO")

    text = pattern.sub(lambda match: f"{match.group(1)}.HI({match.group(3)}), .LO({match.group(2)})", text)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    net = high or low
    print(f"{args.out}: {args.instance} drives {net} from {'LO' if high else 'HI'}")


if __name__ == "__main__":
    main()
