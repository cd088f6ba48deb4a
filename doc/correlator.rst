The phase correlator (``phase_correlator``) measures the offset between a tile's
seam patch and the matching patch of a neighbor tile. It transforms both 64 x 64
patches with a two-dimensional FFT, forms the normalized cross-power spectrum,
transforms it back and fits a parabola to the peak of the correlation surface.
One 64-point FFT engine does every transform, as 64-point lines of one complex
sample a cycle. All arithmetic is on signed integers, and ``>>`` is an arithmetic
right shift that rounds down. The bit-exact reference is ``model/correlator.py``.

Both patches are whitened before their transforms (differences along the rows and
down the columns), which flattens the spectrum of smooth images so that 16-bit
samples keep every frequency. A filter applied to both patches cancels in the
normalized cross-power spectrum, so the result is that of the plain patches.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Buffer
     - Memories
     - Contents
   * - Patch buffer
     - 4 x ``sram_256x128`` (P0 to P3)
     - One pair, 1,024 beats of eight pixels. Beat k of the pair is in memory
       ``k >> 8`` at address ``k & 255``, so the tile's patch is in P0 and P1 and
       the neighbor's in P2 and P3.
   * - Spectrum buffer
     - 8 x ``sram_256x128`` (A0 to A3, B0 to B3)
     - Spectrum A (tile) and spectrum B (neighbor), 64 x 64 complex samples of
       16 + 16 bits each, four samples a word

A spectrum is stored as 64 storage rows a of 64 storage columns b. Sample (a, b)
is lane ``b & 3`` of word ``(a >> 2) * 16 + (b >> 2)`` in memory ``a & 3`` of its
spectrum, with the real part in bits 32L+15:32L and the imaginary part in bits
32L+31:32L+16 of lane L. Consecutive storage rows therefore sit in different
memories.

Patch intake
~~~~~~~~~~~~

Patch beats are taken, one a cycle, whenever the patch buffer does not hold a
complete pair. A pair ends with the beat that carries ``pb_last`` or with its
1,024th beat, whichever comes first. While a patch arrives the correlator finds
its exponent ``b0``, the bit length (0 to 16) of the OR over the patch of
``pixel XOR first``, where ``first`` is pixel 0 of the patch's first beat. Every
pixel of the patch then agrees with ``first`` above bit b0 - 1, so the difference
of two pixels lies strictly between -2^b0 and 2^b0.

``patch_free`` is high while the buffer can take a new pair. It falls when a pair
is complete and rises when the row pass has taken the pair's last pixel, 8,192
cycles after the pair starts its transform.

Input conversion
~~~~~~~~~~~~~~~~

Pixel p(c, r) of a patch (column c, row r) enters the row transform as a real
sample x with imaginary part 0::

   d    = p(c, r) - p(c - 1, r)    for c >= 1,   0 for c = 0      (17 bits)
   s    = d << (14 - b0)   if b0 <= 14
          d >> (b0 - 14)   otherwise                             (-16384 to 16383)
   w(i) = min(i + 1, 64 - i, 8)                                  (taper, 1 to 8)
   x    = (s * w(c) + 4) >> 3

The exponent b0 is the block floating-point exponent of the patch and keeps a
patch of low contrast at full scale. The taper of eight pixels suppresses the
patch edges, which would otherwise correlate at zero offset. The row taper
w(r) is applied in the column pass, after the difference down the column.

FFT
~~~

The engine computes the 64-point DFT with the radix-2^2 decimation-in-frequency
algorithm, in a single-path delay-feedback pipeline. Inputs and outputs are
16 + 16 bits. The transform works on a line x[0..63] in natural order, in three
groups with block sizes M = 64, 16 and 4. Each group works on every block of M
consecutive samples, with block positions i from 0 to M - 1:

1. Butterfly I. For i < M/2, with a = x[i] and b = x[i + M/2]:
   ``u[i] = (a + b) >> 1`` and ``u[i + M/2] = (a - b) >> 1``, on real and
   imaginary parts separately.
2. Trivial rotation. For ``i >= 3M/4``, u[i] is multiplied by -j:
   ``(re, im)`` becomes ``(im, -re)``. The negation is exact (17 bits).
3. Butterfly II. In each half of the block, for i below M/4 of the half's start
   h: a = u[h + i], b = u[h + i + M/4], ``v[h + i] = a + b`` and
   ``v[h + i + M/4] = a - b``. In the inverse passes both are halved (``>> 1``).
   In the forward passes they are not halved and saturate to -32768 and 32767.
4. Twiddle, in the groups with M = 64 and 16. With ``k1 = i >> log2(M/2)``,
   ``k2 = (i >> log2(M/4)) & 1`` and ``n = i & (M/4 - 1)``, v[i] is multiplied by
   W64^e, ``e = n * (k1 + 2 k2) * (64 / M)`` (0 to 45).

The forward passes (row and column) are therefore scaled by 1/8, which matches the
growth of a whitened patch, and the inverse passes by 1/64, under which the
magnitude of a sample never grows. The multiplication by W64^e uses the twiddle
ROM of 12-bit values, which holds for m = 0 to 63::

   C[m] = floor(2047 * cos(2 pi m / 64) + 0.5)
   S[m] = floor(2047 * sin(2 pi m / 64) + 0.5)
   re'  = sat16((re * C[e] + im * S[e] + 1024) >> 11)
   im'  = sat16((im * C[e] - re * S[e] + 1024) >> 11)

where sat16 saturates to -32768 and 32767. Every complex multiplier of the
correlator forms its two sums exactly from three products,
``c (x + y) - y (c - s)`` and ``c (x + y) - x (c + s)`` for data x + jy and
coefficient c + js, in four pipeline stages (operand sums, products with three
slices of the coefficient, joined slices, final sums).

The output is in bit-reversed order: output position p holds bin ``bitrev6(p)``.
The pipeline has delay lines of 32, 16, 8, 4, 2 and 1 samples, and its two
complex multipliers take four cycles each. Output position p of a line leaves
the engine 77 cycles after input sample p entered it.

Passes
~~~~~~

A pair is transformed in four passes of 64-sample lines. The input of a line is
always read in natural order of its index, and the output is written back at its
position p in the same line, so every pass works in place.

.. list-table::
   :header-rows: 1

   * - Pass
     - Lines
     - Input, for line l and input index n
     - Output position p goes to
   * - Row (forward)
     - 0 to 127
     - Pixel (c = n, r = l & 63) of the tile's patch (l < 64) or the neighbor's, converted
     - Spectrum A (l < 64) or B, sample (a = l & 63, b = p)
   * - Column (forward)
     - 128 to 255
     - Spectrum A (l < 192) or B, samples (a = n, b = l & 63) and (a = n - 1, b = l & 63), see below
     - The same spectrum, sample (a = p, b = l & 63)
   * - Inverse row
     - 258 to 321
     - Cross power of A and B at (a = l - 258, b = bitrev6(n))
     - Spectrum A, sample (a = l - 258, b = p)
   * - Inverse column
     - 324 to 387
     - Spectrum A at (a = bitrev6(n), b = l - 324), pre-shifted by the inverse exponent
     - Correlation surface at (x = bitrev6(l - 324), y = bitrev6(p)), real part only

Line l enters the engine at cycle 64 l plus a fixed start offset. The rows of both
patches come first, so the patch buffer frees after 128 lines. Lines 256, 257,
322 and 323 carry no data: the inverse row pass may read spectrum B only after the
last column output is written, and the inverse column pass needs the whole
inverse row output and its exponent. A pair takes 388 line slots, the 77-cycle
latency and the peak fit, 24,945 cycles from the start of its transform to its
record in the unit testbench.

After the column pass, storage row a holds bitrev6 of the vertical frequency and
storage column b bitrev6 of the horizontal frequency. Reading b = bitrev6(n) and
a = bitrev6(n) restores natural frequency order for the inverse passes.

Block exponents
~~~~~~~~~~~~~~~

The column pass of each spectrum and the inverse column pass scale their input by
a block exponent taken from the whole output of the preceding pass (the row pass
of the same patch, or the inverse row pass)::

   fold   = OR over all samples and both components of (v XOR (v >> 15))
   shift4 = 14 - bitlen(fold)                  inverse column pass (-1 to 14)
   shift  = 13 - bitlen(fold)                  column pass (-2 to 13)
   v'     = v << shift    if shift >= 0
            v >> -shift   otherwise

After the shift every component of a column-pass input lies in -8192 to 8191, and
of an inverse-column input in -16384 to 16383. The exponents of the forward
spectra cancel in the normalization. The inverse exponent enters the confidence.

The column pass then takes the difference down the column and the row taper.
For column b and input index n, with v' the shifted samples of that column::

   y(n) = v'(n) - v'(n - 1)    for n >= 1,   0 for n = 0     (each component)
   input(n) = (y(n) * w(n) + 4) >> 3

Column pass in place
~~~~~~~~~~~~~~~~~~~~

A column-pass output sample fills one lane of a word whose other three lanes
belong to other columns, and the memories have no write mask. The column pass
therefore writes by read-modify-write: the word holding (a = p, b) is read two
cycles before output position p of column b leaves the engine, and it is written
back with lane ``b & 3`` replaced in the cycle after the sample leaves. Every
memory input (enable, write, address and write data) is registered, so each
access reaches its memory one cycle after it is decoded. The
other lanes hold either row-pass results of later columns or column-pass results
of earlier columns, which were written 64 cycles before. No buffer of column data
is needed.

In every cycle of the column pass three accesses reach the spectrum's memories:
the write of storage row p, the read-modify-write read of storage row p + 3 and
the input read of storage row n. The input read reaches its memory 7 cycles
before the sample enters the engine, so n is p + 85 modulo 64. The three rows
differ modulo 4, so the three accesses always fall into different memories. The row pass writes a whole
word every fourth output, and the inverse row pass does the same into spectrum A
while it reads storage rows one or two lines ahead.

Cross power
~~~~~~~~~~~

For the inverse row pass, the sample of spectrum A (tile) and the sample of
spectrum B (neighbor) at the same position are each cut to a 12-bit mantissa,
their product P = A conj(B) is formed, and it is scaled to a fixed magnitude of
about 15,360::

   g  = bitlen((re XOR (re >> 15)) OR (im XOR (im >> 15)))       per sample
   re = re >> max(0, g - 11),  im = im >> max(0, g - 11)          (-2048 to 2047)
   Pr = Ar * Br + Ai * Bi                                         (25 bits)
   Pi = Ai * Br - Ar * Bi
   e  = bitlen((Pr XOR (Pr >> 24)) OR (Pi XOR (Pi >> 24)))        (0 to 24)
   Xr = Pr >> (e - 11)   if e >= 11,   Pr << (11 - e) otherwise   (-2048 to 2047)
   Xi likewise
   hi = max(|Xr|, |Xi|),  lo = min(|Xr|, |Xi|)
   m  = max(hi, hi - (hi >> 3) + (lo >> 1))                       (0 to 2816)
   R  = T[m >> 5]
   Cr = (Xr * R + 256) >> 9,   Ci = (Xi * R + 256) >> 9

The reciprocal table holds ``T[i] = floor(7864320 / (32 i + 16) + 0.5)`` for i = 32
to 88 (7,562 down to 2,777) and 0 below 32. A zero product stays zero. Over every
(Xr, Xi) that the normalization produces, the output components stay within
+-15,582 and the magnitude within 15,031 to 16,059.

Because the inverse transform is run forward, the real part of the engine's output
is 4096 times the real part of the inverse DFT of conj(C). With C built as
A conj(B), the peak then lies at the offset of the tile against the neighbor, as
defined below.

Peak fit
~~~~~~~~

The inverse column pass gives the real correlation surface r(x, y), 16 bits, which
is stored in spectrum B, eight values a word. The peak is the largest r in the
order the pass produces it (x in bit-reversed order, then y in bit-reversed order),
the first of equal values winning. With the peak at (x, y) of height r0, the
neighbors wrap modulo 64, and for each axis (shown for x)::

   a  = r0 - r(x - 1, y),   b = r0 - r(x + 1, y)       (both >= 0)
   f  = 0                                   if a + b = 0
        floor(32 |a - b| / (a + b))         if a >= b
        -floor(32 |a - b| / (a + b))        otherwise   (-32 to 32)
   xs = x - 64 if x >= 32, else x
   dx = 64 xs + f

and likewise dy. The confidence is ``min(255, max(r0, 0) >> (6 + shift4))``. A
perfect match gives about 240. A pair with a zero or flat patch has an all-zero
surface and gives 0.

Offset record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cr_dx``, ``cr_dy``
     - 13, signed
     - Offset of the tile against the neighbor, 1/64 pixel, -2080 to 2016
   * - ``cr_conf``
     - 8
     - Confidence, 0 to 255

The offset is defined so that the tile patch T and the neighbor patch N agree as
``T(c, r) = N(c + dx/64, r + dy/64)``. If the neighbor patch shows the scene at
mosaic column X0 and the tile patch shows it at X0 + dx/64, the tile lies dx/64
pixels east of its nominal place beside the neighbor, which is the term the
solver adds: ``PL.x + 64 * STEP_X + dxL``. Offsets of 32 pixels or more in either
direction wrap to the opposite sign.

The record waits on ``cr_valid`` until ``cr_ready``. The next pair's transform
starts once the record is taken and the pair is complete. In the unit testbench a
tile's two pairs take 50,967 cycles from the first beat of the left pair to the
record of the top pair, the top pair arriving while the left pair is transformed.

Clock gating
~~~~~~~~~~~~

The correlator's clock gate is enabled while a patch beat is offered, while a
complete pair waits or is transformed, while the peak fit runs or its record
waits, and while ``cg_force`` is high.
