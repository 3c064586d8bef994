"""Bit-accurate reference model of Albatross-FMR."""

import math


def round_half_up(value):
    return math.floor(value + 0.5)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_word(value, W, where):
    low = -(1 << (W - 1))
    high = (1 << (W - 1)) - 1
    if not low <= value <= high:
        raise OverflowError(f"{where}: {value} outside {W}-bit range")
    return value


# Constant tables

TWIDDLE_COS = [round_half_up(16384 * math.cos(2 * math.pi * e / 32)) for e in range(32)]
TWIDDLE_SIN = [round_half_up(16384 * math.sin(2 * math.pi * e / 32)) for e in range(32)]

SINE_TABLE = [round_half_up(16383 * math.sin(math.pi * k / 128)) for k in range(65)]

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

LOG_RADII = [round_half_up(256 * 2 ** (j / 8)) for j in range(32)]

# index d_s + 16
SCALE_TABLE = [round_half_up(16384 * 2 ** (d / 8)) for d in range(-16, 16)]

WINDOW_TABLE = [round_half_up(255 * math.sin(math.pi * (k + 0.5) / 32) ** 2) for k in range(32)]

MID_GREY = 128 * 4096

FFT_STAGES = ("in", "A", "B", "C", "D", "E", "F", "G")


# FFT

def bitrev5(m):
    return int(f"{m & 31:05b}"[::-1], 2)


def bit_reversed_order(points):
    """Reorder a natural-order 32-point spectrum into the pipeline's output order."""
    return [points[bitrev5(m)] for m in range(32)]


def butterfly(a, b):
    return (((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1),
            ((a[0] - b[0]) >> 1, (a[1] - b[1]) >> 1))


def times_minus_j(value):
    return (value[1], -value[0])


def twiddle(value, e):
    a, b = value
    c = TWIDDLE_COS[e]
    s = TWIDDLE_SIN[e]
    return ((a * c + b * s + 8192) >> 14, (b * c - a * s + 8192) >> 14)


def _stage_check(values, W, stage, stats):
    for re, im in values:
        check_word(re, W, f"FFT stage {stage}")
        check_word(im, W, f"FFT stage {stage}")
    if stats is not None:
        top = max(max(abs(re), abs(im)) for re, im in values)
        stats[stage] = max(stats.get(stage, 0), top)


def fft32(points, inverse, W, stats=None):
    """32-point transform of (re, im) ints, natural order in and out.

    The result is 1/32 of the DFT, or for inverse the conjugate transform of the
    conjugated input. Every stage is checked against the W-bit range; stats, if
    given, collects the largest part seen in each stage.
    """
    x = [(int(re), int(im)) for re, im in points]
    assert len(x) == 32
    if inverse:
        x = [(re, -im) for re, im in x]
    _stage_check(x, W, "in", stats)

    # A, span 16
    u = [None] * 32
    for n in range(16):
        u[n], u[n + 16] = butterfly(x[n], x[n + 16])
    _stage_check(u, W, "A", stats)

    # B, span 8
    v = [None] * 32
    for base in (0, 16):
        for n in range(8):
            a = u[base + n]
            b = u[base + n + 8]
            if base == 16:
                b = times_minus_j(b)
                check_word(b[1], W, "FFT stage B -j")
            v[base + n], v[base + n + 8] = butterfly(a, b)
    _stage_check(v, W, "B", stats)

    # C, first twiddle
    for m in range(32):
        m4 = (m >> 4) & 1
        m3 = (m >> 3) & 1
        v[m] = twiddle(v[m], (m % 8) * (m4 + 2 * m3))
    _stage_check(v, W, "C", stats)

    # D, span 4
    w = [None] * 32
    for block in range(0, 32, 8):
        for i in range(block, block + 4):
            w[i], w[i + 4] = butterfly(v[i], v[i + 4])
    _stage_check(w, W, "D", stats)

    # E, span 2
    y = [None] * 32
    for block in range(0, 32, 4):
        for i in range(block, block + 2):
            a = w[i]
            b = w[i + 2]
            if (i >> 2) & 1:
                b = times_minus_j(b)
                check_word(b[1], W, "FFT stage E -j")
            y[i], y[i + 2] = butterfly(a, b)
    _stage_check(y, W, "E", stats)

    # F, second twiddle
    for m in range(32):
        m0 = m & 1
        m1 = (m >> 1) & 1
        m2 = (m >> 2) & 1
        y[m] = twiddle(y[m], 4 * m0 * (m2 + 2 * m1))
    _stage_check(y, W, "F", stats)

    # G, span 1
    z = [None] * 32
    for t in range(16):
        z[2 * t], z[2 * t + 1] = butterfly(y[2 * t], y[2 * t + 1])
    _stage_check(z, W, "G", stats)

    out = [None] * 32
    for m in range(32):
        out[bitrev5(m)] = z[m]
    if inverse:
        out = [(re, check_word(-im, W, "FFT output conjugate")) for re, im in out]
    return out


def fft32_stream(points, inverse, W, stats=None):
    """fft32 with the output in pipeline order: position m holds frequency bitrev5(m)."""
    return bit_reversed_order(fft32(points, inverse, W, stats))


# CORDIC

def cordic(x, y, W):
    """Vectoring CORDIC: (x, y) W-bit signed -> (magnitude, phase), 16 bits each."""
    check_word(x, W, "CORDIC input x")
    check_word(y, W, "CORDIC input y")
    if x == 0 and y == 0:
        return 0, 0
    limit = 1 << (W + 3)
    X = x << 2
    Y = y << 2
    if X < 0:
        X, Y, Z = -X, -Y, 32768
    else:
        Z = 0
    for i in range(16):
        if Y >= 0:
            X, Y, Z = X + (Y >> i), Y - (X >> i), Z + CORDIC_ANGLES[i]
        else:
            X, Y, Z = X - (Y >> i), Y + (X >> i), Z - CORDIC_ANGLES[i]
        Z %= 65536
        assert -limit <= X < limit and -limit <= Y < limit, "CORDIC exceeds W + 4 bits"
    return min(X >> 2, 65535), Z % 65536


# Sine table

def sin_t(q):
    q %= 256
    h = (q >> 6) & 3
    r = q % 64
    if h == 0:
        return SINE_TABLE[r]
    if h == 1:
        return SINE_TABLE[64 - r]
    if h == 2:
        return -SINE_TABLE[r]
    return -SINE_TABLE[64 - r]


def cos_t(q):
    return sin_t((q + 64) % 256)


# Resampler

def bilinear(q00, q01, q10, q11, fr, fc):
    return (q00 * (64 - fc) + q01 * fc) * (64 - fr) + (q10 * (64 - fc) + q11 * fc) * fr


def window_table():
    """H[k] for k = 0..31."""
    return list(WINDOW_TABLE)


def window_gain(y, x, window):
    if not window:
        return 256
    return (WINDOW_TABLE[y] * WINDOW_TABLE[x] + 128) >> 8


def apply_window(value, y, x, W, window):
    """Pixel value v (pixel times 4096, or bil) to the FFT input of row y, column x."""
    return ((value - MID_GREY) * window_gain(y, x, window)) >> (29 - W)


def resample_direct(tile, y, x, W, window=True):
    return apply_window(int(tile[y][x]) * 4096, y, x, W, window)


def logpolar_coords(i, j):
    q = (192 + 4 * i) % 256
    radius = LOG_RADII[j]
    kx = (radius * cos_t(q) + 8192) >> 14
    ky = (radius * sin_t(q) + 8192) >> 14
    return {"q": q, "R": radius, "KX": kx, "KY": ky,
            "c0": kx >> 8, "fc": (kx >> 2) % 64, "r0": ky >> 8, "fr": (ky >> 2) % 64}


def _lookup(mag_lookup, ky, kx):
    if callable(mag_lookup):
        return mag_lookup(ky, kx)
    return mag_lookup[ky][kx]


def resample_logpolar(mag_lookup, i, j, emphasis, W, detail=False):
    """Log-polar sample of angle row i, radius column j.

    mag_lookup is M[ky][kx] or a callable (ky, kx) -> M.
    """
    coords = logpolar_coords(i, j)
    c0 = coords["c0"]
    r0 = coords["r0"]
    # the fetch must never reach a magnitude word half that no pass wrote
    assert 0 <= c0 and c0 + 1 <= 15, f"log-polar fetch at kx {c0 + 1}"
    q00 = _lookup(mag_lookup, r0 % 32, c0)
    q01 = _lookup(mag_lookup, r0 % 32, c0 + 1)
    q10 = _lookup(mag_lookup, (r0 + 1) % 32, c0)
    q11 = _lookup(mag_lookup, (r0 + 1) % 32, c0 + 1)
    bil = bilinear(q00, q01, q10, q11, coords["fr"], coords["fc"])
    m = bil >> 12
    gain = (coords["R"] >> 4) if emphasis else 16
    re = min((m * gain) >> (20 - W), (1 << (W - 2)) - 1)
    if detail:
        coords.update({"q00": q00, "q01": q01, "q10": q10, "q11": q11,
                       "bil": bil, "m": m, "E": gain, "re": re})
        return re, coords
    return re


def warp_coeffs(d_r, d_s):
    """(ac, as) in 1/1024 pixel for rotation bin d_r and scale bin d_s."""
    assert -16 <= d_r <= 15 and -16 <= d_s <= 15
    q = (-4 * d_r) % 256
    scale = SCALE_TABLE[d_s + 16]
    ac = (scale * cos_t(q) + 131072) >> 18
    as_ = (scale * sin_t(q) + 131072) >> 18
    return ac, as_


def warp_coords(d_r, d_s, y, x):
    ac, as_ = warp_coeffs(d_r, d_s)
    sx = (31744 + ac * (2 * x - 31) - as_ * (2 * y - 31)) >> 1
    sy = (31744 + as_ * (2 * x - 31) + ac * (2 * y - 31)) >> 1
    return {"ac": ac, "as": as_, "SX": sx, "SY": sy,
            "c0": sx >> 10, "fc": (sx >> 4) % 64, "r0": sy >> 10, "fr": (sy >> 4) % 64}


def _pixel(tile, row, column):
    if 0 <= row < 32 and 0 <= column < 32:
        return int(tile[row][column])
    return 128


def resample_warp(live_tile, d_r, d_s, y, x, W, detail=False, window=True):
    coords = warp_coords(d_r, d_s, y, x)
    c0 = coords["c0"]
    r0 = coords["r0"]
    q00 = _pixel(live_tile, r0, c0)
    q01 = _pixel(live_tile, r0, c0 + 1)
    q10 = _pixel(live_tile, r0 + 1, c0)
    q11 = _pixel(live_tile, r0 + 1, c0 + 1)
    bil = bilinear(q00, q01, q10, q11, coords["fr"], coords["fc"])
    gain = window_gain(y, x, window)
    re = apply_window(bil, y, x, W, window)
    if detail:
        coords.update({"q00": q00, "q01": q01, "q10": q10, "q11": q11, "bil": bil,
                       "h": gain, "re": re})
        return re, coords
    return re


# Correlator

def phasor_angle(p_ref, p):
    d = (p_ref - p) % 65536
    return ((d + 128) >> 8) % 256


def phasor(p_ref, p, W):
    q = phasor_angle(p_ref, p)
    return cos_t(q) >> (16 - W), sin_t(q) >> (16 - W)


def peak(values):
    """Largest value and its index; of equal values the smaller index wins."""
    best_value = None
    best_index = None
    for index, value in enumerate(values):
        if best_value is None or value > best_value:
            best_value = value
            best_index = index
    return best_value, best_index


def signed_bin(position):
    return position if position < 16 else position - 32


# Tile pair

def _row_pass(inputs, W, stats):
    """Rows of 32 real-or-complex inputs -> row spectra, kx 0..16 kept."""
    spectra = []
    for row in inputs:
        points = [value if isinstance(value, tuple) else (value, 0) for value in row]
        spectra.append(fft32(points, False, W, stats)[:17])
    return spectra


def _column_pass(plane, columns, inverse, W, stats):
    """Transform columns kx of plane[ky][kx]; result[ky][kx] for the given columns."""
    result = [[None] * len(columns) for _ in range(32)]
    for index, kx in enumerate(columns):
        column = fft32([plane[ky][kx] for ky in range(32)], inverse, W, stats)
        for ky in range(32):
            result[ky][index] = column[ky]
    return result


def _polar(spectrum, columns, W):
    magnitude = [[0] * columns for _ in range(32)]
    phase = [[0] * columns for _ in range(32)]
    for ky in range(32):
        for kx in range(columns):
            magnitude[ky][kx], phase[ky][kx] = cordic(*spectrum[ky][kx], W)
    return magnitude, phase


def _hermitian_row(g_row):
    row = list(g_row[:16]) + [(0, 0)]
    for kx in range(17, 32):
        re, im = g_row[32 - kx]
        row.append((re, -im))
    return row


def _correlate(reference_phase, phase, W, stats):
    """Passes 8 to 10 or 12 to 14: phasors, inverse columns, inverse rows, peak."""
    phasors = [[phasor(reference_phase[ky][kx], phase[ky][kx], W) for kx in range(16)]
               for ky in range(32)]
    columns = _column_pass(phasors, range(16), True, W, stats)
    surface = []
    for i in range(32):
        row = fft32(_hermitian_row(columns[i]), True, W, stats)
        surface.append([re for re, _ in row])
    value, index = peak([surface[i][j] for i in range(32) for j in range(32)])
    return phasors, columns, surface, value, index


def _logpolar_plane(magnitude, emphasis, W):
    return [[resample_logpolar(magnitude, i, j, emphasis, W) for j in range(32)]
            for i in range(32)]


PASS_GROUPS = ("spatial", "log-polar", "inverse")


def run_pair(ref_tile, live_tile, emphasis, peak_min, W=16, stats=None, window=True):
    """All fourteen passes of one pair.

    Returns every intermediate array (lists indexed [row][column]) and the record
    fields. stats, if given, collects the FFT stage maxima under the groups
    spatial (passes 1, 2, 5, 6, 11, 12), log-polar (3, 4, 7, 8) and inverse
    (9, 10, 13, 14).
    """
    ref_tile = [[int(p) for p in row] for row in ref_tile]
    live_tile = [[int(p) for p in row] for row in live_tile]
    out = {}
    if stats is None:
        spatial_stats = logpolar_stats = inverse_stats = None
    else:
        spatial_stats, logpolar_stats, inverse_stats = (
            stats.setdefault(group, {}) for group in PASS_GROUPS)

    # passes 1 to 4, reference
    out["p1_in"] = [[resample_direct(ref_tile, y, x, W, window) for x in range(32)]
                    for y in range(32)]
    out["p1_rows"] = _row_pass(out["p1_in"], W, spatial_stats)
    out["p2_spectrum"] = _column_pass(out["p1_rows"], range(17), False, W, spatial_stats)
    out["p2_mag"], phase = _polar(out["p2_spectrum"], 17, W)
    out["ref1"] = [row[:16] for row in phase]
    out["p3_in"] = _logpolar_plane(out["p2_mag"], emphasis, W)
    out["p3_rows"] = _row_pass(out["p3_in"], W, logpolar_stats)
    out["p4_spectrum"] = _column_pass(out["p3_rows"], range(16), False, W, logpolar_stats)
    _, out["ref0"] = _polar(out["p4_spectrum"], 16, W)

    # passes 5 to 8, live
    out["p5_in"] = [[resample_direct(live_tile, y, x, W, window) for x in range(32)]
                    for y in range(32)]
    out["p5_rows"] = _row_pass(out["p5_in"], W, spatial_stats)
    out["p6_spectrum"] = _column_pass(out["p5_rows"], range(17), False, W, spatial_stats)
    out["p6_mag"], _ = _polar(out["p6_spectrum"], 17, W)
    out["p7_in"] = _logpolar_plane(out["p6_mag"], emphasis, W)
    out["p7_rows"] = _row_pass(out["p7_in"], W, logpolar_stats)
    out["p8_spectrum"] = _column_pass(out["p7_rows"], range(16), False, W, logpolar_stats)
    _, out["p8_phase"] = _polar(out["p8_spectrum"], 16, W)

    # passes 8 to 10, rotation and scale
    (out["p8_phasors"], out["p9_columns"], out["p10_surface"],
     lp_peak, lp_index) = _correlate(out["ref0"], out["p8_phase"], W, inverse_stats)
    lp_row, lp_column = divmod(lp_index, 32)
    d_r = signed_bin(lp_row)
    d_s = signed_bin(lp_column)

    # passes 11 to 14, shift
    out["p11_in"] = [[resample_warp(live_tile, d_r, d_s, y, x, W, window=window)
                      for x in range(32)] for y in range(32)]
    out["p11_rows"] = _row_pass(out["p11_in"], W, spatial_stats)
    out["p12_spectrum"] = _column_pass(out["p11_rows"], range(16), False, W, spatial_stats)
    _, out["p12_phase"] = _polar(out["p12_spectrum"], 16, W)
    (out["p12_phasors"], out["p13_columns"], out["p14_surface"],
     sp_peak, sp_index) = _correlate(out["ref1"], out["p12_phase"], W, inverse_stats)
    sp_row, sp_column = divmod(sp_index, 32)

    peak_min = wrap(peak_min & 0xFFFF, 16)
    out.update({
        "lp_peak": lp_peak, "lp_index": lp_index,
        "sp_peak": sp_peak, "sp_index": sp_index,
        "rot": d_r, "scale": d_s,
        "dy": signed_bin(sp_row), "dx": signed_bin(sp_column),
        "ambiguous": int(lp_row == 16),
        "weak": int(sp_peak < peak_min),
    })
    return out


# Result record

RECORD_FIELDS = (
    ("rot", 0, 5), ("scale", 5, 5), ("dy", 10, 5), ("dx", 15, 5),
    ("ambiguous", 20, 1), ("weak", 21, 1), ("reused", 22, 1), ("tile_error", 23, 1),
    ("seq", 24, 8), ("lp_peak", 32, 16), ("sp_peak", 48, 16),
)


def pack_record(fields):
    record = 0
    for name, low, width in RECORD_FIELDS:
        record |= (int(fields.get(name, 0)) & ((1 << width) - 1)) << low
    return record


def unpack_record(record):
    fields = {}
    for name, low, width in RECORD_FIELDS:
        value = (record >> low) & ((1 << width) - 1)
        if name in ("rot", "scale", "dy", "dx", "lp_peak", "sp_peak"):
            value = wrap(value, width)
        fields[name] = value
    return fields


# Stream level

BEATS_PER_TILE = 256


def tile_beats(tile):
    """The 256 tdata words of a tile, four pixels a beat, row by row."""
    words = []
    for beat in range(BEATS_PER_TILE):
        y = beat >> 3
        x = 4 * (beat % 8)
        words.append(sum((int(tile[y][x + k]) & 0xFF) << (8 * k) for k in range(4)))
    return words


def beats_to_tile(words):
    tile = [[0] * 32 for _ in range(32)]
    for beat, word in enumerate(words):
        y = beat >> 3
        x = 4 * (beat % 8)
        for k in range(4):
            tile[y][x + k] = (word >> (8 * k)) & 0xFF
    return tile


class StreamStall(Exception):
    """The operation order would leave the tile stream held off for good."""


class Engine:
    """Tile-level model of the block as seen at its ports.

    Operations are applied in the order given. A pair is computed as soon as
    its live tile completes, which is where its record falls in that order; the
    block sends it later, but no later operation can change it. Configuration
    is copied when a pair starts, which the model places at the completion of
    the reference, right after the previous record while a reference is
    stored, or at the CTRL write or AXI4-Lite reset that sets ENABLE. A live
    tile keeps the reference that was stored when it completed, so a DROP_REF
    while it waits for ENABLE does not cancel its pair.
    """

    def __init__(self, W=16):
        self.W = W
        self.ctrl = 0x7
        self.peak_min = 0
        self.stats = {}
        self.core_reset()

    # resets

    def core_reset(self):
        self.beats = []
        self.kind = None
        self.dropping = False
        self.reference = None
        self.shadow = None
        self.pending_live = None
        self.error_pending = False
        self.seq = 0
        self.pair_count = 0
        self.tile_errors = 0
        self.last_record = 0
        self.records = []
        self.pairs = []
        self._start()

    def axil_reset(self):
        self.peak_min = 0
        self.write_ctrl(0x7)

    # registers

    def write_ctrl(self, value):
        self.ctrl = value & 0x7
        if self.pending_live is not None and self.ctrl & 1:
            self._snapshot()
            self._run(self.pending_live)
        self._start()

    def write_peak_min(self, value):
        self.peak_min = value & 0xFFFF

    def command(self, value):
        if value & 1:
            self.pair_count = 0
            self.tile_errors = 0
        if value & 2:
            self.reference = None
            self.shadow = None

    # stream

    def beat(self, data, tuser, tlast):
        if self.dropping:
            self.dropping = not tlast
            return
        if not self.beats:
            if self.pending_live is not None:
                raise StreamStall("a tile follows a live tile that waits for ENABLE")
            self.kind = "ref" if tuser & 1 else "live"
        self.beats.append(data & 0xFFFFFFFF)
        if tlast:
            if len(self.beats) == BEATS_PER_TILE:
                self._complete(self.kind, beats_to_tile(self.beats))
            else:
                self._discard(self.kind)
            self.beats = []
        elif len(self.beats) == BEATS_PER_TILE:
            self._discard(self.kind)
            self.beats = []
            self.dropping = True

    def run(self, operations):
        """Apply ("beat", data, tuser, tlast), ("ctrl", v), ("peak_min", v),
        ("cmd", v), ("core_reset",) or ("axil_reset",) in order; return new records."""
        first = len(self.records)
        for operation in operations:
            name = operation[0]
            if name == "beat":
                self.beat(*operation[1:])
            elif name == "ctrl":
                self.write_ctrl(operation[1])
            elif name == "peak_min":
                self.write_peak_min(operation[1])
            elif name == "cmd":
                self.command(operation[1])
            elif name == "core_reset":
                self.core_reset()
            elif name == "axil_reset":
                self.axil_reset()
            else:
                raise ValueError(f"unknown operation {name}")
        return self.records[first:]

    # pairing

    def _snapshot(self):
        self.shadow = {"emphasis": (self.ctrl >> 1) & 1, "window": (self.ctrl >> 2) & 1,
                       "peak_min": self.peak_min}

    def _start(self):
        if (self.reference is not None and self.shadow is None
                and self.pending_live is None and self.ctrl & 1):
            self._snapshot()

    def _discard(self, kind):
        self.tile_errors = min(self.tile_errors + 1, 0xFFFF)
        self.error_pending = True
        if kind == "ref":
            self.reference = None
            self.shadow = None

    def _complete(self, kind, tile):
        if kind == "ref":
            # replaces the stored reference, and a pair without its live tile restarts
            self.reference = {"tile": tile, "used": False}
            self.shadow = None
            self._start()
            return
        if self.reference is None:
            self._discard("live")
            return
        live = {"reference": self.reference, "tile": tile,
                "reused": self.reference["used"], "tile_error": self.error_pending}
        self.reference["used"] = True
        self.error_pending = False
        if self.shadow is None:
            self.pending_live = live
        else:
            self._run(live)

    def _run(self, live):
        shadow = self.shadow
        result = run_pair(live["reference"]["tile"], live["tile"], shadow["emphasis"],
                          shadow["peak_min"], self.W, self.stats, shadow["window"])
        result.update({"reused": int(live["reused"]), "tile_error": int(live["tile_error"]),
                       "seq": self.seq, "emphasis": shadow["emphasis"],
                       "window": shadow["window"],
                       "peak_min": shadow["peak_min"]})
        record = pack_record({**result, "lp_peak": result["lp_peak"] & 0xFFFF,
                              "sp_peak": result["sp_peak"] & 0xFFFF})
        result["record"] = record
        self.records.append(record)
        self.pairs.append(result)
        self.last_record = record
        self.seq = (self.seq + 1) % 256
        self.pair_count = (self.pair_count + 1) & 0xFFFFFFFF
        self.pending_live = None
        self.shadow = None
        self._start()
