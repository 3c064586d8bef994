#!/usr/bin/env python3
"""Write the test-case sets under tests/cases from the reference model."""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import albatross_model as model  # noqa: E402
from synthetic import Texture, live_tile, reference_tile  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CYCLES_PER_PAIR = 12100
FINE = {"window": (10, 15), "shortest": 3, "longest": 8}
COARSE = {"window": (10, 15), "shortest": 4, "longest": 10}
OPEN = {"window": None, "shortest": 3, "longest": 8}
COARSE_OPEN = {"window": None, "shortest": 4, "longest": 10}

CTRL_DEFAULT = 0x7
CTRL_NO_EMPHASIS = 0x5
CTRL_NO_WINDOW = 0x3


# Tiles

def textured(seed, kind=FINE, **extra):
    return Texture(seed, **kind, **extra)


def flat(value):
    return [[value] * 32 for _ in range(32)]


def truth(rotation=0.0, scale=1.0, dx=0.0, dy=0.0):
    """Record fields that a perfect registration of live_tile() would give."""
    return {"rot": -rotation / 5.625, "scale": 8 * math.log2(scale), "dy": -dy, "dx": -dx}


def describe_truth(expect):
    if expect is None:
        return "-"
    return ", ".join(f"{name} {value + 0.0:+g}" for name, value in expect.items())


# Streams

class Stream:
    def __init__(self):
        self.operations = []
        self.notes = []

    def tile(self, tile, reference, beats=256, note=""):
        """Send a tile of the given length; a long tile gets tlast on its last beat."""
        words = model.tile_beats(tile)
        for index in range(beats):
            last = int(index == beats - 1)
            self.operations.append(("beat", words[index % 256], int(reference), last))
        kind = "reference" if reference else "live"
        if beats != 256:
            kind += f" ({beats} beats)"
        self.notes.append(f"{kind}{': ' + note if note else ''}")

    def pair(self, texture, rotation=0.0, scale=1.0, dx=0.0, dy=0.0, label=""):
        self.tile(reference_tile(texture), True, note=label)
        self.tile(live_tile(texture, rotation, scale, dx, dy), False,
                  note=f"{label}, rotation {rotation:+g} deg, scale {scale:.4f}, "
                       f"shift x {dx:+g} y {dy:+g}")
        return truth(rotation, scale, dx, dy)

    def beats(self):
        return sum(1 for operation in self.operations if operation[0] == "beat")


class CaseSet:
    def __init__(self, name, summary, ctrl=CTRL_DEFAULT, peak_min=0):
        self.name = name
        self.summary = summary
        self.ctrl = ctrl
        self.peak_min = peak_min
        self.stream = Stream()
        self.expected = []

    def pair(self, texture, rotation=0.0, scale=1.0, dx=0.0, dy=0.0, label=""):
        self.expected.append(self.stream.pair(texture, rotation, scale, dx, dy, label))

    def run(self, W, stats=None):
        engine = model.Engine(W)
        if stats is not None:
            engine.stats = stats
        engine.run([("ctrl", self.ctrl), ("peak_min", self.peak_min)])
        records = engine.run(self.stream.operations)
        return engine, records


# Sets

def build_sets(W=16):
    sets = []

    workload = CaseSet("workload", "Five well-formed pairs back to back, for the sustained run.")
    workload.pair(textured(11, OPEN), dx=2, dy=-1, label="open texture 11")
    workload.pair(textured(17, OPEN), rotation=11.25, dx=-3, dy=4, label="open texture 17")
    workload.pair(textured(13), rotation=-5.625, scale=2 ** 0.125, dx=1, dy=1,
                  label="fine texture 13")
    workload.pair(textured(14, COARSE_OPEN), dx=-2, dy=-3, label="coarse open texture 14")
    workload.pair(textured(15, OPEN), rotation=-22.5, scale=2 ** 0.25, dx=3, dy=-5,
                  label="open texture 15")
    sets.append(workload)

    shifts = CaseSet("shifts", "Pure shifts of open textures, whose content moves against "
                     "the tile border, one of them by 10 rows.")
    shifts.pair(textured(21, OPEN), dx=3, dy=-5, label="open texture 21")
    shifts.pair(textured(22, OPEN), dx=-7, dy=6, label="open texture 22")
    shifts.pair(textured(23, COARSE_OPEN), dx=0, dy=10, label="coarse open texture 23")
    sets.append(shifts)

    rotations = CaseSet("rotations", "Rotation bins 15 and -15, and the ambiguous bin 16 "
                        "reached from +90 degrees (warp right) and -90 degrees "
                        "(warp 180 degrees off, weak spatial peak).")
    rotations.pair(textured(31, OPEN), rotation=-84.375, label="open texture 31")
    rotations.pair(textured(32, OPEN), rotation=84.375, dx=1, dy=2, label="open texture 32")
    rotations.pair(textured(33, OPEN), rotation=90.0, label="open texture 33")
    rotations.pair(textured(34, OPEN), rotation=-90.0, label="open texture 34")
    sets.append(rotations)

    scales = CaseSet("scales", "Scale bins 2, -4 and 3, the last with a shift.")
    scales.pair(textured(41, OPEN), scale=2 ** 0.25, label="open texture 41")
    scales.pair(textured(42, OPEN), scale=2 ** -0.5, label="open texture 42")
    scales.pair(textured(43, OPEN), scale=2 ** 0.375, dx=2, label="open texture 43")
    sets.append(scales)

    dc_phase = CaseSet("dc_phase", "Horizontal stripes put most of the energy in the "
                       "kx = 0 column, whose reference phases are stored for kx 0..15 only.")
    dc_phase.pair(textured(51, OPEN, stripes=60.0, contrast=20.0), dx=-2, dy=3,
                  label="stripes over open texture 51")
    sets.append(dc_phase)

    flat_set = CaseSet("flat", "Flat and all-zero tiles with the window off (CTRL 0x3), "
                       "so their spectra are zero away from DC and the CORDIC sees (0, 0). "
                       "The last pair also runs a rotated and scaled warp without the window.",
                       ctrl=CTRL_NO_WINDOW)
    flat_set.stream.tile(flat(128), True, note="all 128")
    flat_set.stream.tile(flat(128), False, note="all 128")
    flat_set.stream.tile(flat(0), True, note="all 0")
    flat_set.stream.tile(flat(0), False, note="all 0")
    flat_set.stream.tile(flat(255), True, note="all 255")
    flat_set.stream.tile(reference_tile(textured(61)), False, note="fine texture 61")
    flat_set.expected = [None, None, None]
    sets.append(flat_set)

    sets.append(build_malformed())
    sets.append(build_options(W))
    sets.append(build_ties())
    return sets


def build_malformed():
    case = CaseSet("malformed", "Short, long and unpaired tiles, a replaced reference and "
                   "a reused one, mixed with good pairs.")
    stream = case.stream
    tex = [textured(70 + index, OPEN) for index in range(6)]
    stream.tile(live_tile(tex[0]), False, note="no reference stored: discarded")
    stream.tile(reference_tile(tex[1]), True, beats=255, note="short: discarded")
    stream.tile(reference_tile(tex[1]), True, note="open texture 71 (R1)")
    stream.tile(live_tile(tex[1], dx=1), False, beats=259, note="long: discarded")
    stream.tile(live_tile(tex[1], dx=2, dy=-1), False,
                note="R1 shifted x +2 y -1: record 0, TILE_ERROR")
    stream.tile(live_tile(tex[1], rotation_deg=5.625, dx=-1), False,
                note="R1 rotated +5.625 deg, shift x -1: record 1, REUSED")
    stream.tile(reference_tile(tex[2]), True, note="open texture 72 (R2): replaced, never paired")
    stream.tile(reference_tile(tex[3]), True, note="open texture 73 (R3)")
    stream.tile(live_tile(tex[3], dy=4), False, note="R3 shifted y +4: record 2")
    stream.tile(reference_tile(tex[4]), True, beats=257, note="long: discarded, slot empty")
    stream.tile(live_tile(tex[4]), False, note="no reference stored: discarded")
    stream.tile(reference_tile(tex[5]), True, note="open texture 75 (R5)")
    stream.tile(live_tile(tex[5], dx=-3), False, beats=1, note="short: discarded")
    stream.tile(live_tile(tex[5], dx=-3), False, note="R5 shifted x -3: record 3, TILE_ERROR")
    case.expected = [truth(dx=2, dy=-1), truth(rotation=5.625, dx=-1), truth(dy=4),
                     truth(dx=-3)]
    return case


def build_options(W):
    """Emphasis off, and PEAK_MIN equal to the middle spatial peak of three pairs."""
    case = CaseSet("options", "Emphasis off (CTRL 0x5) on windowed textures, and a PEAK_MIN "
                   "that sets WEAK on one record, equals the spatial peak of another and is "
                   "below the third.", ctrl=CTRL_NO_EMPHASIS)
    case.pair(textured(81), dx=4, dy=-2, label="fine texture 81")
    case.pair(textured(82), rotation=-11.25, scale=2 ** 0.125, label="fine texture 82")
    case.stream.tile(reference_tile(textured(83)), True, note="fine texture 83")
    case.stream.tile(reference_tile(textured(84)), False, note="fine texture 84, unrelated")
    case.expected.append(None)

    _, records = case.run(W)
    peaks = sorted(model.unpack_record(record)["sp_peak"] for record in records)
    case.peak_min = peaks[1] & 0xFFFF
    return case


def folded(seed):
    """Random tile whose right half is the negated left half about mid grey.

    Such a tile has no energy at even kx, so with the window off every even kx
    bin gives a phasor of exactly 1 for any cyclic shift along x.
    """
    rng = np.random.default_rng(seed)
    half = rng.integers(-120, 121, (32, 16))
    return [[128 + int(half[y][x] if x < 16 else -half[y][x - 16]) for x in range(32)]
            for y in range(32)]


def rolled(tile, dx):
    return [[row[(x - dx) % 32] for x in range(32)] for row in tile]


def build_ties():
    """A spatial surface whose maximum is shared by three points of row 0."""
    case = CaseSet("ties", "Window off (CTRL 0x3). The first live tile is its reference "
                   "rolled cyclically by 4 columns, which with this seed gives a spatial "
                   "surface with the same maximum at columns 0, 4 and 16 of row 0, so "
                   "the tie rule decides DX. The second live tile is sent right behind "
                   "the first and reuses the reference, so it waits in the tile buffer "
                   "while the first is still in use.", ctrl=CTRL_NO_WINDOW)
    reference = folded(90)
    case.stream.tile(reference, True, note="folded random tile 90")
    case.stream.tile(rolled(reference, -4), False, note="the reference rolled by -4 columns")
    case.stream.tile(rolled(reference, -2), False, note="the reference rolled by -2 columns")
    case.expected = [None, None]
    return case


# Output

def write_set(case, records, directory):
    os.makedirs(directory, exist_ok=True)
    beats = [operation for operation in case.stream.operations if operation[0] == "beat"]
    with open(os.path.join(directory, "stream.hex"), "w") as handle:
        handle.write(f"{len(beats):x}\n")
        for _, data, tuser, tlast in beats:
            handle.write(f"{(tlast << 33) | (tuser << 32) | data:09x}\n")
    with open(os.path.join(directory, "records.hex"), "w") as handle:
        handle.write(f"{len(records):x}\n")
        for record in records:
            handle.write(f"{record:016x}\n")
    with open(os.path.join(directory, "config.hex"), "w") as handle:
        handle.write(f"{case.ctrl:08x}\n{case.peak_min:08x}\n")


def record_row(record):
    fields = model.unpack_record(record)
    flags = [name.upper() for name in ("ambiguous", "weak", "reused", "tile_error")
             if fields[name]]
    return (f"{fields['seq']:3d}  rot {fields['rot']:+3d}  scale {fields['scale']:+3d}  "
            f"dy {fields['dy']:+3d}  dx {fields['dx']:+3d}  lp {fields['lp_peak']:6d}  "
            f"sp {fields['sp_peak']:6d}  {' '.join(flags) or '-'}")


def write_readme(sets, results, W, path):
    lines = [
        "Test cases",
        "==========",
        "",
        f"Generated by model/gen_cases.py (W = {W}); do not edit by hand.",
        "",
        "Each set has three files. stream.hex holds the beat count, then one beat a",
        "line as 9 hex digits (bit 33 tlast, bit 32 tuser, bits 31:0 tdata).",
        "records.hex holds the record count, then one 64-bit record a line, in the",
        "order the block sends them. config.hex holds the CTRL and PEAK_MIN values",
        "that are written before the stream starts.",
        "",
        "Live tiles are built from their reference by a shift, then a rotation",
        "(from the x axis toward the y axis) and a scale about the tile centre.",
        "The ideal record of such a pair has ROT = -rotation / 5.625 degrees,",
        "SCALE = 8 log2(scale), DY = -(shift y) and DX = -(shift x). The cycle",
        f"figure assumes {CYCLES_PER_PAIR:,} cycles a pair plus one cycle a beat.",
        "",
        "The textures are sums of plane waves with wavelengths of 3 to 8 pixels",
        "(fine and open) or 4 to 10 pixels (coarse). Open textures fill the tile",
        "up to its border, as tiles from an image pipe do, so their content moves",
        "against the border. Fine and plain coarse textures fade to mid grey",
        "between radii 10 and 15 pixels. CTRL 0x7 (ENABLE, EMPHASIS, WINDOW) is",
        "the default, and the sets that clear a bit say so.",
        "",
    ]
    total_cycles = 0
    for case, (engine, records) in zip(sets, results):
        beats = case.stream.beats()
        cycles = CYCLES_PER_PAIR * len(records) + beats
        total_cycles += cycles
        lines += [case.name, "-" * len(case.name), "", case.summary, "",
                  f"CTRL 0x{case.ctrl:x}, PEAK_MIN {case.peak_min}, {beats} beats, "
                  f"{len(records)} record{'s' if len(records) != 1 else ''}, "
                  f"about {cycles:,} cycles.", "",
                  "Tiles in stream order:", ""]
        lines += [f"#. {note}" for note in case.stream.notes]
        lines += ["", "Records (ideal values in brackets):", "", "::", ""]
        for record, expect in zip(records, case.expected):
            lines.append(f"   {record:016x}  {record_row(record)}")
            lines.append(f"   {'':16s}  [{describe_truth(expect)}]")
        lines.append("")
    lines += [f"All sets together: about {total_cycles:,} cycles.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return total_cycles


def headroom(sets):
    """Largest |re| or |im| in each FFT stage over all sets, by pass group and W."""
    table = {}
    for W in (14, 15, 16):
        stats = {}
        for case in sets:
            case.run(W, stats)
        table[W] = stats
    print("FFT stage maxima over all sets, largest |re| or |im| and its fraction of 2^(W-1):")
    for group in model.PASS_GROUPS:
        print(f"  {group} passes")
        for stage in model.FFT_STAGES:
            row = f"    {stage:3s}"
            for W, stats in table.items():
                value = stats[group][stage]
                row += f"   W={W} {value:6d} ({value / 2 ** (W - 1):.3f})"
            print(row)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, default=16, help="FFT word width W (14..16)")
    parser.add_argument("--out", default=os.path.join(REPO, "tests", "cases"))
    parser.add_argument("--no-headroom", action="store_true")
    arguments = parser.parse_args()
    if not 14 <= arguments.width <= 16:
        parser.error("W must be 14, 15 or 16")

    sets = build_sets(arguments.width)
    results = [case.run(arguments.width) for case in sets]
    for case, (_, records) in zip(sets, results):
        if len(records) != len(case.expected):
            raise SystemExit(f"{case.name}: {len(records)} records, "
                             f"{len(case.expected)} expected")
        write_set(case, records, os.path.join(arguments.out, case.name))
        print(f"{case.name}: {case.stream.beats()} beats, {len(records)} records")
        for record in records:
            print("   " + record_row(record))
    total = write_readme(sets, results, arguments.width,
                         os.path.join(arguments.out, "README.rst"))
    print(f"about {total:,} cycles in all")
    if not arguments.no_headroom:
        headroom(sets)


if __name__ == "__main__":
    main()
