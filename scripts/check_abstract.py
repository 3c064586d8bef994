#!/usr/bin/env python3
"""Outline and pins of a block abstract against a reference abstract."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL abstract: {message}")
    sys.exit(1)


def read_abstract(path):
    """Macro size and, for each pin, its direction, use and port shapes."""
    if not path.is_file():
        fail(f"no abstract {path}")
    size = None
    pins = {}
    pin = None
    layer = None
    macros = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macros += 1
        elif words[0] == "SIZE" and pin is None:
            if len(words) != 5 or words[2] != "BY":
                fail(f"{path}:{number}: unread SIZE line")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is not None and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            numbers = re.findall(r"-?[0-9.]+", line)
            if len(numbers) != 4 or layer is None:
                fail(f"{path}:{number}: unread RECT line")
            pins[pin]["shapes"].append((layer, *(round(float(value), 3) for value in numbers)))
    if macros != 1:
        fail(f"{path} holds {macros} macros, not one")
    if size is None:
        fail(f"{path} has no SIZE")
    if not pins:
        fail(f"{path} has no pins")
    return size, pins


def edge_order(size, pins):
    """Pins on each edge of the outline, in order along it."""
    width, height = size
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in pins.items():
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if x0 <= 0:
                edges["west"].append((y0, name))
            elif x1 >= width:
                edges["east"].append((y0, name))
            elif y0 <= 0:
                edges["south"].append((x0, name))
            elif y1 >= height:
                edges["north"].append((x0, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", type=Path, help="the new abstract")
    parser.add_argument("--reference", type=Path, required=True, help="the reference abstract")
    # A derivative with another outline keeps the reference's signal pins:
    # it names its own outline, and its supply pins, which follow its edges,
    # are left out of the comparison.
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="the outline that the new abstract must have, um, in place of the reference's")
    parser.add_argument("--signal-pins", action="store_true", help="compare the signal pins alone")
    args = parser.parse_args()

    size, pins = read_abstract(args.abstract)
    reference_size, reference_pins = read_abstract(args.reference)
    expected_size = tuple(args.outline) if args.outline else reference_size
    if size != expected_size:
        fail(f"outline {size[0]} x {size[1]} um, expected {expected_size[0]} x {expected_size[1]} um")
    if args.signal_pins:
        supplies = {"POWER", "GROUND"}
        pins = {name: pin for name, pin in pins.items() if pin["use"] not in supplies}
        reference_pins = {name: pin for name, pin in reference_pins.items() if pin["use"] not in supplies}
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    if missing or extra:
        fail(f"pins missing: {', '.join(missing) or 'none'}; pins added: {', '.join(extra) or 'none'}")
    for name, reference in reference_pins.items():
        pin = pins[name]
        for key in ("direction", "use"):
            if pin[key] != reference[key]:
                fail(f"pin {name} has {key} {pin[key]}, the reference {reference[key]}")
        if sorted(pin["shapes"]) != sorted(reference["shapes"]):
            fail(f"pin {name} moved: {sorted(pin['shapes'])} against {sorted(reference['shapes'])}")
    order = edge_order(size, pins)
    if order != edge_order(reference_size, reference_pins):
        fail("the order of pins along an edge differs from the reference")
    counts = ", ".join(f"{len(names)} {edge}" for edge, names in order.items())
    kind = "signal pins" if args.signal_pins else "pins"
    print(f"PASS abstract: outline {size[0]} x {size[1]} um and {len(pins)} {kind} ({counts}) "
          f"as in {args.reference}")


if __name__ == "__main__":
    main()
