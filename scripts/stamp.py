#!/usr/bin/env python3
"""Content stamp of a flow stage's inputs.

The stamp file is rewritten only when the hash of the named files and values
changes, so make reruns a stage on a change of content and not of dates.
"""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--value", action="append", default=[], help="NAME=VALUE that the stage also depends on")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    lines = []
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"stamp: missing input {path}")
        file_hash = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{file_hash}  {path}")
    for value in sorted(args.value):
        lines.append(f"value  {value}")
    for line in lines:
        digest.update(line.encode() + b"\n")
    text = f"{digest.hexdigest()}\n" + "\n".join(lines) + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == text:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
