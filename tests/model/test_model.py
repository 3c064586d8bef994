#!/usr/bin/env python3
"""Self-test of the reference model; runs under pytest or plain python3."""

import math
import os
import random
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(REPO, "model"))

import albatross_model as model  # noqa: E402
import gen_cases  # noqa: E402
from synthetic import Texture, live_tile, reference_tile  # noqa: E402

# Set by --wrong-sign to show that the checks can fail.
SIGN = 1


FFT_PART_ERROR = 3.0
CORDIC_GAIN = 1.6467602581


def random_points(rng, W, count=32):
    limit = 1 << (W - 2)
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(count)]


# FFT

def test_fft_matches_numpy():
    rng = random.Random(1)
    for W in (14, 15, 16):
        for trial in range(300):
            points = random_points(rng, W)
            if trial % 4 == 0:
                limit = 1 << (W - 2)
                points = [(rng.choice((-limit, limit)), rng.choice((-limit, limit)))
                          for _ in range(32)]
            result = model.fft32(points, False, W)
            signal = np.array([re + 1j * im for re, im in points])
            expect = np.fft.fft(signal) / 32 if SIGN > 0 else np.fft.ifft(signal)
            for k in range(32):
                assert abs(result[k][0] - expect[k].real) <= FFT_PART_ERROR, (W, k)
                assert abs(result[k][1] - expect[k].imag) <= FFT_PART_ERROR, (W, k)
            inverse = model.fft32(points, True, W)
            expect = np.fft.ifft(signal)
            for k in range(32):
                assert abs(inverse[k][0] - expect[k].real) <= FFT_PART_ERROR, (W, k)
                assert abs(inverse[k][1] - expect[k].imag) <= FFT_PART_ERROR, (W, k)


def test_ifft_round_trip():
    rng = random.Random(2)
    for W in (14, 16):
        for _ in range(200):
            points = random_points(rng, W)
            back = model.fft32(model.fft32(points, False, W), True, W)
            for (re, im), (re0, im0) in zip(back, points):
                assert abs(re - re0 / 32) <= FFT_PART_ERROR
                assert abs(im - im0 / 32) <= FFT_PART_ERROR


def test_hermitian_rebuild_is_real():
    rng = random.Random(3)
    W = 16
    for _ in range(100):
        row = model._hermitian_row(random_points(rng, W, 16) + [(0, 0)] * 16)
        # only the DC term, which is not conjugated, can give an imaginary part
        for _, im in model.fft32(row, True, W):
            assert abs(im - row[0][1] / 32) <= FFT_PART_ERROR


def test_stream_order():
    points = [(n * 100, -n) for n in range(32)]
    natural = model.fft32(points, False, 16)
    stream = model.fft32_stream(points, False, 16)
    for m in range(32):
        assert stream[m] == natural[model.bitrev5(m)]


def test_fft_overflow_is_caught():
    W = 14
    points = [(1 << (W - 1), 0)] + [(0, 0)] * 31
    try:
        model.fft32(points, False, W)
    except OverflowError:
        return
    raise AssertionError("an input outside W bits was accepted")


# CORDIC

def test_cordic_against_atan2():
    rng = random.Random(4)
    for W in (14, 16):
        limit = 1 << (W - 1)
        for trial in range(20000):
            divisor = (1, 1, 8, 128, 2048)[trial % 5]
            x = rng.randint(-limit, limit - 1) // divisor
            y = rng.randint(-limit, limit - 1) // divisor
            if x == 0 and y == 0:
                continue
            magnitude, phase = model.cordic(x, y, W)
            radius = math.hypot(x, y)
            angle = (math.atan2(SIGN * y, x) * 65536 / (2 * math.pi)) % 65536
            error = abs(phase - angle)
            error = min(error, 65536 - error)
            assert error <= 4 + 2 * 10430 / radius, (x, y, phase, angle)
            if magnitude < 65535:
                assert abs(magnitude - CORDIC_GAIN * radius) <= 4 + 1e-4 * radius, (x, y)
    assert model.cordic(0, 0, 16) == (0, 0)


# Sine table

def test_sine_table():
    assert model.SINE_TABLE[0] == 0 and model.SINE_TABLE[64] == 16383
    for q in range(256):
        value = model.sin_t(q)
        assert abs(value - 16383 * math.sin(2 * math.pi * q / 256)) <= 0.5
        assert model.sin_t((q + 128) % 256) == -value
        assert model.sin_t((128 - q) % 256) == value
        assert model.cos_t(q) == model.sin_t((q + 64) % 256)
        assert model.cos_t((256 - q) % 256) == model.cos_t(q)


# Resampler and correlator

def test_direct_equals_unit_warp():
    rng = np.random.default_rng(5)
    tile = rng.integers(0, 256, (32, 32)).tolist()
    for W in (14, 16):
        for window in (True, False):
            for y in range(32):
                for x in range(32):
                    assert model.resample_warp(tile, 0, 0, y, x, W, window=window) == \
                        model.resample_direct(tile, y, x, W, window), (W, window, y, x)


def test_window():
    table = model.window_table()
    assert len(table) == 32
    assert table == [round(255 * math.sin(math.pi * (k + 0.5) / 32) ** 2) for k in range(32)]
    assert all(table[k] == table[31 - k] for k in range(16))
    assert table[0] == 1 and table[15] == 254
    assert max(table) == 254 and min(table) == 1

    # full white at the corner and at the centre, W = 16: h is 0 and 252
    white = [[255] * 32 for _ in range(32)]
    assert model.resample_direct(white, 0, 0, 16) == 0
    assert model.resample_direct(white, 15, 15, 16) == (127 * 4096 * 252) >> 13
    assert model.resample_direct(white, 16, 15, 16) == model.resample_direct(white, 15, 16, 16)

    rng = np.random.default_rng(6)
    tile = rng.integers(0, 256, (32, 32)).tolist()
    for W in (14, 15, 16):
        for y in range(32):
            for x in range(32):
                p = tile[y][x]
                assert model.resample_direct(tile, y, x, W, False) == (p - 128) << (W - 9)
                h = (table[y] * table[x] + 128) >> 8
                assert model.resample_direct(tile, y, x, W) == ((p - 128) * 4096 * h) >> (29 - W)
        # warp with the window off keeps the unwindowed formula
        for y, x in ((0, 0), (3, 30), (17, 9), (31, 31)):
            value, detail = model.resample_warp(tile, 5, -3, y, x, W, detail=True, window=False)
            assert value == (detail["bil"] - 524288) >> (21 - W)


def test_engine_copies_window_bit():
    texture = Texture(7, shortest=3, longest=8)
    reference = reference_tile(texture)
    live = live_tile(texture, dx=2, dy=1)

    def tile(words, kind):
        return [("beat", word, kind, int(index == 255)) for index, word in enumerate(words)]

    stream = tile(model.tile_beats(reference), 1) + tile(model.tile_beats(live), 0)
    assert model.Engine().ctrl == 0x7
    for ctrl, window in ((0x7, True), (0x3, False)):
        engine = model.Engine()
        engine.run([("ctrl", ctrl)])
        result = model.run_pair(reference, live, 1, 0, 16, window=window)
        expect = model.pack_record({**result, "lp_peak": result["lp_peak"] & 0xFFFF,
                                    "sp_peak": result["sp_peak"] & 0xFFFF})
        assert engine.run(stream) == [expect], ctrl
        assert engine.pairs[0]["window"] == int(window)

    # a CTRL write after the pair has started waits for the next pair
    engine = model.Engine()
    engine.run(tile(model.tile_beats(reference), 1) + [("ctrl", 0x3)]
               + tile(model.tile_beats(live), 0) + tile(model.tile_beats(live), 0))
    assert [pair["window"] for pair in engine.pairs] == [1, 0]
    unwindowed = model.run_pair(reference, live, 1, 0, 16, window=False)
    assert engine.pairs[1]["sp_peak"] == unwindowed["sp_peak"]
    assert engine.pairs[0]["sp_peak"] != unwindowed["sp_peak"]


def test_logpolar_fetch_below_kx_16():
    largest = max(model.logpolar_coords(i, j)["c0"] + 1 for i in range(32) for j in range(32))
    assert largest == 15
    saved = model.LOG_RADII[31]
    model.LOG_RADII[31] = 4200
    try:
        model.resample_logpolar(lambda ky, kx: 0, 16, 31, True, 16)
    except AssertionError:
        return
    finally:
        model.LOG_RADII[31] = saved
    raise AssertionError("a fetch at kx 16 went unnoticed")


def test_phasor_and_peak():
    assert model.phasor(0, 0, 16) == (16383, 0)
    assert model.phasor(16384, 0, 16) == (0, 16383)
    assert model.phasor(0, 16384, 14) == (0, -16383 >> 2)
    assert model.peak([3, 7, 7, -1]) == (7, 1)
    assert model.peak([-5, -5]) == (-5, 0)


# Registration

SIGN_CASES = [
    (0.0, 1.0, 0, 0), (11.25, 1.0, 0, 0), (-22.5, 1.0, 0, 0), (0.0, 2 ** 0.25, 0, 0),
    (0.0, 1.0, 3, -5), (11.25, 2 ** 0.25, 0, 0), (-22.5, 2 ** 0.25, 3, -5),
    (11.25, 1.0, 3, -5), (0.0, 2 ** -0.25, 0, 0),
]


def test_synthetic_registration():
    for seed in (1, 2):
        texture = Texture(seed, window=(10, 15), shortest=3, longest=8)
        reference = reference_tile(texture)
        for rotation, scale, dx, dy in SIGN_CASES:
            result = model.run_pair(reference, live_tile(texture, rotation, scale, dx, dy),
                                    1, 0, 16)
            expect = (-SIGN * round(rotation / 5.625), SIGN * round(8 * math.log2(scale)),
                      -dy, -dx)
            got = (result["rot"], result["scale"], result["dy"], result["dx"])
            assert got == expect, (seed, rotation, scale, dx, dy, got, expect)


def test_window_registers_open_texture():
    for seed in (1, 2):
        texture = Texture(seed, shortest=3, longest=8)
        reference = reference_tile(texture)
        live = live_tile(texture, dx=3, dy=-5)
        got = {}
        for window in (True, False):
            result = model.run_pair(reference, live, 1, 0, 16, window=window)
            got[window] = (result["rot"], result["scale"], result["dy"], result["dx"])
        assert got[True] == (0, 0, 5, -3), (seed, got)
        assert got[False] != (0, 0, 5, -3), (seed, got)


def test_dc_column_matters():
    case = next(case for case in gen_cases.build_sets() if case.name == "dc_phase")
    _, records = case.run(16)
    original = model._polar

    def overwritten(spectrum, columns, W):
        magnitude, phase = original(spectrum, columns, W)
        if columns == 17:
            for row in phase:
                row[0] = row[16]
        return magnitude, phase

    model._polar = overwritten
    try:
        _, broken = case.run(16)
    finally:
        model._polar = original
    assert broken != records


def test_zero_input_phase_matters():
    case = next(case for case in gen_cases.build_sets() if case.name == "flat")
    _, records = case.run(16)
    original = model.cordic

    def unforced(x, y, W):
        if x == 0 and y == 0:
            return 0, 18182
        return original(x, y, W)

    model.cordic = unforced
    try:
        _, changed = case.run(16)
    finally:
        model.cordic = original
    assert changed[2] != records[2]


# Stream

def test_malformed_flags():
    case = next(case for case in gen_cases.build_sets() if case.name == "malformed")
    engine, records = case.run(16)
    flags = [(fields["seq"], fields["reused"], fields["tile_error"])
             for fields in map(model.unpack_record, records)]
    assert flags == [(0, 0, 1), (1, 1, 0), (2, 0, 0), (3, 0, 1)], flags
    assert engine.tile_errors == 6
    assert engine.pair_count == 4


def test_engine_commands():
    texture = Texture(9, window=(10, 15), shortest=3, longest=8)
    reference = model.tile_beats(reference_tile(texture))
    live = model.tile_beats(live_tile(texture, dx=1))

    def tile(words, kind):
        return [("beat", word, kind, int(index == 255)) for index, word in enumerate(words)]

    engine = model.Engine()
    records = engine.run(tile(reference, 1) + [("cmd", 2)] + tile(live, 0))
    assert records == [] and engine.tile_errors == 1
    records = engine.run(tile(reference, 1) + [("ctrl", 0)] + tile(live, 0))
    assert len(records) == 1
    assert engine.pending_live is None
    records = engine.run(tile(live, 0))
    assert records == []
    try:
        engine.run(tile(reference, 1))
    except model.StreamStall:
        pass
    else:
        raise AssertionError("a tile behind a waiting live tile was taken")
    records = engine.run([("ctrl", 1), ("cmd", 1)])
    fields = model.unpack_record(records[0])
    assert fields["reused"] == 1 and fields["seq"] == 1 and fields["tile_error"] == 0
    assert engine.pair_count == 0 and engine.tile_errors == 0 and engine.seq == 2


# Pairing after DROP_REF

PAIR_FIELDS_MASK = ~((1 << 22) | (1 << 23) | (0xFF << 24)) & ((1 << 64) - 1)


def pairing_tiles(seed):
    texture = Texture(seed, window=(10, 15), shortest=3, longest=8)
    return reference_tile(texture), live_tile(texture, dx=2, dy=-1), live_tile(texture, dx=-1, dy=3)


def tile_operations(tile, kind):
    return [("beat", word, kind, int(index == 255))
            for index, word in enumerate(model.tile_beats(tile))]


def pair_only(reference, live, ctrl, peak_min):
    """The record fields that the pair itself decides: all but REUSED, TILE_ERROR and SEQ."""
    result = model.run_pair(reference, live, (ctrl >> 1) & 1, peak_min, window=(ctrl >> 2) & 1)
    return model.pack_record({**result, "lp_peak": result["lp_peak"] & 0xFFFF,
                              "sp_peak": result["sp_peak"] & 0xFFFF})


def flags(record):
    fields = model.unpack_record(record)
    return fields["reused"], fields["tile_error"], fields["seq"]


def test_drop_while_live_waits_for_enable():
    reference, live, other = pairing_tiles(201)
    engine = model.Engine()
    records = engine.run([("ctrl", 0x6), ("peak_min", 0x7FFF)] + tile_operations(reference, 1)
                         + tile_operations(live, 0) + [("cmd", 2)])
    assert records == [] and engine.pending_live is not None and engine.reference is None
    records = engine.run([("peak_min", 0x8000), ("ctrl", 0x7)])
    assert len(records) == 1 and engine.pending_live is None
    assert records[0] & PAIR_FIELDS_MASK == pair_only(reference, live, 0x7, 0x8000)
    assert flags(records[0]) == (0, 0, 0)
    records = engine.run(tile_operations(other, 0))
    assert records == [] and engine.tile_errors == 1
    records = engine.run(tile_operations(other, 1) + tile_operations(live, 0))
    assert len(records) == 1 and flags(records[0]) == (0, 1, 1)
    assert records[0] & PAIR_FIELDS_MASK == pair_only(other, live, 0x7, 0x8000)


def test_axil_reset_starts_waiting_pair():
    reference, live, _ = pairing_tiles(202)
    engine = model.Engine()
    engine.run([("ctrl", 0x2), ("peak_min", 0x7FFF)] + tile_operations(reference, 1)
               + tile_operations(live, 0) + [("cmd", 2)])
    records = engine.run([("axil_reset",)])
    assert engine.ctrl == 0x7 and engine.peak_min == 0
    assert len(records) == 1 and flags(records[0]) == (0, 0, 0)
    assert records[0] & PAIR_FIELDS_MASK == pair_only(reference, live, 0x7, 0)
    assert records[0] & PAIR_FIELDS_MASK != pair_only(reference, live, 0x2, 0x7FFF)

    # with nothing waiting, the reset only restores the registers
    engine = model.Engine()
    assert engine.run([("ctrl", 0x2), ("peak_min", 5), ("axil_reset",)]) == []
    assert engine.ctrl == 0x7 and engine.peak_min == 0 and engine.shadow is None


def test_axil_reset_keeps_shadow_of_started_pair():
    reference, live, _ = pairing_tiles(203)
    engine = model.Engine()
    records = engine.run([("ctrl", 0x3), ("peak_min", 0x7FFF)] + tile_operations(reference, 1)
                         + [("axil_reset",)] + tile_operations(live, 0))
    assert len(records) == 1
    assert records[0] & PAIR_FIELDS_MASK == pair_only(reference, live, 0x3, 0x7FFF)
    assert model.unpack_record(records[0])["weak"] == 1


def test_drop_with_next_live_stored():
    reference, live, other = pairing_tiles(204)
    engine = model.Engine()
    records = engine.run(tile_operations(reference, 1) + tile_operations(live, 0)
                         + tile_operations(other, 0) + [("cmd", 2)])
    assert [flags(record) for record in records] == [(0, 0, 0), (1, 0, 1)]
    assert records[0] & PAIR_FIELDS_MASK == pair_only(reference, live, 0x7, 0)
    assert records[1] & PAIR_FIELDS_MASK == pair_only(reference, other, 0x7, 0)
    assert engine.run(tile_operations(live, 0)) == [] and engine.tile_errors == 1

    # the same with the reference already reused by the pair ahead
    engine = model.Engine()
    records = engine.run(tile_operations(reference, 1) + tile_operations(live, 0)
                         + tile_operations(other, 0) + tile_operations(live, 0) + [("cmd", 2)])
    assert [flags(record) for record in records] == [(0, 0, 0), (1, 0, 1), (1, 0, 2)]


def test_drop_in_last_beat_cycle_orders():
    reference, live, other = pairing_tiles(205)
    start = [("peak_min", 0x8000)] + tile_operations(reference, 1) + [("peak_min", 0x7FFF)]
    beats = tile_operations(live, 0)

    # DROP_REF acts first: the pair is abandoned and the live tile discarded
    engine = model.Engine()
    records = engine.run(start + beats[:-1] + [("cmd", 2)] + beats[-1:])
    assert records == [] and engine.tile_errors == 1 and engine.shadow is None
    records = engine.run(tile_operations(other, 1) + tile_operations(live, 0))
    assert len(records) == 1 and flags(records[0]) == (0, 1, 0)
    assert model.unpack_record(records[0])["weak"] == 1

    # the last beat first: the pair keeps its shadow copy of PEAK_MIN
    engine = model.Engine()
    records = engine.run(start + beats + [("cmd", 2)])
    assert len(records) == 1 and flags(records[0]) == (0, 0, 0) and engine.tile_errors == 0
    assert records[0] & PAIR_FIELDS_MASK == pair_only(reference, live, 0x7, 0x8000)
    assert model.unpack_record(records[0])["weak"] == 0

    # ENABLE cleared after the pair started does not stop it
    engine = model.Engine()
    records = engine.run(tile_operations(reference, 1) + [("ctrl", 0x6)] + beats + [("cmd", 2)])
    assert len(records) == 1
    records = engine.run(tile_operations(other, 1) + tile_operations(live, 0))
    assert records == [] and engine.pending_live is not None
    records = engine.run([("ctrl", 0x7)])
    assert len(records) == 1 and records[0] & PAIR_FIELDS_MASK == pair_only(other, live, 0x7, 0)


def test_configuration_recipe_with_waiting_pair():
    reference, live, other = pairing_tiles(206)
    engine = model.Engine()
    records = engine.run([("peak_min", 0x7FFF)] + tile_operations(reference, 1)
                         + tile_operations(live, 0))
    assert len(records) == 1 and engine.shadow is not None
    records = engine.run([("ctrl", 0x6), ("peak_min", 0x8000), ("ctrl", 0x1)]
                         + tile_operations(other, 0) + tile_operations(live, 0))
    assert [flags(record) for record in records] == [(1, 0, 1), (1, 0, 2)]
    assert records[0] & PAIR_FIELDS_MASK == pair_only(reference, other, 0x7, 0x7FFF)
    assert records[1] & PAIR_FIELDS_MASK == pair_only(reference, live, 0x1, 0x8000)
    assert [pair["peak_min"] for pair in engine.pairs] == [0x7FFF, 0x7FFF, 0x8000]


def test_pairing_set_sequences():
    case = next(case for case in gen_cases.build_sets() if case.name == "pairing")
    script, answers = case.encode(16)
    sweeps = {}
    for sequence, first, second in case.answers:
        for step in sequence.steps:
            if step[0] == "race":
                sweeps.setdefault(step[3], []).append((step[2], len(first), len(second)))
        if "race" not in [step[0] for step in sequence.steps]:
            assert first == second, sequence.title
    for group, points in sweeps.items():
        offsets = [offset for offset, _, _ in points]
        assert -1 in offsets and 0 in offsets, group
        # the kept pair gives one more record than the abandoned one
        assert all(kept == dropped + 1 for _, dropped, kept in points), group
    folder = os.path.join(REPO, "tests", "cases", "pairing")
    with open(os.path.join(folder, "script.hex")) as handle:
        lines = handle.read().split()
    assert [int(line, 16) for line in lines[1:]] == [code << 32 | argument for code, argument in script]
    with open(os.path.join(folder, "answers.hex")) as handle:
        lines = handle.read().split()
    assert [int(line, 16) for line in lines[1:]] == answers


def test_committed_cases_match():
    cases_dir = os.path.join(REPO, "tests", "cases")
    for case in gen_cases.build_sets():
        _, records = case.run(16)
        with open(os.path.join(cases_dir, case.name, "records.hex")) as handle:
            lines = handle.read().split()
        assert int(lines[0], 16) == len(records), case.name
        assert [int(line, 16) for line in lines[1:]] == records, case.name
        with open(os.path.join(cases_dir, case.name, "stream.hex")) as handle:
            lines = handle.read().split()
        beats = [operation for operation in case.stream.operations if operation[0] == "beat"]
        assert int(lines[0], 16) == len(beats), case.name
        for line, (_, data, tuser, tlast) in zip(lines[1:], beats):
            assert int(line, 16) == (tlast << 33) | (tuser << 32) | data, case.name


def main():
    global SIGN
    if "--wrong-sign" in sys.argv:
        SIGN = -1
    if "--wrong-window" in sys.argv:
        model.WINDOW_TABLE[16] += 1
    failures = 0
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    for name, function in tests:
        try:
            function()
        except Exception as error:  # report every failure, then carry on
            failures += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"PASS {name}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
