#!/usr/bin/env python3
"""Write CORDIC test vectors with the reference model's results."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import albatross_model as model  # noqa: E402


def edge_points(W):
    low = -(1 << (W - 1))
    high = (1 << (W - 1)) - 1
    bound = 1 << (W - 2)
    points = [(0, 0)]

    # axes, small and large
    for k in (1, 2, 3, 4, 5, 100, bound - 1, bound, high):
        points += [(k, 0), (-k, 0), (0, k), (0, -k)]
    points += [(low, 0), (0, low)]

    # the -90/+90 boundary, where the pre-rotation flips
    for y in (1, 2, 7, bound, high, -1, -2, -7, -bound, low):
        for x in (-2, -1, 0, 1, 2):
            points.append((x, y))

    # one point each side of every quadrant border
    for sx in (-1, 1):
        for sy in (-1, 1):
            for k in (1, 3, bound - 1, bound):
                points += [(sx * k, sy), (sx, sy * k), (sx * k, sy * k)]

    # largest magnitudes within plus or minus 2^(W-2), and full scale
    for x in (-bound, bound, -bound + 1, bound - 1):
        for y in (-bound, bound, -bound + 1, bound - 1, 0):
            points += [(x, y), (y, x)]
    for x in (low, high, low + 1):
        for y in (low, high, low + 1, 0, 1, -1):
            points += [(x, y), (y, x)]
    return points


def random_points(W, count, rng):
    low = -(1 << (W - 1))
    high = (1 << (W - 1)) - 1
    bound = 1 << (W - 2)
    points = []
    for n in range(count):
        kind = n % 4
        if kind == 0:
            points.append((rng.randint(-bound, bound), rng.randint(-bound, bound)))
        elif kind == 1:
            points.append((rng.randint(low, high), rng.randint(low, high)))
        elif kind == 2:
            points.append((rng.randint(-16, 16), rng.randint(-16, 16)))
        else:
            radius = rng.uniform(0.9, 1.0) * bound
            angle = rng.uniform(0.0, 2.0 * math.pi)
            x = max(-bound, min(bound, round(radius * math.cos(angle))))
            y = max(-bound, min(bound, round(radius * math.sin(angle))))
            points.append((x, y))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    points = edge_points(args.width) + random_points(args.width, args.count, rng)
    with open(args.out, "w") as handle:
        for x, y in points:
            magnitude, phase = model.cordic(x, y, args.width)
            handle.write(f"{x & 0xffff:04x} {y & 0xffff:04x} {magnitude:04x} {phase:04x}\n")
    print(f"{len(points)} CORDIC vectors, W = {args.width}")


if __name__ == "__main__":
    main()
