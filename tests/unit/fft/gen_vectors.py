#!/usr/bin/env python3
"""Write FFT unit test passes with the reference model's results."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import albatross_model as model  # noqa: E402


def clamp(value, bound):
    return max(-bound, min(bound, value))


def random_frame(rng, bound):
    return [(rng.randint(-bound, bound), rng.randint(-bound, bound)) for _ in range(32)]


def extreme_frame(rng, bound):
    return [(rng.choice((-bound, bound)), rng.choice((-bound, bound))) for _ in range(32)]


def real_frame(rng, bound):
    return [(rng.randint(-bound, bound), 0) for _ in range(32)]


def tone_frame(k, bound, phase):
    return [(clamp(round(bound * math.cos(2 * math.pi * k * n / 32 + phase)), bound),
             clamp(round(bound * math.sin(2 * math.pi * k * n / 32 + phase)), bound))
            for n in range(32)]


def impulse_frame(position, value):
    frame = [(0, 0)] * 32
    frame[position] = value
    return frame


def fixed_frames(rng, bound):
    frames = [[(0, 0)] * 32]
    frames += [[(bound, bound)] * 32, [(-bound, -bound)] * 32, [(bound, -bound)] * 32]
    frames.append([((-1) ** n * bound, (-1) ** (n >> 1) * bound) for n in range(32)])
    frames.append([(bound if n < 16 else -bound, -bound if n & 1 else bound) for n in range(32)])
    for k in range(32):
        frames.append(tone_frame(k, bound, rng.uniform(0, 2 * math.pi)))
        frames.append(tone_frame(k, bound, math.pi / 4))
    frames += [extreme_frame(rng, bound) for _ in range(8)]
    frames += [[(rng.choice((-1, 0, 1)), rng.choice((-1, 0, 1))) for _ in range(32)] for _ in range(8)]
    return frames


def passes(rng, W):
    """Each pass: (inverse, frames, extra drain cycles, points before a reset or -1).

    A frame of None is 32 cycles without valid input, with random data.
    """
    bound = 1 << (W - 2)
    result = []

    # single impulse, then every impulse position back to back
    result.append((False, [impulse_frame(0, (bound, 0))], 0, -1))
    impulses = [impulse_frame(n, (rng.choice((-bound, bound)), rng.randint(-bound, bound)))
                for n in range(32)]
    result.append((False, impulses, 0, -1))
    result.append((True, impulses, 3, -1))

    # zero, full-scale patterns and tones
    result.append((False, fixed_frames(rng, bound), 1, -1))
    result.append((True, fixed_frames(rng, bound), 0, -1))

    # idle frames inside a pass, the counter running on
    mixed = [random_frame(rng, bound), None, random_frame(rng, bound), None, None,
             real_frame(rng, bound), None, extreme_frame(rng, bound)]
    result.append((False, mixed, 5, -1))
    result.append((True, mixed, 0, -1))

    # reset in mid-pass, then a clean pass
    result.append((True, [random_frame(rng, bound) for _ in range(3)], 0, 45))
    result.append((False, [random_frame(rng, bound) for _ in range(4)], 0, -1))

    # random passes
    for _ in range(60):
        inverse = rng.random() < 0.5
        frames = []
        for _ in range(rng.choice((1, 1, 2, 5, 16, 17))):
            kind = rng.random()
            if kind < 0.6:
                frames.append(random_frame(rng, bound))
            elif kind < 0.8:
                frames.append(real_frame(rng, bound))
            elif kind < 0.9:
                frames.append(extreme_frame(rng, bound))
            else:
                frames.append(None)
        result.append((inverse, frames, rng.choice((0, 0, 1, 2, 7, 40)), -1))
    return result


def hex16(value):
    return f"{value & 0xFFFF:04x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed * 100 + args.width)
    bound = 1 << (args.width - 1)
    lines = []
    frame_count = 0
    for inverse, frames, extra, reset_after in passes(rng, args.width):
        lines.append(f"pass {int(inverse)} {len(frames)} {extra} {reset_after}")
        for frame in frames:
            if frame is None:
                for _ in range(32):
                    lines.append(f"0 {hex16(rng.randrange(-bound, bound))} "
                                 f"{hex16(rng.randrange(-bound, bound))} 0000 0000")
                continue
            frame_count += 1
            spectrum = model.fft32_stream(frame, inverse, args.width)
            for (re, im), (out_re, out_im) in zip(frame, spectrum):
                lines.append(f"1 {hex16(re)} {hex16(im)} {hex16(out_re)} {hex16(out_im)}")
    Path(args.out).write_text("\n".join(lines) + "\nend\n")
    print(f"{frame_count} frames written to {args.out}")


if __name__ == "__main__":
    main()
