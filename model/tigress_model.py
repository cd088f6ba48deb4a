#!/usr/bin/env python3
"""Bit-exact reference model of the Tigress-STE blend and position solver."""

import argparse
import sys

import numpy as np

TILE = 2048
BLOCK = 64
WORDS_PER_ROW = 32
BEATS_PER_BLOCK = 512
SLOTS = 4
SUM_MAX = (1 << 24) - 1
WEIGHT_MAX = 255
COORD_MASK = (1 << 24) - 1
VERSION = 1

# Register reset values
REGISTER_RESET = {
    "STATUS": 0x2,
    "IRQ_STATUS": 0,
    "IRQ_ENABLE": 0,
    "FEATHER_GAIN": 0x00FF,
    "GRID_COLS": 1,
    "STEP_X": 1792,
    "STEP_Y": 1792,
    "ORIGIN_X": 0,
    "ORIGIN_Y": 0,
    "CONF_THRESHOLD": 16,
    "TILE_COUNT": 0,
    "PLACE_COUNT": 0,
}


def capability(lanes=8):
    """CAPABILITY register value."""
    return lanes | (32 << 8) | (SLOTS << 16) | (VERSION << 24)


def feather_gain(width):
    """FEATHER_GAIN for a feather width of F pixels."""
    return 65280 // width


def test_pixel(tile):
    """Shared test pixel formula P(t, sc, sr) as a function of numpy arrays."""
    def pixel(sc, sr):
        sc = np.asarray(sc, dtype=np.int64)
        sr = np.asarray(sr, dtype=np.int64)
        return (sc * 37 + sr * 101 + tile * 4099 + ((sc ^ sr) << 5)) & 0xFFFF
    return pixel


def uniform_pixel(value):
    """Pixel function of a tile that holds one value everywhere."""
    def pixel(sc, sr):
        return np.full(np.broadcast(np.asarray(sc), np.asarray(sr)).shape, value, dtype=np.int64)
    return pixel


def tile_array(pixel_fn):
    """Whole tile as a 2048 x 2048 array indexed [sr, sc]."""
    index = np.arange(TILE, dtype=np.int64)
    return np.asarray(pixel_fn(index[None, :], index[:, None]), dtype=np.int64) & 0xFFFF


# Geometry

class Geometry:
    """Placement split and block footprint of one tile."""

    def __init__(self, px, py):
        self.px = px & COORD_MASK
        self.py = py & COORD_MASK
        self.ix = self.px >> 6
        self.fx = self.px & 63
        self.iy = self.py >> 6
        self.fy = self.py & 63
        self.bx0 = self.ix >> 6
        self.bx1 = (self.ix + TILE - 1 + (self.fx != 0)) >> 6
        self.by0 = self.iy >> 6
        self.by1 = (self.iy + TILE - 1 + (self.fy != 0)) >> 6
        self.nbx = self.bx1 - self.bx0 + 1
        self.nby = self.by1 - self.by0 + 1

    def blocks(self):
        """Footprint blocks in blend order, as (n, bx, by)."""
        order = []
        for by in range(self.by0, self.by1 + 1):
            for bx in range(self.bx0, self.bx1 + 1):
                order.append((len(order), bx, by))
        return order


def slot_of_block(n):
    """Slot of block n of a tile."""
    return n % SLOTS


def bank_location(slot, row, column):
    """Bank, quad, group and SRAM address of word column `column` of a block row."""
    quad = column >> 2
    return {"bank": column, "quad": quad, "group": quad >> 1, "address": 64 * slot + row}


# Pixel pipeline

class Padded:
    """Tile with a zero border, so that neighbors outside the tile read as zero."""

    MARGIN = 128

    def __init__(self, pixels):
        self.data = np.zeros((TILE + 2 * self.MARGIN, TILE + 2 * self.MARGIN), dtype=np.int64)
        self.data[self.MARGIN:self.MARGIN + TILE, self.MARGIN:self.MARGIN + TILE] = pixels

    def take(self, sr, sc):
        """Source pixels at the outer product of rows sr and columns sc."""
        return self.data[np.ix_(np.asarray(sr) + self.MARGIN, np.asarray(sc) + self.MARGIN)]


def interpolate(a, b, u, d, fx, fy):
    """Bilinear interpolation of the four neighbors, 16-bit result."""
    h0 = (64 - fx) * a + fx * b
    h1 = (64 - fx) * u + fx * d
    return ((64 - fy) * h0 + fy * h1) >> 12


def ramp(s, gain):
    """Feather ramp of one axis for source positions s."""
    s = np.asarray(s, dtype=np.int64)
    distance = np.maximum(0, np.minimum(s, TILE - s))
    return np.minimum(255, (distance * gain) >> 8)


def combine_weight(wx, wy):
    """Weight from the two ramps, equal to floor(wx * wy / 255)."""
    product = wx * wy
    return (product + 1 + (product >> 8)) >> 8


def pixel_results(padded, geometry, gain, sr, sc):
    """Contribution p and weight w of the output pixels at source rows sr and columns sc."""
    a = padded.take(sr, sc)
    b = padded.take(sr, sc - 1)
    u = padded.take(sr - 1, sc)
    d = padded.take(sr - 1, sc - 1)
    v = interpolate(a, b, u, d, geometry.fx, geometry.fy)
    w = combine_weight(ramp(sr, gain)[:, None], ramp(sc, gain)[None, :])
    return v * w, w, v


# Accumulator words

def pack_words(sums, weights):
    """Mosaic words from per-pixel sums and weights (columns in pairs)."""
    sums = np.asarray(sums, dtype=np.uint64)
    weights = np.asarray(weights, dtype=np.uint64)
    return (sums[..., 0::2] | (weights[..., 0::2] << np.uint64(24))
            | (sums[..., 1::2] << np.uint64(32)) | (weights[..., 1::2] << np.uint64(56)))


def unpack_words(words):
    """Per-pixel sums and weights from mosaic words."""
    words = np.asarray(words, dtype=np.uint64)
    shape = words.shape[:-1] + (words.shape[-1] * 2,)
    sums = np.zeros(shape, dtype=np.int64)
    weights = np.zeros(shape, dtype=np.int64)
    sums[..., 0::2] = (words & np.uint64(0xFFFFFF)).astype(np.int64)
    weights[..., 0::2] = ((words >> np.uint64(24)) & np.uint64(0xFF)).astype(np.int64)
    sums[..., 1::2] = ((words >> np.uint64(32)) & np.uint64(0xFFFFFF)).astype(np.int64)
    weights[..., 1::2] = ((words >> np.uint64(56)) & np.uint64(0xFF)).astype(np.int64)
    return sums, weights


def accumulate(words, p, w, flags):
    """Add contributions into mosaic words with saturation, setting the sticky flags."""
    sums, weights = unpack_words(words)
    new_sums = sums + p
    new_weights = weights + w
    if np.any(new_sums > SUM_MAX):
        flags["sum_sat"] = True
    if np.any(new_weights > WEIGHT_MAX):
        flags["weight_sat"] = True
    return pack_words(np.minimum(new_sums, SUM_MAX), np.minimum(new_weights, WEIGHT_MAX))


def block_to_beats(words):
    """Refill or drain beats (256-bit integers) of a block of 64 x 32 words."""
    words = np.asarray(words, dtype=np.uint64).reshape(BLOCK, WORDS_PER_ROW)
    beats = []
    for j in range(BEATS_PER_BLOCK):
        row = j >> 3
        first = 4 * (j & 7)
        beat = 0
        for k in range(4):
            beat |= int(words[row, first + k]) << (64 * k)
        beats.append(beat)
    return beats


def beats_to_block(beats):
    """Block of 64 x 32 words from its 512 refill or drain beats."""
    words = np.zeros((BLOCK, WORDS_PER_ROW), dtype=np.uint64)
    for j, beat in enumerate(beats):
        for k in range(4):
            words[j >> 3, 4 * (j & 7) + k] = (beat >> (64 * k)) & ((1 << 64) - 1)
    return words


# Blend

def blend_tile(refill_fn, pixel_fn, px, py, gain, flags=None):
    """Blend one tile and return its drained blocks.

    refill_fn(bx, by) gives the refill words of a block (64 x 32, or None for
    zero). pixel_fn is a function of (sc, sr) arrays or a 2048 x 2048 array.
    The result maps (bx, by) to the drained 64 x 32 words, in blend order.
    """
    if flags is None:
        flags = {"sum_sat": False, "weight_sat": False}
    pixels = pixel_fn if isinstance(pixel_fn, np.ndarray) else tile_array(pixel_fn)
    geometry = Geometry(px, py)
    padded = Padded(pixels)
    drained = {}
    for _, bx, by in geometry.blocks():
        sc = np.arange(BLOCK, dtype=np.int64) + BLOCK * bx - geometry.ix
        sr = np.arange(BLOCK, dtype=np.int64) + BLOCK * by - geometry.iy
        p, w, _ = pixel_results(padded, geometry, gain, sr, sc)
        refill = refill_fn(bx, by) if refill_fn else None
        if refill is None:
            refill = np.zeros((BLOCK, WORDS_PER_ROW), dtype=np.uint64)
        refill = np.asarray(refill, dtype=np.uint64).reshape(BLOCK, WORDS_PER_ROW)
        drained[(bx, by)] = accumulate(refill, p, w, flags)
    return drained


def tile_weights(px, py, gain):
    """Unsaturated weights of one tile over its footprint, with the footprint origin."""
    geometry = Geometry(px, py)
    x0 = BLOCK * geometry.bx0
    y0 = BLOCK * geometry.by0
    sc = np.arange(BLOCK * geometry.nbx, dtype=np.int64) + x0 - geometry.ix
    sr = np.arange(BLOCK * geometry.nby, dtype=np.int64) + y0 - geometry.iy
    return combine_weight(ramp(sr, gain)[:, None], ramp(sc, gain)[None, :]), x0, y0


class Mosaic:
    """Outside memory of mosaic blocks, refilled and written back per tile."""

    def __init__(self):
        self.blocks = {}
        self.flags = {"sum_sat": False, "weight_sat": False}
        self.tile_count = 0

    def refill(self, bx, by):
        return self.blocks.get((bx, by))

    def blend(self, pixel_fn, px, py, gain):
        drained = blend_tile(self.refill, pixel_fn, px, py, gain, self.flags)
        self.blocks.update(drained)
        self.tile_count = (self.tile_count + 1) & 0xFFFF
        return drained


# Window stream

def window(padded, geometry, bx, by):
    """Source window of block (bx, by), indexed [r, c]."""
    sc = np.arange(BLOCK, dtype=np.int64) + BLOCK * bx - geometry.ix
    sr = np.arange(BLOCK, dtype=np.int64) + BLOCK * by - geometry.iy
    return padded.take(sr, sc)


def window_beats(pixel_fn, px, py, bx, by):
    """The 512 window beats (128-bit integers) that the DMA sends for block (bx, by)."""
    pixels = pixel_fn if isinstance(pixel_fn, np.ndarray) else tile_array(pixel_fn)
    data = window(Padded(pixels), Geometry(px, py), bx, by)
    beats = []
    for j in range(BEATS_PER_BLOCK):
        row = j >> 3
        first = 8 * (j & 7)
        beat = 0
        for i in range(8):
            beat |= int(data[row, first + i]) << (16 * i)
        beats.append(beat)
    return beats


def stream_blend(pixels, px, py, gain, stale=0xDEAD):
    """Blend from the window stream with the row buffer's history, as the lanes see it.

    The left-column history, its 65th entry and the halo row start with stale
    values and are masked by source position, so the result must equal the
    direct blend. Returns {(bx, by): (p, w)} per block.
    """
    geometry = Geometry(px, py)
    padded = Padded(pixels)
    halo = np.full((geometry.nbx, BLOCK), stale, dtype=np.int64)
    left = np.full(BLOCK, stale, dtype=np.int64)
    corner = stale
    results = {}
    for _, bx, by in geometry.blocks():
        k = bx - geometry.bx0
        current = window(padded, geometry, bx, by)
        sc = np.arange(BLOCK, dtype=np.int64) + BLOCK * bx - geometry.ix
        sr = np.arange(BLOCK, dtype=np.int64) + BLOCK * by - geometry.iy

        # Gather the neighbors from window, history and halo
        a = current
        b = np.empty_like(current)
        b[:, 1:] = current[:, :-1]
        b[:, 0] = left
        u = np.empty_like(current)
        u[1:, :] = current[:-1, :]
        u[0, :] = halo[k]
        d = np.empty_like(current)
        d[1:, 1:] = current[:-1, :-1]
        d[1:, 0] = left[:-1]
        d[0, 1:] = halo[k][:-1]
        d[0, 0] = corner

        # Mask neighbors outside the tile
        inside_c = (sc >= 0) & (sc < TILE)
        inside_b = (sc - 1 >= 0) & (sc - 1 < TILE)
        inside_r = (sr >= 0) & (sr < TILE)
        inside_u = (sr - 1 >= 0) & (sr - 1 < TILE)
        a = np.where(inside_r[:, None] & inside_c[None, :], a, 0)
        b = np.where(inside_r[:, None] & inside_b[None, :], b, 0)
        u = np.where(inside_u[:, None] & inside_c[None, :], u, 0)
        d = np.where(inside_u[:, None] & inside_b[None, :], d, 0)

        v = interpolate(a, b, u, d, geometry.fx, geometry.fy)
        w = combine_weight(ramp(sr, gain)[:, None], ramp(sc, gain)[None, :])
        results[(bx, by)] = (v * w, w)

        # Update the history
        corner = halo[k][BLOCK - 1]
        left = current[:, BLOCK - 1].copy()
        halo[k] = current[BLOCK - 1, :]
    return results


# Position solver

def signed(value, bits):
    """Two's complement value of a bit field."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class PositionSolver:
    """Position solver with its tile column and row and the position row memory."""

    def __init__(self):
        self.col = 0
        self.row = 0
        self.row_memory = {}
        self.left = None
        self.place_count = 0

    def solve(self, left_offset, top_offset, settings):
        """Solve one tile from (dx, dy, c) of the left and top pairs.

        settings holds GRID_COLS, STEP_X, STEP_Y, ORIGIN_X, ORIGIN_Y and
        CONF_THRESHOLD as sampled at the tile's start. Returns the record
        fields and the 64-bit record.
        """
        dx_left, dy_left, c_left = left_offset
        dx_top, dy_top, c_top = top_offset
        step_x = 64 * settings["STEP_X"]
        step_y = 64 * settings["STEP_Y"]
        threshold = settings["CONF_THRESHOLD"]
        candidates = []
        if self.col > 0 and c_left >= threshold:
            x = (self.left[0] + step_x + dx_left) & COORD_MASK
            y = (self.left[1] + dy_left) & COORD_MASK
            candidates.append((x, y, c_left))
        if self.row > 0 and c_top >= threshold:
            above = self.row_memory[self.col]
            x = (above[0] + dx_top) & COORD_MASK
            y = (above[1] + step_y + dy_top) & COORD_MASK
            candidates.append((x, y, c_top))
        fallback = not candidates
        if len(candidates) == 2:
            (x_left, y_left, weight_left), (x_top, y_top, weight_top) = candidates
            # Take the left candidate when both confidences are 0 (only with CONF_THRESHOLD 0)
            total = weight_left + weight_top
            if total == 0:
                x, y = x_left, y_left
            else:
                x = (weight_left * x_left + weight_top * x_top) // total
                y = (weight_left * y_left + weight_top * y_top) // total
        elif candidates:
            x, y, _ = candidates[0]
        else:
            x = (settings["ORIGIN_X"] + self.col * step_x) & COORD_MASK
            y = (settings["ORIGIN_Y"] + self.row * step_y) & COORD_MASK
        confidence = max([c for _, _, c in candidates], default=0)
        record = x | (y << 24) | (confidence << 48) | ((self.col & 0x7F) << 56) | (int(fallback) << 63)
        fields = {"x": x, "y": y, "confidence": confidence, "col": self.col,
                  "row": self.row, "fallback": fallback, "record": record}

        # Store and step to the next tile
        self.row_memory[self.col] = (x, y)
        self.left = (x, y)
        self.place_count = (self.place_count + 1) & 0xFFFF
        self.col += 1
        if self.col >= settings["GRID_COLS"]:
            self.col = 0
            self.row += 1
        return fields


def default_settings(**changes):
    """Solver and blend settings at their reset values, with changes."""
    settings = {name: REGISTER_RESET[name] for name in
                ("FEATHER_GAIN", "GRID_COLS", "STEP_X", "STEP_Y", "ORIGIN_X", "ORIGIN_Y", "CONF_THRESHOLD")}
    settings.update(changes)
    return settings


# Self-test

def selftest():
    checks = 0

    def check(condition, message):
        nonlocal checks
        checks += 1
        print(("  ok   " if condition else "  FAIL ") + message)
        if not condition:
            raise SystemExit("selftest: FAILED")

    print("selftest: weights")
    wx, wy = np.meshgrid(np.arange(256), np.arange(256))
    check(np.array_equal(combine_weight(wx, wy), (wx * wy) // 255), "w = floor(wx * wy / 255) for all ramps")
    check(feather_gain(287) == 227, "G = 227 for F = 287")
    check(int(ramp(1024, 255)) == 255 and int(ramp(0, 65535)) == 0, "ramp ends")
    check(int(ramp(2048, 65535)) == 0 and int(ramp(-5, 65535)) == 0, "ramp outside the tile")

    print("selftest: interpolation")
    check(int(interpolate(65535, 65535, 65535, 65535, 63, 63)) == 65535, "full scale stays 16 bits")
    check(int(interpolate(1234, 9, 9, 9, 0, 0)) == 1234, "fx = fy = 0 gives a")
    check(int(interpolate(0, 64, 0, 64, 32, 0)) == 32, "half step in x")

    print("selftest: accumulator")
    flags = {"sum_sat": False, "weight_sat": False}
    word = pack_words(np.array([[16777210, 7]]), np.array([[250, 1]]))
    result = accumulate(word, np.array([[10, 3]]), np.array([[10, 2]]), flags)
    check(int(result[0, 0]) == 0x0300000AFFFFFFFF, "saturating add")
    check(flags["sum_sat"] and flags["weight_sat"], "saturation flags")
    check(capability(8) == 0x01042008, "CAPABILITY with eight lanes")

    print("selftest: beats")
    rng = np.random.default_rng(1)
    block = rng.integers(0, 1 << 63, size=(BLOCK, WORDS_PER_ROW), dtype=np.uint64)
    check(np.array_equal(beats_to_block(block_to_beats(block)), block), "refill beat round trip")
    check(Geometry(64 * 210 + 32, 64 * 150 + 32).nbx == 33 and Geometry(0, 0).nbx == 32, "footprint sizes")

    print("selftest: window stream against direct blend")
    pixels = tile_array(test_pixel(3))
    for px, py in ((64 * 210 + 32, 64 * 150 + 17), (64 * 64, 64 * 128), (5, 64 * 63 + 63)):
        geometry = Geometry(px, py)
        padded = Padded(pixels)
        streamed = stream_blend(pixels, px, py, 300)
        same = True
        for _, bx, by in geometry.blocks():
            sc = np.arange(BLOCK) + BLOCK * bx - geometry.ix
            sr = np.arange(BLOCK) + BLOCK * by - geometry.iy
            p, w, _ = pixel_results(padded, geometry, 300, sr, sc)
            same &= np.array_equal(streamed[(bx, by)][0], p) and np.array_equal(streamed[(bx, by)][1], w)
        check(same, f"placement ({px}, {py}), {geometry.nbx} x {geometry.nby} blocks")

    print("selftest: uniform tile normalizes to its value")
    drained = blend_tile(None, uniform_pixel(60000), 64 * 100, 64 * 100, 255)
    sums, weights = unpack_words(drained[(2, 2)])
    check(np.all(weights > 0) and np.all(sums // weights == 60000), "sum / weight = 60000 inside the tile")

    print("selftest: position solver")
    solver = PositionSolver()
    settings = default_settings(GRID_COLS=2, ORIGIN_X=640, ORIGIN_Y=320)
    first = solver.solve((5, 5, 200), (5, 5, 200), settings)
    check(first["fallback"] and (first["x"], first["y"]) == (640, 320), "first tile falls back")
    second = solver.solve((-64, 10, 100), (0, 0, 0), settings)
    check((second["x"], second["y"], second["confidence"]) == (640 + 64 * 1792 - 64, 330, 100), "left candidate")
    third = solver.solve((0, 0, 0), (3, -7, 50), settings)
    check((third["x"], third["y"]) == (643, 320 + 64 * 1792 - 7), "top candidate")
    fourth = solver.solve((1, 2, 30), (4, 8, 90), settings)
    x_left = third["x"] + 64 * 1792 + 1
    x_top = second["x"] + 4
    check(fourth["x"] == (30 * x_left + 90 * x_top) // 120 and fourth["confidence"] == 90, "weighted mean")
    print(f"selftest: {checks} passed, 0 failed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the built-in checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        selftest()
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
