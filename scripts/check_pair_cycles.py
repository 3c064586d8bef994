#!/usr/bin/env python3
"""Sustained-run pair cycles against the specification's cycle count."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

SECTION = "Cycle counts"
FIGURE = "pair_cycles"
GOAL = "bench_pair_cycles"
ADORNMENT = re.compile(r"^([=\-~^\"'`#*+:.])\1+\s*$")
NUMBER = re.compile(r"(?<![\w.])(\d{1,3}(?:,\d{3})+|\d+)(?![\w.])")


class CheckError(Exception):
    pass


# specification

def section_lines(path, title):
    try:
        lines = Path(path).read_text().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    levels = []
    headings = []
    for index in range(1, len(lines)):
        text = lines[index - 1].rstrip()
        match = ADORNMENT.match(lines[index])
        if not text or not match or len(lines[index].rstrip()) < len(text.strip()):
            continue
        if ADORNMENT.match(text):
            continue
        overline = index >= 2 and lines[index - 2].rstrip() == lines[index].rstrip()
        style = (match.group(1), overline)
        if style not in levels:
            levels.append(style)
        headings.append((index - 1, text.strip(), levels.index(style), overline))

    chosen = [heading for heading in headings if heading[1] == title]
    if not chosen:
        raise CheckError(f"{path} has no section '{title}'")
    if len(chosen) > 1:
        raise CheckError(f"{path} has {len(chosen)} sections named '{title}'")
    start, _, level, _ = chosen[0]
    end = len(lines)
    for line, _, other, overline in headings:
        if line > start and other <= level:
            end = line - 1 if overline else line
            break
    return lines[start + 2:end], start + 3


def table_rows(lines):
    """Rows of the simple, grid and list tables in some reStructuredText lines."""
    rows = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r"^\s*=+( +=+)+\s*$", line):
            spans = [(match.start(), match.end()) for match in re.finditer(r"=+", line)]
            index += 1
            borders = 1
            while index < len(lines) and borders < 3:
                current = lines[index]
                if re.match(r"^\s*=+( +=+)+\s*$", current):
                    borders += 1
                elif re.match(r"^\s*-+( +-+)+\s*$", current):
                    pass
                elif current.strip():
                    cells = [current[begin:(spans[number + 1][0] if number + 1 < len(spans) else len(current))].strip()
                             for number, (begin, _) in enumerate(spans)]
                    if not cells[0] and rows:
                        rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], cells)]
                    else:
                        rows.append(cells)
                index += 1
            continue
        if line.lstrip().startswith("|") and line.rstrip().endswith("|"):
            rows.append([cell.strip() for cell in line.strip().strip("|").split("|")])
        elif re.match(r"^\s*\* - ", line):
            cells = [line.split("* - ", 1)[1].strip()]
            index += 1
            while index < len(lines) and re.match(r"^\s+- ", lines[index]) and not re.match(r"^\s*\* - ", lines[index]):
                cells.append(lines[index].split("- ", 1)[1].strip())
                index += 1
            rows.append(cells)
            continue
        index += 1
    return [[re.sub(r"^\\\s*", "", cell) for cell in row] for row in rows]


def specified_cycles(path, label):
    lines, first_line = section_lines(path, SECTION)
    rows = table_rows(lines)
    if not rows:
        raise CheckError(f"section '{SECTION}' of {path} holds no table")
    pattern = re.compile(label, re.IGNORECASE)
    found = {}
    for row in rows:
        text = [cell for cell in row if not NUMBER.fullmatch(cell.replace(" ", ""))]
        numbers = [cell for cell in row if NUMBER.fullmatch(cell.replace(" ", ""))]
        if any(pattern.search(cell) for cell in text) and numbers:
            found[" | ".join(row)] = int(numbers[-1].replace(",", ""))
    if not found:
        raise CheckError(f"no table row of section '{SECTION}' (from line {first_line}) matches '{label}' "
                         "and gives a number")
    if len(set(found.values())) > 1:
        raise CheckError("rows disagree: " + "; ".join(f"'{row}' = {value}" for row, value in found.items()))
    return next(iter(found.values())), next(iter(found))


# limit and log

def goal_limit(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    values = [goal.get("max") for goal in limits.get("goal", []) if goal.get("figure") == GOAL]
    if len(values) != 1 or not isinstance(values[0], (int, float)):
        raise CheckError(f"{path} has no single [[goal]] with a max for {GOAL}")
    return values[0]


def find_log():
    candidates = sorted(Path("build/signoff").glob("*/**/*workload*.log"), key=lambda path: path.stat().st_mtime)
    if not candidates:
        raise CheckError("no workload log under build/signoff and none given with --log")
    return candidates[-1]


def bench_cycles(path):
    try:
        lines = Path(path).read_text(errors="replace").split("\n")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    failed = any(word in line for line in lines for word in ("BENCH FAIL", "%Error", "Assertion failed"))
    if failed or not passed:
        raise CheckError(f"the run in {path} did not pass, so its figure does not count")
    figures = []
    for number, line in enumerate(lines, 1):
        if not line.startswith(f"FIGURE {FIGURE}"):
            continue
        match = re.fullmatch(rf"FIGURE {FIGURE} (\d+)\s*", line)
        if not match:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        figures.append(int(match.group(1)))
    if len(figures) != 1:
        raise CheckError(f"{path} has {len(figures)} lines 'FIGURE {FIGURE} N', expected one")
    return figures[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", help="log of the bench's workload run (default: newest under build/signoff)")
    parser.add_argument("--spec", default="doc/plan.rst")
    parser.add_argument("--limits", default="signoff/albatross.limits.toml")
    parser.add_argument("--row", default=r"\bpair\b", help="pattern of the table row that gives a pair's cycles")
    args = parser.parse_args()

    errors = []
    try:
        log = Path(args.log) if args.log else find_log()
        measured = bench_cycles(log)
    except CheckError as error:
        errors.append(str(error))
    try:
        specified, row = specified_cycles(args.spec, args.row)
    except CheckError as error:
        errors.append(str(error))
    try:
        limit = goal_limit(args.limits)
    except CheckError as error:
        errors.append(str(error))
    if errors:
        for line in errors:
            print(f"  error: {line}")
        print(f"FAIL pair cycles: {len(errors)} inputs could not be read")
        return 1

    print(f"  bench {log}: {measured} cycles")
    print(f"  specification {args.spec}, '{SECTION}': {specified} cycles ('{row}')")
    print(f"  limit {limit} cycles ({args.limits})")
    problems = []
    if measured != specified:
        problems.append(f"bench {measured} differs from the specification's {specified}")
    if specified > limit:
        problems.append(f"the specification's {specified} exceeds the limit of {limit}")
    if problems:
        print(f"FAIL pair cycles: {'; '.join(problems)}")
        return 1
    print(f"PASS pair cycles: {measured}, as specified, limit {limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
