#!/usr/bin/env python3
"""Bit-exact model of the Tigress-STE phase correlator.

Follows the Tigress-STE specification, section Correlation pass. Every value is
an exact integer. Run it as a script to write the correlator's test vectors:

    python3 model/correlator.py tests/cases
"""

import math
import sys

import numpy as np

N = 64
UNIT_NUMERATOR = 15 << 19


def bitrev6(value):
    """Reverse the six low bits of value."""
    result = 0
    for bit in range(6):
        result |= ((value >> bit) & 1) << (5 - bit)
    return result


BITREV = np.array([bitrev6(i) for i in range(N)], dtype=np.int64)


def twiddle_tables():
    """Twiddle ROM: C[m], S[m] for W64^m = (C - jS) / 2048."""
    cosine = [math.floor(2047 * math.cos(2 * math.pi * m / N) + 0.5) for m in range(N)]
    sine = [math.floor(2047 * math.sin(2 * math.pi * m / N) + 0.5) for m in range(N)]
    return np.array(cosine, dtype=np.int64), np.array(sine, dtype=np.int64)


TW_COS, TW_SIN = twiddle_tables()


def reciprocal_table():
    """Reciprocal ROM R[i], i = 0..88 (zero below 32)."""
    table = [0] * 89
    for index in range(32, 89):
        table[index] = (2 * UNIT_NUMERATOR + (32 * index + 16)) // (2 * (32 * index + 16))
    return np.array(table, dtype=np.int64)


RECIPROCAL = reciprocal_table()


def check16(*arrays):
    for array in arrays:
        assert array.min() >= -32768 and array.max() <= 32767, "16-bit overflow"


def saturate(value):
    return np.clip(value, -32768, 32767)


def butterfly(ar, ai, br, bi, halve):
    """Butterfly: sums and differences, halved with floor or saturated."""
    outputs = (ar + br, ai + bi, ar - br, ai - bi)
    if halve:
        return tuple(value >> 1 for value in outputs)
    return tuple(saturate(value) for value in outputs)


def twiddle_multiply(xr, xi, exponent):
    """Multiply by W64^exponent with the Q11 ROM, rounding half up, saturated."""
    c = TW_COS[exponent]
    s = TW_SIN[exponent]
    yr = (xr * c + xi * s + (1 << 10)) >> 11
    yi = (xi * c - xr * s + (1 << 10)) >> 11
    return saturate(yr), saturate(yi)


def fft64(xr, xi, forward):
    """Radix-2^2 DIF transform along the last axis.

    The first butterfly of each group halves. The second halves in the inverse
    passes and saturates in the forward passes, so the scale is 1/64 or 1/8.
    Returns position-ordered output: position p holds bin bitrev6(p).
    """
    xr = np.array(xr, dtype=np.int64)
    xi = np.array(xi, dtype=np.int64)
    check16(xr, xi)
    for size in (64, 16, 4):
        shape = xr.shape[:-1] + (N // size, size)
        xr = xr.reshape(shape)
        xi = xi.reshape(shape)
        half = size // 2
        quarter = size // 4
        # First butterfly, span size/2
        sr, si, dr, di = butterfly(xr[..., :half], xi[..., :half], xr[..., half:], xi[..., half:], True)
        ur = np.concatenate([sr, dr], axis=-1)
        ui = np.concatenate([si, di], axis=-1)
        check16(ur, ui)
        # Multiply the last quarter by -j (may reach +32768 before the next butterfly)
        tr = ur[..., 3 * quarter:].copy()
        ur[..., 3 * quarter:] = ui[..., 3 * quarter:]
        ui[..., 3 * quarter:] = -tr
        # Second butterfly, span size/4, in each half
        vr = np.empty_like(ur)
        vi = np.empty_like(ui)
        for base in (0, half):
            lo = slice(base, base + quarter)
            hi = slice(base + quarter, base + half)
            sr, si, dr, di = butterfly(ur[..., lo], ui[..., lo], ur[..., hi], ui[..., hi], not forward)
            vr[..., lo] = sr
            vi[..., lo] = si
            vr[..., hi] = dr
            vi[..., hi] = di
        check16(vr, vi)
        # Twiddle W_size^(n3 (k1 + 2 k2))
        if size > 4:
            position = np.arange(size)
            k1 = position // half
            k2 = (position % half) // quarter
            n3 = position % quarter
            exponent = n3 * (k1 + 2 * k2) * (N // size)
            vr, vi = twiddle_multiply(vr, vi, exponent)
        xr = vr.reshape(vr.shape[:-2] + (N,))
        xi = vi.reshape(vi.shape[:-2] + (N,))
    return xr, xi


def bit_length(value):
    return int(value).bit_length()


def input_exponent(pixels):
    """Patch exponent b0: bit length of the OR of every pixel XOR the first."""
    flat = pixels.reshape(-1)
    combined = int(np.bitwise_or.reduce(flat ^ flat[0]))
    return bit_length(combined)


TAPER = np.minimum(np.minimum(np.arange(N) + 1, N - np.arange(N)), 8)


def convert_pixels(pixels, b0):
    """Pixel to signed sample: difference along the row, scaled by 2^(14 - b0), column taper."""
    difference = np.zeros_like(pixels)
    difference[:, 1:] = pixels[:, 1:] - pixels[:, :-1]
    if b0 <= 14:
        scaled = difference << (14 - b0)
    else:
        scaled = difference >> (b0 - 14)
    assert scaled.min() >= -16384 and scaled.max() <= 16383
    return (scaled * TAPER[None, :] + 4) >> 3


def column_input(real, imag, shift):
    """Column-pass input: pre-shift, difference down the column, row taper."""
    shifted_r = apply_shift(real, shift)
    shifted_i = apply_shift(imag, shift)
    assert max(abs(shifted_r).max(), abs(shifted_i).max()) <= 8192
    output = []
    for array in (shifted_r, shifted_i):
        difference = np.zeros_like(array)
        difference[1:] = array[1:] - array[:-1]
        output.append((difference * TAPER[:, None] + 4) >> 3)
    return output


def block_shift(real, imag):
    """Block exponent s = 14 - bit length of the OR of sign-folded components."""
    folded = 0
    for array in (real, imag):
        folded |= int(np.bitwise_or.reduce((array ^ (array >> 15)).reshape(-1)))
    return 14 - bit_length(folded)


def apply_shift(value, shift):
    if shift >= 0:
        result = value << shift
    else:
        result = value >> -shift
    check16(result)
    return result


def prescale(real, imag):
    """Cut a sample to a 12-bit mantissa: shift right by max(0, bitlen - 11)."""
    folded = (real ^ (real >> 15)) | (imag ^ (imag >> 15))
    length = np.zeros_like(folded)
    for bit in range(15):
        length = np.where(folded >> bit != 0, bit + 1, length)
    shift = np.maximum(length - 11, 0)
    return real >> shift, imag >> shift


def normalize(pr, pi):
    """Scale a 25-bit product to unit magnitude (15360)."""
    folded = (pr ^ (pr >> 40)) | (pi ^ (pi >> 40))
    exponent = np.zeros_like(folded)
    for bit in range(25):
        exponent = np.where(folded >> bit != 0, bit + 1, exponent)
    right = exponent - 11
    xr = np.where(right >= 0, pr >> np.maximum(right, 0), pr << np.maximum(-right, 0))
    xi = np.where(right >= 0, pi >> np.maximum(right, 0), pi << np.maximum(-right, 0))
    assert xr.min() >= -2048 and xr.max() <= 2047
    assert xi.min() >= -2048 and xi.max() <= 2047
    ax = np.abs(xr)
    ay = np.abs(xi)
    largest = np.maximum(ax, ay)
    smallest = np.minimum(ax, ay)
    estimate = np.maximum(largest, largest - (largest >> 3) + (smallest >> 1))
    factor = RECIPROCAL[estimate >> 5]
    yr = (xr * factor + 256) >> 9
    yi = (xi * factor + 256) >> 9
    check16(yr, yi)
    return yr, yi


def divide_fraction(left, centre, right):
    """Sub-pixel correction in 1/64 pixel from the parabola through three samples."""
    a = centre - left
    b = centre - right
    if a + b == 0:
        return 0
    magnitude = (32 * abs(a - b)) // (a + b)
    return magnitude if a >= b else -magnitude


def correlate(tile_pixels, neighbor_pixels, trace=None):
    """Offset record (dx, dy, conf) of one patch pair, 64 x 64 arrays of uint16."""
    spectra = []
    # Row pass of both patches
    for pixels in (tile_pixels, neighbor_pixels):
        pixels = np.asarray(pixels, dtype=np.int64)
        b0 = input_exponent(pixels)
        samples = convert_pixels(pixels, b0)
        real, imag = fft64(samples, np.zeros_like(samples), True)
        spectra.append([real, imag, b0])
    # Column pass of both spectra, pre-shifted by the block exponent less one
    for spectrum in spectra:
        real, imag, b0 = spectrum
        shift = block_shift(real, imag) - 1
        column_r, column_i = column_input(real, imag, shift)
        columns_r, columns_i = fft64(column_r.T, column_i.T, True)
        spectrum[0] = columns_r.T
        spectrum[1] = columns_i.T
        spectrum.append(shift)
    (ar, ai, _, _), (br, bi, _, _) = spectra
    # Cross power, read in natural order along each storage row
    order = BITREV
    ar, ai = prescale(ar[:, order], ai[:, order])
    br, bi = prescale(br[:, order], bi[:, order])
    pr = ar * br + ai * bi
    pi = ai * br - ar * bi
    cr, ci = normalize(pr, pi)
    rr, ri = fft64(cr, ci, False)
    shift4 = block_shift(rr, ri)
    # Column pass of the correlation, real part only
    surface, _ = fft64(apply_shift(rr[order, :].T, shift4), apply_shift(ri[order, :].T, shift4), False)
    # surface[p][q]: x = bitrev(p), y = bitrev(q)
    flat_index = int(np.argmax(surface.reshape(-1)))
    peak_p, peak_q = divmod(flat_index, N)
    peak = int(surface[peak_p, peak_q])
    x = bitrev6(peak_p)
    y = bitrev6(peak_q)

    def sample(sx, sy):
        return int(surface[bitrev6(sx % N), bitrev6(sy % N)])

    fx = divide_fraction(sample(x - 1, y), peak, sample(x + 1, y))
    fy = divide_fraction(sample(x, y - 1), peak, sample(x, y + 1))
    xs = x - 64 if x >= 32 else x
    ys = y - 64 if y >= 32 else y
    conf = min(255, max(0, peak) >> (6 + shift4))
    if trace is not None:
        trace.update(b0=(spectra[0][2], spectra[1][2]), shifts=(spectra[0][3], spectra[1][3]),
                     shift4=shift4, peak=peak, x=x, y=y, fx=fx, fy=fy)
    return 64 * xs + fx, 64 * ys + fy, conf


def scene_pixel(t, sc, sr):
    """Textured test scene."""
    return (sc * 37 + sr * 101 + t * 4099 + ((sc ^ sr) << 5)) % 65536


def textured_pair(t, x0, y0, dx, dy):
    """Tile patch at (x0 + dx, y0 + dy) and neighbor patch at (x0, y0)."""
    cols = np.arange(N)
    rows = np.arange(N)[:, None]
    neighbor = scene_pixel(t, x0 + cols, y0 + rows)
    tile = scene_pixel(t, x0 + dx + cols, y0 + dy + rows)
    return tile.astype(np.int64), neighbor.astype(np.int64)


def smooth_pair(t, x0, y0, dx, dy):
    """Blurred integer noise: an LCG field box-filtered twice over 9 x 9 pixels."""
    size = 192
    state = t
    noise = np.empty(size * size, dtype=np.int64)
    for index in range(size * size):
        state = (state * 1103515245 + 12345) % (1 << 31)
        noise[index] = state >> 21
    field = noise.reshape(size, size)
    for _ in range(2):
        padded = np.pad(field, 4, mode="wrap")
        total = np.cumsum(np.cumsum(padded, axis=0), axis=1)
        total = np.pad(total, ((1, 0), (1, 0)))
        field = (total[9:, 9:] - total[:-9, 9:] - total[9:, :-9] + total[:-9, :-9]) // 81
    image = 1500 + field
    cols = np.arange(N)
    rows = np.arange(N)[:, None]
    neighbor = image[y0 + rows, x0 + cols]
    tile = image[y0 + dy + rows, x0 + dx + cols]
    return tile, neighbor


def checker_pair(t, x0, y0, dx, dy):
    """High-contrast checkerboard of 4 x 4 pixel squares, which saturates the forward passes."""
    cols = np.arange(N)
    rows = np.arange(N)[:, None]

    def image(x, y):
        return 30000 + (t << 10) * (((x >> 2) + (y >> 2)) & 1)

    return image(x0 + dx + cols, y0 + dy + rows), image(x0 + cols, y0 + rows)


def low_contrast_pair(t, x0, y0, dx, dy):
    """Pixels near 1000 with a texture of a few dozen counts."""
    tile, neighbor = textured_pair(t, x0, y0, dx, dy)
    return 1000 + (tile >> 10), 1000 + (neighbor >> 10)


CASES = [
    # (name, kind, t, x0, y0, dx, dy)
    ("textured", textured_pair, 3, 1800, 420, 7, -4),
    ("smooth", smooth_pair, 11, 64, 64, -19, 12),
    ("low contrast", low_contrast_pair, 5, 1000, 900, 3, 9),
    ("zero neighbor", None, 7, 1790, 64, 0, 0),
    ("checkerboard", checker_pair, 29, 100, 50, 1, 2),
]

# Pairs whose record depends on column 63 of the neighbour's column pass, where
# the forward passes must saturate to the end of the last line. The last five
# were drawn at random and kept because their record moves when that line's
# forward butterflies halve.
EDGE_CASES = [
    ("checkerboard", checker_pair, 3, 139, 71, 5, 2),
    ("checkerboard", checker_pair, 5, 165, 85, -3, 3),
    ("checkerboard", checker_pair, 7, 191, 99, 0, 4),
    ("textured", textured_pair, 11, 728, 1350, -3, 7),
    ("smooth", smooth_pair, 93, 36, 111, 8, 14),
    ("low contrast", low_contrast_pair, 13, 17, 1076, 8, -10),
    ("checkerboard", checker_pair, 16, 325, 325, -16, -12),
    ("checkerboard", checker_pair, 14, 109, 1440, -1, -1),
]


def case_patches(case):
    name, kind, t, x0, y0, dx, dy = case
    if kind is None:
        tile, _ = textured_pair(t, x0, y0, dx, dy)
        return tile, np.zeros_like(tile)
    return kind(t, x0, y0, dx, dy)


def pair_beats(tile, neighbor):
    """1024 beats of 128 bits: tile patch then neighbor patch, raster order."""
    beats = []
    for patch in (tile, neighbor):
        flat = patch.reshape(-1)
        for j in range(512):
            word = 0
            for i in range(8):
                word |= int(flat[8 * j + i]) << (16 * i)
            beats.append(word)
    return beats


def write_set(folder, prefix, cases):
    header = "// Generated by model/correlator.py; do not edit\n"
    expect_lines = []
    with open(f"{folder}/{prefix}_pairs.hex", "w") as pairs:
        pairs.write(header)
        for case in cases:
            tile, neighbor = case_patches(case)
            for word in pair_beats(tile, neighbor):
                pairs.write(f"{word:032x}\n")
            trace = {}
            dx, dy, conf = correlate(tile, neighbor, trace)
            record = (dx & 0x1FFF) | ((dy & 0x1FFF) << 16) | (conf << 32)
            expect_lines.append(f"{record:010x}")
            print(f"{case[0]:14s} shift ({case[5]:4d},{case[6]:4d}) px -> "
                  f"dx {dx:6d} dy {dy:6d} (1/64 px) = ({dx / 64:7.3f},{dy / 64:7.3f}) conf {conf:3d} "
                  f"{trace}")
    with open(f"{folder}/{prefix}_expect.hex", "w") as expect:
        expect.write(header)
        for line in expect_lines:
            expect.write(line + "\n")
    with open(f"{folder}/{prefix}_count.hex", "w") as count:
        count.write(header)
        count.write(f"{len(cases):x}\n")


def write_vectors(folder):
    print("corr: released pairs")
    write_set(folder, "corr", CASES)
    print("corr_edge: pairs on the last column-pass line")
    write_set(folder, "corr_edge", EDGE_CASES)


def self_check():
    """Compare the transform with floating point and check the pair results."""
    rng = np.random.default_rng(1)
    xr = rng.integers(-16384, 16384, size=(8, N))
    xi = rng.integers(-16384, 16384, size=(8, N))
    yr, yi = fft64(xr, xi, False)
    reference = np.fft.fft(xr + 1j * xi, axis=-1) / N
    error = np.abs((yr + 1j * yi)[:, np.argsort(BITREV)] - reference).max()
    assert error < 8, f"transform error {error}"
    failures = 0
    for case in CASES:
        tile, neighbor = case_patches(case)
        dx, dy, conf = correlate(tile, neighbor)
        if case[1] is None:
            ok = conf == 0
        else:
            ok = abs(dx - 64 * case[5]) <= 64 and abs(dy - 64 * case[6]) <= 64
        failures += not ok
        print(f"check {case[0]:14s}: {'pass' if ok else 'FAIL'} ({dx}, {dy}, {conf})")
    return failures


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--check":
        sys.exit(1 if self_check() else 0)
    write_vectors(sys.argv[1] if len(sys.argv) > 1 else "tests/cases")
