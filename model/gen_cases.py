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
    sets.append(build_pairing(W))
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


# Pairing sequences

PEAK_NEVER_WEAK = 0x8000
PEAK_ALWAYS_WEAK = 0x7FFF

STEP_CODES = {"case": 0x01, "tile": 0x02, "ctrl": 0x03, "peak_min": 0x04, "drop": 0x05,
              "axil_reset": 0x06, "pass": 0x07, "records": 0x08, "status": 0x09, "idle": 0x0A,
              "race": 0x0B, "delay": 0x0C, "end": 0x0D, "cover": 0x0E, "count": 0x0F,
              "send": 0x10, "join": 0x11}

# STATUS values: BUSY bit 0, REF_VALID bit 1, LIVE_VALID bit 2, PASS bits 7:4
STATUS_ALL = 0x1FF
STATUS_IDLE = 0x000
STATUS_REF = 0x002
STATUS_REF_LIVE = 0x006
STATUS_LIVE = 0x004
STATUS_WAITING = 0x053
BUSY = 0x001

ORDERS = ("DROP_REF first", "last beat first")


class Sequence:
    """Steps of one bench case, from a reset of both domains."""

    def __init__(self, title):
        self.title = title
        self.steps = []

    def add(self, *steps):
        self.steps += steps
        return self


class PairingSet(CaseSet):
    """Tiles for the pairing sequences, and the sequences with their records.

    The stream holds the tiles in groups of a reference and two live tiles.
    The bench sends them by number in the order a sequence gives.
    """

    def __init__(self, summary, seeds, W):
        super().__init__("pairing", summary)
        self.width = W
        self.tiles = {}
        for index, seed in enumerate(seeds):
            texture = textured(seed, OPEN)
            for name, tile, reference, note in (
                    ("R", reference_tile(texture), True, f"R{index}, open texture {seed}"),
                    ("L", live_tile(texture, dx=2, dy=-1), False, f"L{index}, R{index} shifted x +2 y -1"),
                    ("M", live_tile(texture, rotation_deg=5.625, dx=-1), False,
                     f"M{index}, R{index} rotated +5.625 deg, shift x -1")):
                self.tiles[f"{name}{index}"] = (len(self.tiles), tile, reference)
                self.stream.tile(tile, reference, note=note)
            self.expected += [None, None]
        self.sequences = []

    def tile_operations(self, name):
        _, tile, reference = self.tiles[name]
        words = model.tile_beats(tile)
        return [("beat", word, int(reference), int(index == 255)) for index, word in enumerate(words)]

    def play(self, sequence, order, W):
        """Model run of a sequence with the race resolved in the given order."""
        engine = model.Engine(W)
        counts = []
        background = None
        for step in sequence.steps:
            kind = step[0]
            if kind == "tile":
                engine.run(self.tile_operations(step[1]))
            elif kind == "send":
                background = step[1]
            elif kind == "join":
                # the block takes a tile sent in the background where the sequence joins it
                engine.run(self.tile_operations(background))
                background = None
            elif kind == "race":
                counts.append(len(engine.records))
                beats = self.tile_operations(step[1])
                if order == 0:
                    engine.run(beats[:-1] + [("cmd", 2)] + beats[-1:])
                else:
                    engine.run(beats + [("cmd", 2)])
            elif kind in ("ctrl", "peak_min"):
                engine.run([(kind, step[1])])
            elif kind == "drop":
                engine.run([("cmd", 2)])
            elif kind == "axil_reset":
                engine.run([("axil_reset",)])
            elif kind == "records":
                counts.append(len(engine.records))
        return engine, counts

    def encode(self, W):
        """Script words and answer lines of every sequence."""
        script = []
        answers = []
        self.answers = []
        for sequence in self.sequences:
            runs = [self.play(sequence, order, W) for order in (0, 1)]
            (first, first_counts), (second, second_counts) = runs
            kinds = [step[0] for step in sequence.steps]
            race = "race" in kinds
            if race:
                prefix = first_counts[[kind for kind in kinds if kind in ("race", "records")].index("race")]
                if first.records[:prefix] != second.records[:prefix]:
                    raise SystemExit(f"{sequence.title}: the orders differ before the race")
            else:
                prefix = len(first.records)
                if first.records != second.records:
                    raise SystemExit(f"{sequence.title}: two answers without a race")
            self.answers.append((sequence, first.records, second.records))
            script.append((STEP_CODES["case"], len(answers) | prefix << 16 | int(race) << 24))
            answers += [len(first.records)] + first.records + [len(second.records)] + second.records
            count_index = 0
            race_seen = False
            for step in sequence.steps:
                kind = step[0]
                code = STEP_CODES[kind]
                if kind == "race":
                    race_seen = True
                    count_index += 1
                if kind in ("tile", "race", "send"):
                    number = self.tiles[step[1]][0]
                    argument = number if kind != "race" else number | (step[2] & 0xFF) << 16 | step[3] << 24
                elif kind in ("ctrl", "peak_min", "delay", "cover"):
                    argument = step[1]
                elif kind == "count":
                    argument = step[1] | step[1] << 8
                elif kind == "pass":
                    argument = step[1] | step[2] << 8
                elif kind == "status":
                    argument = step[1] | step[2] << 16
                elif kind == "records":
                    argument = first_counts[count_index] | second_counts[count_index] << 8
                    count_index += 1
                    if not race_seen and argument & 0xFF != argument >> 8:
                        raise SystemExit(f"{sequence.title}: the orders differ before the race")
                else:
                    argument = 0
                script.append((code, argument))
            script.append((STEP_CODES["end"], first.pair_count | first.tile_errors << 8
                           | second.pair_count << 16 | second.tile_errors << 24))
        return script, answers


def with_ctrl_and_peak(case, reference, live, ctrl, peak_min, W):
    """Record fields of one pair under the given configuration, for the sensitivity checks."""
    engine = model.Engine(W)
    engine.run([("ctrl", ctrl | 1), ("peak_min", peak_min)] + case.tile_operations(reference)
               + case.tile_operations(live))
    return engine.records[0] & ~(0xFF << 24)


def build_pairing(W):
    case = PairingSet("Tiles for the pairing sequences: six open textures, each as a "
                      "reference (R) and two live tiles (L shifted, M rotated and shifted). "
                      "The stream order pairs each reference with its L and reuses it for M.",
                      range(101, 107), W)
    sequences = case.sequences

    # a live tile waits for ENABLE, its reference is dropped, then ENABLE is set
    sequences.append(Sequence("A: DROP_REF while a live tile waits for ENABLE, then a CTRL "
                              "write sets ENABLE").add(
        ("ctrl", 0x6), ("peak_min", PEAK_ALWAYS_WEAK), ("tile", "R0"), ("tile", "L0"),
        ("status", STATUS_REF_LIVE, STATUS_ALL), ("drop",), ("status", STATUS_LIVE, STATUS_ALL),
        ("send", "R1"), ("delay", 2000), ("status", STATUS_LIVE, STATUS_ALL),
        ("peak_min", PEAK_NEVER_WEAK), ("ctrl", 0x7), ("status", BUSY, BUSY), ("join",),
        ("records",), ("tile", "L1"), ("records",), ("drop",), ("idle",),
        ("status", STATUS_IDLE, STATUS_ALL)))
    sequences.append(Sequence("A: DROP_REF while a live tile waits for ENABLE, then an "
                              "AXI4-Lite reset sets ENABLE").add(
        ("ctrl", 0x2), ("peak_min", PEAK_ALWAYS_WEAK), ("tile", "R2"), ("tile", "L2"),
        ("status", STATUS_REF_LIVE, STATUS_ALL), ("drop",), ("status", STATUS_LIVE, STATUS_ALL),
        ("axil_reset",), ("status", BUSY, BUSY), ("records",), ("idle",),
        ("status", STATUS_IDLE, STATUS_ALL), ("tile", "M2"), ("tile", "R3"), ("tile", "L3"),
        ("records",), ("drop",), ("idle",), ("status", STATUS_IDLE, STATUS_ALL)))
    sequences.append(Sequence("A: ENABLE cleared while the reference's first pair runs, its "
                              "second live tile waits, DROP_REF, then ENABLE set").add(
        ("peak_min", PEAK_NEVER_WEAK), ("tile", "R4"), ("pass", 1, 4), ("ctrl", 0x6),
        ("tile", "L4"), ("records",), ("idle",), ("status", STATUS_REF, STATUS_ALL),
        ("tile", "M4"), ("status", STATUS_REF_LIVE, STATUS_ALL), ("drop",),
        ("status", STATUS_LIVE, STATUS_ALL), ("peak_min", PEAK_ALWAYS_WEAK), ("ctrl", 0x7),
        ("status", BUSY, BUSY), ("records",), ("idle",), ("status", STATUS_IDLE, STATUS_ALL)))

    # the next live tile completes in passes 12 to 14 and the reference is dropped
    sequences.append(Sequence("C: the reference used once, the next live tile completes in "
                              "pass 12, DROP_REF before pass 14 ends").add(
        ("tile", "R5"), ("tile", "L5"), ("pass", 12, 12), ("tile", "M5"), ("drop",),
        ("count", 0), ("send", "R0"), ("delay", 400), ("status", 0x005, 0x007), ("join",),
        ("records",), ("tile", "L0"), ("records",), ("drop",), ("idle",),
        ("status", STATUS_IDLE, STATUS_ALL)))
    sequences.append(Sequence("C: the reference reused, the next live tile completes in "
                              "pass 12, DROP_REF before pass 14 ends").add(
        ("peak_min", PEAK_ALWAYS_WEAK), ("tile", "R1"), ("tile", "L1"), ("records",),
        ("tile", "M1"), ("pass", 12, 12), ("tile", "L1"), ("drop",), ("count", 1),
        ("status", 0x005, 0x007), ("records",), ("idle",), ("status", STATUS_IDLE, STATUS_ALL),
        ("tile", "R2"), ("tile", "L2"), ("records",), ("drop",),
        ("idle",), ("status", STATUS_IDLE, STATUS_ALL)))

    # DROP_REF around the cycle in which the waiting pair's live tile completes
    def race(group, offset, reference, live, follow, waiting):
        title = (f"B{group}: DROP_REF {offset:+d} cycles from the last beat of the live "
                 f"tile, {waiting}")
        sequence = Sequence(title)
        if group == 3:
            sequence.add(("ctrl", 0x3), ("peak_min", PEAK_ALWAYS_WEAK))
        else:
            sequence.add(("peak_min", PEAK_NEVER_WEAK))
        sequence.add(("tile", reference))
        if group == 1:
            sequence.add(("pass", 1, 1), ("peak_min", PEAK_ALWAYS_WEAK))
        else:
            sequence.add(("pass", 5, 5), ("status", STATUS_WAITING, 0x0FF))
        if group == 0:
            sequence.add(("peak_min", PEAK_ALWAYS_WEAK))
        elif group == 2:
            sequence.add(("ctrl", 0x6))
        elif group == 3:
            sequence.add(("axil_reset",))
        sequence.add(("race", live, offset, group), ("tile", "R" + follow), ("tile", "L" + follow))
        if group == 2:
            sequence.add(("idle",), ("status", STATUS_REF_LIVE, STATUS_ALL),
                         ("peak_min", PEAK_ALWAYS_WEAK), ("ctrl", 0x7), ("status", BUSY, BUSY))
        sequence.add(("records",), ("drop",), ("idle",), ("status", STATUS_IDLE, STATUS_ALL))
        return sequence

    groups = (
        (0, range(-3, 4), "the pair waiting in pass 5, PEAK_MIN written after its start"),
        (1, range(-2, 3), "the pair in pass 1, PEAK_MIN written after its start"),
        (2, range(-1, 2), "the pair waiting in pass 5, ENABLE cleared after its start"),
        (3, range(-1, 2), "the pair waiting in pass 5, an AXI4-Lite reset after its start"),
    )
    for group, offsets, waiting in groups:
        for point, offset in enumerate(offsets):
            first = (group + point) % 6
            follow = str((first + 1) % 6)
            sequences.append(race(group, offset, f"R{first}", f"L{first}", follow, waiting))
        sequences[-1].add(("cover", group))

    # CTRL and PEAK_MIN changed together while a reused reference's pair waits in pass 5
    sequences.append(Sequence("Recipe: ENABLE cleared, PEAK_MIN written, CTRL written with "
                              "ENABLE set, while a pair waits in pass 5").add(
        ("peak_min", PEAK_ALWAYS_WEAK), ("tile", "R3"), ("tile", "L3"), ("records",),
        ("pass", 5, 5), ("status", STATUS_WAITING, 0x0FF), ("ctrl", 0x6), ("delay", 3000),
        ("status", STATUS_WAITING, 0x0FF), ("peak_min", PEAK_NEVER_WEAK), ("ctrl", 0x1),
        ("tile", "M3"), ("tile", "L3"), ("records",), ("drop",),
        ("idle",), ("status", STATUS_IDLE, STATUS_ALL)))

    # Each configuration change must show in the records it reaches.
    old = with_ctrl_and_peak(case, "R3", "M3", 0x7, PEAK_ALWAYS_WEAK, W)
    new = with_ctrl_and_peak(case, "R3", "M3", 0x1, PEAK_NEVER_WEAK, W)
    reset = with_ctrl_and_peak(case, "R2", "L2", 0x7, 0, W)
    cleared = with_ctrl_and_peak(case, "R2", "L2", 0x2, PEAK_ALWAYS_WEAK, W)
    if old == new or reset == cleared:
        raise SystemExit("pairing: a configuration change leaves a record unchanged")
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
    if isinstance(case, PairingSet):
        script, answers = case.encode(case.width)
        with open(os.path.join(directory, "script.hex"), "w") as handle:
            handle.write(f"{len(script):x}\n")
            for code, argument in script:
                handle.write(f"{code << 32 | argument:010x}\n")
        with open(os.path.join(directory, "answers.hex"), "w") as handle:
            handle.write(f"{len(answers):x}\n")
            for line in answers:
                handle.write(f"{line:016x}\n")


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
        if isinstance(case, PairingSet):
            lines += pairing_readme(case)
    lines += [f"All sets together: about {total_cycles:,} cycles.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return total_cycles


def pairing_readme(case):
    lines = [
        "The pairing set has two more files for the bench's pairing run.",
        "script.hex holds the word count, then one step a line as 10 hex digits",
        "(bits 39:32 the step, bits 31:0 its argument), and answers.hex the",
        "records of each sequence, first for DROP_REF acting before the race's",
        "last beat and then after it, each list led by its length. Every sequence",
        "starts from a reset of both domains, so CTRL is 0x7 and PEAK_MIN 0.",
        "A race sends the live tile with a DROP_REF accepted the given number of",
        "core cycles after the edge that accepts its last beat. A tile sent in",
        "the background is held by the block and enters the model where the",
        "sequence joins it. PEAK_MIN 0x8000 never sets WEAK and 0x7FFF always does.",
        "",
    ]
    for sequence, first, second in case.answers:
        lines += [f"{sequence.title}:", ""]
        steps = []
        for step in sequence.steps:
            if step[0] in ("ctrl", "peak_min", "status"):
                steps.append(f"{step[0]} 0x{step[1]:x}")
            elif step[0] == "race":
                steps.append(f"race {step[1]} {step[2]:+d}")
            else:
                steps.append(" ".join(str(part) for part in step))
        lines += [f"   {', '.join(steps)}.", ""]
        answers = [(ORDERS[0], first), (ORDERS[1], second)] if first != second else [("", first)]
        for order, records in answers:
            lines += [f"   Records{', ' + order if order else ''}:", "", "   ::", ""]
            lines += [f"      {record:016x}  {record_row(record)}" for record in records] or ["      none"]
            lines.append("")
    return lines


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
