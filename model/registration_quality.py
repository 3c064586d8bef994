#!/usr/bin/env python3
"""Print the registration quality table of model/README.rst."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import albatross_model as model  # noqa: E402
from synthetic import Texture, live_tile, reference_tile  # noqa: E402

SEEDS = range(1, 6)

CASES = [
    ("none", 0.0, 1.0, 0, 0),
    ("rotation +11.25", 11.25, 1.0, 0, 0),
    ("rotation -22.5", -22.5, 1.0, 0, 0),
    ("scale 2^(2/8)", 0.0, 2 ** 0.25, 0, 0),
    ("scale 2^(-2/8)", 0.0, 2 ** -0.25, 0, 0),
    ("shift (3, -5)", 0.0, 1.0, 3, -5),
    ("+11.25, 2^(2/8)", 11.25, 2 ** 0.25, 0, 0),
    ("+11.25, (3, -5)", 11.25, 1.0, 3, -5),
    ("-22.5, 2^(2/8), (3, -5)", -22.5, 2 ** 0.25, 3, -5),
]

FINE = {"window": (10, 15), "shortest": 3, "longest": 8}
COARSE = {"window": (10, 15), "shortest": 6, "longest": 24}
OPEN = {"window": None, "shortest": 3, "longest": 8}

# name, texture, emphasis, W, window
COLUMNS = [
    ("fine W16", FINE, 1, 16, True),
    ("fine W15", FINE, 1, 15, True),
    ("fine W14", FINE, 1, 14, True),
    ("fine, no emph.", FINE, 0, 16, True),
    ("coarse W16", COARSE, 1, 16, True),
    ("open W16", OPEN, 1, 16, True),
    ("open W15", OPEN, 1, 15, True),
    ("open W14", OPEN, 1, 14, True),
    ("fine, win. off", FINE, 1, 16, False),
    ("open, win. off", OPEN, 1, 16, False),
]


def score(texture_options, emphasis, W, window, rotation, scale, dx, dy):
    angle_scale = 0
    every = 0
    for seed in SEEDS:
        texture = Texture(seed, **texture_options)
        result = model.run_pair(reference_tile(texture),
                                live_tile(texture, rotation, scale, dx, dy), emphasis, 0, W,
                                window=window)
        ideal = (-round(rotation / 5.625), round(8 * math.log2(scale)), -dy, -dx)
        got = (result["rot"], result["scale"], result["dy"], result["dx"])
        angle_scale += got[:2] == ideal[:2]
        every += got == ideal
    return f"{angle_scale}/{every}"


def main():
    width = 26
    header = ["Case"] + [name for name, *_ in COLUMNS]
    rows = [[label] + [score(options, emphasis, W, window, rotation, scale, dx, dy)
                       for _, options, emphasis, W, window in COLUMNS]
            for label, rotation, scale, dx, dy in CASES]
    sizes = [width] + [max(len(name), 5) for name in header[1:]]
    rule = " ".join("=" * size for size in sizes)
    print(rule)
    print(" ".join(text.ljust(size) for text, size in zip(header, sizes)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(size) for text, size in zip(row, sizes)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
