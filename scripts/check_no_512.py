#!/usr/bin/env python3
"""No 512x32 SRAM in the libraries the flow reads or in anything it writes."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

FORBIDDEN = re.compile(rb"32x512|2kbyte", re.IGNORECASE)
ALLOWED_MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
READ_COMMANDS = {"read_liberty": "library", "read_lef": "lef"}
VIEW_SUFFIXES = {".gds", ".lef", ".lib", ".v", ".spef", ".sdc", ".tsv"}
RECIPE_OPTION = re.compile(r"--(?:[\w-]+-)?(lib|lef)\s+(\S+)")


class CheckError(Exception):
    pass


def make_variables(design):
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
    try:
        result = subprocess.run(["make", "-pRrq", "-f", "Makefile", f"DESIGN={design}", ":"],
                                capture_output=True, text=True, env=environment, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"cannot read the make database: {error}")
    text = result.stdout
    if "# Variables" not in text:
        raise CheckError("make printed no variable database")

    variables = {}
    recipes = []
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        while line.endswith("\\") and index + 1 < len(lines):
            index += 1
            line = line[:-1] + " " + lines[index].lstrip("\t ")
        index += 1
        if line.startswith("\t"):
            recipes.append(line.strip())
            continue
        match = re.match(r"^(?:export\s+)?([A-Za-z_][\w.-]*)\s*(:{1,3}=|=|\?=)\s?(.*)$", line)
        if match:
            variables[match.group(1)] = match.group(3)
    return variables, recipes


def expand(text, variables, depth=0):
    if depth > 20:
        raise CheckError(f"make reference nests too deeply in '{text}'")

    def replace(match):
        name = match.group(1) or match.group(2)
        if name not in variables:
            raise CheckError(f"make variable {name} is not set")
        return expand(variables[name], variables, depth + 1)

    expanded = re.sub(r"\$\(([A-Za-z_][\w.-]*)\)|\$\{([A-Za-z_][\w.-]*)\}", replace, text)
    if "$(" in expanded or "${" in expanded:
        raise CheckError(f"cannot expand '{text}'")
    return expanded


def tcl_commands(path):
    text = path.read_text()
    text = re.sub(r"\\\n\s*", " ", text)
    for number, line in enumerate(text.split("\n"), 1):
        if line.lstrip().startswith("#"):
            continue
        for command in line.split(";"):
            match = re.match(r"\s*\{?\s*(\w+)(.*)$", command)
            if not match or match.group(1) not in READ_COMMANDS:
                continue
            argument = re.search(r"(\[[^\]]*\]|\S+)\s*\}?\s*$", match.group(2))
            yield number, match.group(1), argument.group(1) if argument else None


def resolve_tcl_word(word, variables, where):
    match = re.fullmatch(r"\$::env\((\w+(?:\$\w+)?\w*)\)|\[flow_env\s+(\S+)\]", word)
    if not match:
        if "$" in word or "[" in word:
            raise CheckError(f"{where}: cannot resolve '{word}'")
        return [word]
    name = match.group(1) or match.group(2)
    if "$" not in name:
        if name not in variables:
            raise CheckError(f"{where}: {name} is not set by the Makefile")
        return [expand(variables[name], variables)]
    pattern = re.compile(re.sub(r"\\\$\w+", ".+", re.escape(name)) + "$")
    names = sorted(key for key in variables if pattern.match(key))
    if not names:
        raise CheckError(f"{where}: no Makefile variable matches {name}")
    return [expand(variables[key], variables) for key in names]


def flow_inputs(design):
    variables, recipes = make_variables(design)
    scripts = sorted(Path("flow").rglob("*.tcl"))
    if "SYNTH_SCRIPT" not in variables:
        raise CheckError("the Makefile names no SYNTH_SCRIPT")
    scripts.append(Path(expand(variables["SYNTH_SCRIPT"], variables)))

    inputs = {"library": set(), "lef": set()}
    for script in scripts:
        if not script.is_file():
            raise CheckError(f"flow script {script} is missing")
        for number, command, word in tcl_commands(script):
            if word is None:
                raise CheckError(f"{script}:{number}: {command} without a file")
            for path in resolve_tcl_word(word, variables, f"{script}:{number}"):
                inputs[READ_COMMANDS[command]].add(path)

    # Fault targets hand their checks planted copies, which no flow step reads.
    for recipe in recipes:
        for kind, word in RECIPE_OPTION.findall(recipe):
            path = expand(word, variables)
            if "/faults/" in str(path):
                print(f"note: {path} is a planted fault input and is not read by the flow")
                continue
            inputs["library" if kind == "lib" else "lef"].add(path)
    return inputs


def text_hits(path):
    hits = []
    with open(path, "rb") as handle:
        for number, line in enumerate(handle, 1):
            if FORBIDDEN.search(line):
                hits.append(f"{path}:{number}: {line.strip()[:100].decode(errors='replace')}")
    return hits


def netlist_macros(path):
    pattern = re.compile(rb"^\s*" + ALLOWED_MACRO.encode() + rb"\s+\S")
    with open(path, "rb") as handle:
        return sum(1 for line in handle if pattern.match(line))


def def_macros(path):
    pattern = re.compile(rb"^\s*-\s+\S+\s+" + ALLOWED_MACRO.encode() + rb"\b")
    with open(path, "rb") as handle:
        return sum(1 for line in handle if pattern.match(line))


def gds_hits(path):
    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckError("the klayout module is missing: run with the Python that has it")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    names = [cell.name for cell in layout.each_cell()]
    hits = [f"{path}: cell {name}" for name in names if FORBIDDEN.search(name.encode())]
    return hits, sum(1 for name in names if name == ALLOWED_MACRO)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="albatross", help="DESIGN value given to make")
    parser.add_argument("--build", help="folder the flow writes (default build/DESIGN)")
    parser.add_argument("--require", default="rtl,library,lef,netlist,def",
                        help="kinds of which at least one file must exist")
    parser.add_argument("--views", action="append", default=[],
                        help="folder of views (hand-off or committed), every file of which is checked")
    args = parser.parse_args()
    build = Path(args.build or f"build/{args.design}")
    required = set(filter(None, args.require.split(",")))

    try:
        design_files = json.loads(Path("design.json").read_text())["files"]
        inputs = flow_inputs(args.design)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL no 512x32: {error}")
        return 1

    files = {
        "rtl": [Path(name) for name in design_files],
        "library": [Path(name) for name in sorted(inputs["library"])],
        "lef": [Path(name) for name in sorted(inputs["lef"])],
        "netlist": sorted(build.rglob("*.v")),
        "def": sorted(build.rglob("*.def")),
        "views": sorted(set(build.rglob("*.lef")) | set(build.rglob("*.lib"))),
        "gds": sorted(set(build.rglob("*.gds")) | set(build.rglob("*.gds.gz"))),
    }
    # views: abstracts, timing models, netlists, parasitics, constraints and layouts
    for folder in args.views:
        views = sorted(path for path in Path(folder).rglob("*") if path.is_file() and path.suffix in VIEW_SUFFIXES)
        if not views:
            print(f"FAIL no 512x32: no view in {folder}")
            return 1
        files[f"view:{folder}"] = views
    unknown = required - set(files)
    if unknown:
        print(f"FAIL no 512x32: unknown kind {', '.join(sorted(unknown))}")
        return 1

    hits = []
    problems = []
    checked = 0
    for kind, paths in files.items():
        present = [path for path in paths if path.is_file()]
        missing = [path for path in paths if not path.is_file()]
        if kind in ("rtl", "library", "lef"):
            problems += [f"{kind} file {path} is missing" for path in missing]
        if not present:
            message = f"no {kind} file in {build}" if kind not in ("rtl", "library", "lef") else f"no {kind} file"
            if kind in required:
                problems.append(message + " (required)")
            print(f"  {kind:8s} not checked: {message}")
            continue
        for path in present:
            try:
                if kind == "gds" or path.suffix == ".gds":
                    found, macros = gds_hits(path)
                    note = f", {macros} cell {ALLOWED_MACRO}"
                else:
                    found = text_hits(path)
                    note = ""
                    if kind == "netlist" or path.suffix == ".v":
                        note = f", {netlist_macros(path)} instances of {ALLOWED_MACRO}"
                    elif kind == "def":
                        note = f", {def_macros(path)} components of {ALLOWED_MACRO}"
            except (CheckError, OSError) as error:
                problems.append(str(error))
                continue
            checked += 1
            hits += found
            if kind != "rtl":
                print(f"  {kind.split(':')[0]:8s} {path}: {len(found)} references{note}")
        if kind == "rtl":
            print(f"  {kind:8s} {len(present)} files of design.json")

    for line in hits[:20]:
        print(f"  found {line}")
    for line in problems:
        print(f"  error: {line}")
    if hits or problems:
        print(f"FAIL no 512x32: {len(hits)} references in {checked} files, {len(problems)} errors")
        return 1
    print(f"PASS no 512x32: 0 references in {checked} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
