#!/usr/bin/env python3
"""Write resampler test memories and a cycle-by-cycle stimulus with the reference model's results."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import albatross_model as model  # noqa: E402

MODE_DIRECT = 0
MODE_LOG_POLAR = 1
MODE_WARP = 2

# cycles the configuration is held after the last point, the resampler's stated minimum
HOLD = 18
# warp coefficients are formed ahead of the points
WARP_LEAD = 3

WARP_BINS = [(0, 0), (15, 0), (-16, 0), (0, -16), (0, 15), (15, 15), (-16, -16),
             (-15, 15), (15, -16), (-16, 15), (7, -3), (-5, 9), (1, 1), (-1, 8)]


def random_magnitude(rng):
    # log-uniform, so both small values and saturating ones occur
    bits = rng.randint(0, 16)
    return rng.randint(0, (1 << bits) - 1)


def make_data(rng):
    magnitude = [[random_magnitude(rng) for _ in range(17)] for _ in range(32)]
    for ky in range(0, 32, 5):
        magnitude[ky][rng.randrange(17)] = 65535
    tiles = [[[rng.randint(0, 255) for _ in range(32)] for _ in range(32)] for _ in range(2)]
    tiles[1][0][0] = 0
    tiles[1][31][31] = 255
    tiles[0][5] = [255] * 32
    return magnitude, tiles


def memory_images(magnitude, tiles, rng):
    # Words and halves that no pass writes (kx 17 and up) hold random values,
    # so a fetch that touched them would change the result.
    mag = [[rng.getrandbits(32) for _ in range(256)] for _ in range(2)]
    for ky in range(32):
        for kx in range(17):
            word = ((ky >> 1) << 4) | (kx >> 1)
            shift = 16 * (kx & 1)
            image = mag[ky & 1]
            image[word] = (image[word] & ~(0xFFFF << shift)) | (magnitude[ky][kx] << shift)
    pix = [[0] * 256 for _ in range(2)]
    for slot in range(2):
        for y in range(32):
            for x in range(32):
                word = (slot << 7) | ((y >> 1) << 3) | (x >> 2)
                pix[y & 1][word] |= tiles[slot][y][x] << (8 * (x & 3))
    return mag, pix


def pass_points(order, rng):
    points = [(row, col) for row in range(32) for col in range(32)]
    if order == "shuffled":
        rng.shuffle(points)
    return points


def build_passes(rng):
    passes = [
        dict(mode=MODE_DIRECT, emphasis=0, window=0, rot=0, scale=0, slot=0, order="rows", gaps=False),
        dict(mode=MODE_DIRECT, emphasis=1, window=1, rot=-16, scale=15, slot=1, order="rows", gaps=True),
        dict(mode=MODE_DIRECT, emphasis=0, window=1, rot=3, scale=0, slot=0, order="shuffled", gaps=False),
        dict(mode=MODE_LOG_POLAR, emphasis=0, window=0, rot=0, scale=0, slot=0, order="rows", gaps=False),
        dict(mode=MODE_LOG_POLAR, emphasis=1, window=1, rot=0, scale=0, slot=1, order="rows", gaps=False),
        dict(mode=MODE_LOG_POLAR, emphasis=1, window=0, rot=7, scale=-3, slot=0, order="shuffled", gaps=True),
        dict(mode=MODE_LOG_POLAR, emphasis=0, window=1, rot=0, scale=0, slot=0, order="shuffled", gaps=False),
    ]
    for index, (rot, scale) in enumerate(WARP_BINS):
        passes.append(dict(mode=MODE_WARP, emphasis=index % 2, window=(index // 2) % 2, rot=rot, scale=scale,
                           slot=1, order="shuffled" if index % 3 == 2 else "rows", gaps=index % 4 == 3))
    passes.append(dict(mode=MODE_WARP, emphasis=0, window=1, rot=-3, scale=-9, slot=0, order="rows", gaps=False))
    passes.append(dict(mode=MODE_DIRECT, emphasis=0, window=0, rot=5, scale=5, slot=1, order="rows", gaps=False))

    # Every (rot_bin, scale_bin) pair with the window off, since a table entry
    # that is off by one can change as little as four points of a pass.
    for rot in range(-16, 16):
        for scale in range(-16, 16):
            passes.append(dict(mode=MODE_WARP, emphasis=0, window=0, rot=rot, scale=scale, slot=1,
                               order="rows", gaps=False))
    return passes


def expected(config, magnitude, tiles, row, col, W):
    window = bool(config["window"])
    if config["mode"] == MODE_DIRECT:
        return model.resample_direct(tiles[config["slot"]], row, col, W, window=window)
    if config["mode"] == MODE_LOG_POLAR:
        return model.resample_logpolar(magnitude, row, col, config["emphasis"], W)
    return model.resample_warp(tiles[config["slot"]], config["rot"], config["scale"], row, col, W, window=window)


def stimulus(passes, magnitude, tiles, W, warp_lead, rng):
    """One line a cycle: valid mode emphasis window rot scale slot row col expected."""
    lines = []
    idle = dict(mode=MODE_DIRECT, emphasis=0, window=0, rot=0, scale=0, slot=0)

    def cycle(config, valid, row=0, col=0, value=0):
        lines.append(f"{valid} {config['mode']} {config['emphasis']} {config['window']} {config['rot'] & 31} "
                     f"{config['scale'] & 31} {config['slot']} {row} {col} {value & 0xFFFF:04x}")

    for _ in range(4):
        cycle(idle, 0)
    for config in passes:
        lead = warp_lead if config["mode"] == MODE_WARP else 0
        for _ in range(lead):
            cycle(config, 0)
        for row, col in pass_points(config["order"], rng):
            while config["gaps"] and rng.random() < 0.2:
                cycle(config, 0)
            cycle(config, 1, row, col, expected(config, magnitude, tiles, row, col, W))
        for _ in range(HOLD):
            cycle(config, 0)
    for _ in range(8):
        cycle(idle, 0)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--warp-lead", type=int, default=WARP_LEAD,
                        help="cycles between the warp bins and the first point")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    magnitude, tiles = make_data(rng)
    mag, pix = memory_images(magnitude, tiles, rng)
    args.out.mkdir(parents=True, exist_ok=True)
    for name, image in (("mag0", mag[0]), ("mag1", mag[1]), ("pix0", pix[0]), ("pix1", pix[1])):
        (args.out / f"{name}.hex").write_text("".join(f"{word:08x}\n" for word in image))
    lines = stimulus(build_passes(rng), magnitude, tiles, args.width, args.warp_lead, rng)
    (args.out / "stimulus.txt").write_text("\n".join(lines) + "\n")
    points = sum(line[0] == "1" for line in lines)
    print(f"{len(lines)} cycles, {points} points")


if __name__ == "__main__":
    main()
