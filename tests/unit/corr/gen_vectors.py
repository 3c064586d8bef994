#!/usr/bin/env python3
"""Write sine table, phasor and peak search test vectors with the reference model's results."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import albatross_model as model  # noqa: E402

IDLE, CLEAR, POINT, CLEAR_POINT, CHECK, RESET = range(6)


def write_sine(path):
    with open(path, "w") as handle:
        for q in range(256):
            handle.write(f"{q:02x} {model.sin_t(q) & 0xffff:04x} {model.cos_t(q) & 0xffff:04x}\n")
    return 256


def write_phasor(path, W, rng):
    pairs = []

    # every difference once, at a random reference
    for difference in range(65536):
        phase = rng.randrange(65536)
        pairs.append(((phase + difference) % 65536, phase))

    # rounding and wrap corners at the ends of the phase range
    for reference in (0, 1, 127, 128, 32768, 65407, 65408, 65535):
        for phase in (0, 1, 128, 32768, 65408, 65535):
            pairs.append((reference, phase))
    for _ in range(4000):
        pairs.append((rng.randrange(65536), rng.randrange(65536)))

    mask = (1 << W) - 1
    with open(path, "w") as handle:
        for reference, phase in pairs:
            real, imaginary = model.phasor(reference, phase, W)
            handle.write(f"{phase:04x} {reference:04x} {real & mask:04x} {imaginary & mask:04x}\n")
    return len(pairs)


def running_best(points):
    """Model's peak over the points seen so far, ordered by index."""
    ordered = sorted(points, key=lambda point: point[1])
    value, position = model.peak([point[0] for point in ordered])
    return value, ordered[position][1]


def fft_order():
    return [32 * i + model.bitrev5(m) for i in range(32) for m in range(32)]


class PeakStream:
    def __init__(self, W, rng):
        self.W = W
        self.rng = rng
        self.lines = []
        self.passes = 0
        self.points = 0

    def idle(self, count=1):
        for _ in range(count):
            junk_value = self.rng.choice([(1 << (self.W - 1)) - 1, self.rng.randrange(-(1 << (self.W - 1)), 1 << (self.W - 1))])
            self.lines.append(f"{IDLE} {junk_value} {self.rng.randrange(1024)} 0 0")

    def reset(self):
        self.idle(3)
        self.lines.append(f"{RESET} 0 0 0 0")

    def run(self, points, gap=0.0, clear_with_first=False):
        if not clear_with_first:
            self.lines.append(f"{CLEAR} 0 0 0 0")
            self.idle(self.rng.randrange(3))
        seen = []
        for number, (value, index) in enumerate(points):
            seen.append((value, index))
            best_value, best_index = running_best(seen)
            op = CLEAR_POINT if (clear_with_first and number == 0) else POINT
            self.lines.append(f"{op} {value} {index} {best_value} {best_index}")
            if gap and number < len(points) - 1 and self.rng.random() < gap:
                self.idle(self.rng.randrange(1, 4))
        final_value, final_index = running_best(points)
        self.lines.append(f"{CHECK} 0 0 {final_value} {final_index}")
        self.idle(self.rng.randrange(1, 5))
        self.passes += 1
        self.points += len(points)


def write_peak(path, W, rng):
    low = -(1 << (W - 1))
    high = (1 << (W - 1)) - 1
    order = fft_order()
    stream = PeakStream(W, rng)
    stream.idle(2)

    # full passes in the FFT's bit-reversed column order
    stream.run([(rng.randint(low, high), index) for index in order])
    stream.run([(rng.randint(-3, 3), index) for index in order], gap=0.05)
    stream.run([(rng.randint(low, -1), index) for index in order])
    stream.run([(rng.randint(low, low + 2), index) for index in order])
    stream.run([(low, index) for index in reversed(order)])
    stream.run([(high, index) for index in order])

    # ties in both orders
    stream.run([(7, 5), (7, 3)])
    stream.run([(7, 3), (7, 5)])
    stream.run([(-9, 10), (-9, 2), (-9, 900), (-9, 1), (-10, 0)])
    stream.run([(high, 1023), (high, 512), (high, 0)])
    stream.run([(low, 1023), (low, 0)])

    # a pass whose values all lie below the last best shows the clear at work
    stream.run([(high, 0)])
    stream.run([(low, 1023)])
    stream.run([(rng.randint(low, -100), index) for index in order[:64]])

    # clear in the same cycle as the first point
    stream.run([(low + 1, 700), (low, 3), (low + 1, 600)], clear_with_first=True)
    stream.run([(low, 1023), (low + 5, 1022)], clear_with_first=True)

    # reset in mid-pass, then a full pass
    stream.run([(high, 0)])
    partial = [(rng.randint(low, high), index) for index in order[:40]]
    stream.lines.append(f"{CLEAR} 0 0 0 0")
    for number in range(len(partial)):
        value, index = partial[number]
        best_value, best_index = running_best(partial[:number + 1])
        stream.lines.append(f"{POINT} {value} {index} {best_value} {best_index}")
    stream.reset()
    stream.run([(rng.randint(low, -1), index) for index in order], gap=0.01)

    # random short passes with gaps
    for _ in range(40):
        size = rng.randint(1, 40)
        indices = rng.sample(range(1024), size)
        spread = rng.choice([2, 16, 1 << W])
        values = [max(low, min(high, rng.randrange(spread) - spread // 2)) for _ in indices]
        stream.run(list(zip(values, indices)), gap=0.3)

    stream.run([(rng.randint(low, high), index) for index in order], gap=0.02)

    with open(path, "w") as handle:
        handle.write("\n".join(stream.lines) + "\n")
    return stream.passes, stream.points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sines = write_sine(out / "sine.hex")
    phasors = write_phasor(out / "phasor.hex", args.width, rng)
    passes, points = write_peak(out / "peak.txt", args.width, rng)
    print(f"{sines} table angles, {phasors} phasors, {passes} peak passes of {points} points, W = {args.width}")


if __name__ == "__main__":
    main()
