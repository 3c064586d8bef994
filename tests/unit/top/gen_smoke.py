#!/usr/bin/env python3
"""Write the tile stream and the expected memory contents of the top-level smoke test."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import albatross_model as model  # noqa: E402
import synthetic  # noqa: E402

# macro numbers in the checks file
TB = 0
MAG = 4
REF0 = 6
REF1 = 7

# texture seed, rotation in degrees, scale, dx, dy
PAIRS = (
    (11, 12.0, 1.0, 2.0, -1.0),
    (23, -20.0, 1.09, -3.0, 2.0),
    (37, 0.0, 1.0, 1.0, 1.0),
)


def half(value):
    return value & 0xFFFF


def complex_word(point):
    return (half(point[0]) << 16) | half(point[1])


def half_check(kx, value):
    shift = 16 * (kx & 1)
    return 0xFFFF << shift, half(value) << shift


def row_checks(rows):
    for row in range(32):
        for kx in range(17):
            word = ((row & 7) << 5) | kx
            yield TB + (row >> 3), word, 0xFFFFFFFF, complex_word(rows[row][kx])


def column_checks(columns):
    for i in range(32):
        for kx in range(16):
            word = ((i & 7) << 5) | kx
            yield TB + (i >> 3), word, 0xFFFFFFFF, complex_word(columns[i][kx])


def magnitude_checks(magnitude):
    for ky in range(32):
        for kx in range(17):
            mask, value = half_check(kx, magnitude[ky][kx])
            yield MAG + (ky & 1), ((ky >> 1) << 4) | (kx >> 1), mask, value


def phase_checks(macro, phase):
    for ky in range(32):
        for kx in range(16):
            mask, value = half_check(kx, phase[ky][kx])
            yield macro, (ky << 3) | (kx >> 1), mask, value


def phasor_checks(phasors):
    for ky in range(32):
        for kx in range(16):
            yield MAG + (ky & 1), ((ky >> 1) << 4) | kx, 0xFFFFFFFF, complex_word(phasors[ky][kx])


def pass_checks(out):
    return {
        1: row_checks(out["p1_rows"]),
        2: list(magnitude_checks(out["p2_mag"])) + list(phase_checks(REF1, out["ref1"])),
        3: row_checks(out["p3_rows"]),
        4: phase_checks(REF0, out["ref0"]),
        5: row_checks(out["p5_rows"]),
        6: magnitude_checks(out["p6_mag"]),
        7: row_checks(out["p7_rows"]),
        8: phasor_checks(out["p8_phasors"]),
        9: column_checks(out["p9_columns"]),
        11: row_checks(out["p11_rows"]),
        12: phasor_checks(out["p12_phasors"]),
        13: column_checks(out["p13_columns"]),
    }


def tile_beats(tile, reference):
    for beat in range(256):
        row = beat >> 3
        data = 0
        for k in range(4):
            data |= int(tile[row][4 * (beat & 7) + k]) << (8 * k)
        flags = (2 if beat == 255 else 0) | (1 if reference else 0)
        yield (flags << 32) | data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--emphasis", type=int, default=1)
    parser.add_argument("--window", type=int, default=1)
    parser.add_argument("--replaced", action="store_true",
                        help="lead with a reference that the first one replaces, and write no memory checks")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    beats = []
    checks = []
    records = []
    if args.replaced:
        beats += tile_beats(synthetic.reference_tile(synthetic.Texture(5, window=(9.0, 15.0))), True)
    for index, (seed, rotation, scale, dx, dy) in enumerate(PAIRS):
        texture = synthetic.Texture(seed, window=(9.0, 15.0))
        reference = synthetic.reference_tile(texture)
        live = synthetic.live_tile(texture, rotation, scale, dx, dy)
        beats += tile_beats(reference, True)
        beats += tile_beats(live, False)

        out = model.run_pair(reference, live, args.emphasis, 0, W=args.width, window=bool(args.window))
        for number, items in pass_checks(out).items():
            for macro, word, mask, value in items:
                checks.append((index << 88) | (number << 80) | (macro << 72) | (word << 64) | (mask << 32) | value)
        fields = dict(out, reused=0, tile_error=0, seq=index)
        records.append(model.pack_record(fields))
        print(f"pair {index}: rot {out['rot']} scale {out['scale']} dy {out['dy']} dx {out['dx']} "
              f"lp_peak {out['lp_peak']} sp_peak {out['sp_peak']}")

    # the layout of the test case sets, with a count ahead of each list
    (args.out / "stream.hex").write_text(f"{len(beats):x}\n" + "".join(f"{beat:09x}\n" for beat in beats))
    (args.out / "records.hex").write_text(f"{len(records):x}\n" + "".join(f"{record:016x}\n" for record in records))
    (args.out / "config.hex").write_text(f"{1 | (args.emphasis << 1) | (args.window << 2):08x}\n{0:08x}\n")
    if args.replaced:
        checks = []
    (args.out / "checks.hex").write_text(f"{len(checks):x}\n" + "".join(f"{check:024x}\n" for check in checks))


if __name__ == "__main__":
    main()
