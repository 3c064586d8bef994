#!/usr/bin/env python3
"""Compare a metal-only change's DEF with its base's: every section but NETS
must be equal, and the nets that differ must be exactly the listed ones."""

import argparse
import re
import sys


def read_def(path):
    """Return the sections as {name: text} and the nets as {name: text}."""
    sections = {}
    nets = {}
    section = "HEADER"
    lines = []
    with open(path) as handle:
        text = handle.read()
    if not text.rstrip().endswith("END DESIGN"):
        raise SystemExit(f"def compare: {path} does not end with END DESIGN")
    for line in text.splitlines():
        opening = re.match(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|ROWS|TRACKS|GCELLGRID|NONDEFAULTRULES|"
                           r"REGIONS|GROUPS|PROPERTYDEFINITIONS)\s+\d+\s*;", line)
        if opening:
            sections[section] = "\n".join(lines)
            section, lines = opening.group(1), []
            continue
        if re.match(r"^END (\w+)", line) and section != "HEADER":
            sections[section] = "\n".join(lines)
            section, lines = "BODY_" + line.split()[1], []
            continue
        lines.append(line)
    sections[section] = "\n".join(lines)
    if "NETS" not in sections:
        raise SystemExit(f"def compare: {path} has no NETS section")
    name = None
    for line in sections.pop("NETS").splitlines():
        start = re.match(r"^\s*-\s+(\S+)", line)
        if start:
            name = start.group(1)
            if name in nets:
                raise SystemExit(f"def compare: net {name} appears twice in {path}")
            nets[name] = []
        elif name is None:
            raise SystemExit(f"def compare: cannot parse '{line.strip()}' in the NETS section of {path}")
        nets[name].append(line)
    return sections, {key: "\n".join(value) for key, value in nets.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--nets", required=True, help="file with the names of the nets that may differ, one a line")
    args = parser.parse_args()

    with open(args.nets) as handle:
        allowed = {line.strip() for line in handle if line.strip()}
    if not allowed:
        raise SystemExit(f"def compare: {args.nets} lists no net")

    base_sections, base_nets = read_def(args.base)
    changed_sections, changed_nets = read_def(args.changed)
    problems = []
    for section in sorted(set(base_sections) | set(changed_sections)):
        if base_sections.get(section) != changed_sections.get(section):
            label = section.replace("BODY_", "after ")
            problems.append(f"section {label} differs")

    differing = set()
    for name in sorted(set(base_nets) | set(changed_nets)):
        if base_nets.get(name) != changed_nets.get(name):
            differing.add(name)
    for name in sorted(differing - allowed):
        state = "added" if name not in base_nets else "removed" if name not in changed_nets else "rewired"
        problems.append(f"net {name} {state} outside the list")
    unchanged = sorted(allowed - differing)

    print(f"def compare: {len(base_nets)} nets in the base, {len(changed_nets)} in the change, "
          f"{len(differing)} differ")
    for name in sorted(differing):
        state = "added" if name not in base_nets else "removed" if name not in changed_nets else "rewired"
        print(f"  {name} {state}")
    for name in unchanged:
        print(f"  {name} listed, unchanged")
    if problems:
        for problem in problems:
            print(f"def compare: {problem}")
        print(f"FAIL: {len(problems)} differences outside the list")
        return 1
    print("PASS: only the listed nets differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
