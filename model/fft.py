"""Radix-4 FFT with block floating point on one 1,024-location symbol buffer."""

import numpy as np

from .tables import TWIDDLE_COS, TWIDDLE_SIN

SIZE = 1024
STAGES = 5

COS = np.array(TWIDDLE_COS, dtype=np.int64)
SIN = np.array(TWIDDLE_SIN, dtype=np.int64)


def sat16(x):
    """Clamp an integer or array to -32768..32767."""
    return np.clip(x, -32768, 32767)


def digitrev(n):
    """Location n with its five base-4 digits reversed (works on arrays)."""
    n = np.asarray(n, dtype=np.int64)
    result = np.zeros_like(n)
    for position in range(STAGES):
        digit = (n >> (2 * position)) & 3
        result |= digit << (2 * (STAGES - 1 - position))
    return int(result) if result.ndim == 0 else result


def bank(location):
    """Bank of a buffer location: the sum of its base-4 digits mod 4."""
    location = np.asarray(location, dtype=np.int64)
    total = np.zeros_like(location)
    for position in range(STAGES):
        total += (location >> (2 * position)) & 3
    total &= 3
    return int(total) if total.ndim == 0 else total


def address(location):
    """Bank address of a buffer location, location[9:2]."""
    return np.asarray(location, dtype=np.int64) >> 2 if np.ndim(location) else int(location) >> 2


def bin_location(k):
    """Buffer location of output bin k (0..1023) after the fifth stage."""
    return digitrev(np.asarray(k) % SIZE)


def shift_for(peak):
    """Stage shift sh (0..3) for the largest |I| or |Q| at the stage input."""
    if peak < 4096:
        return 0
    if peak < 8192:
        return 1
    if peak < 16384:
        return 2
    return 3


def peak(re, im):
    """Largest |I| or |Q| of a set of words."""
    return int(max(np.max(np.abs(re)), np.max(np.abs(im))))


def butterfly_locations(stage, block, j):
    """The four locations (k = 0..3) of butterfly (block, j) in a stage."""
    span = 4 ** (STAGES - 1 - stage)
    base = block * span * 4 + j
    return [base + k * span for k in range(4)]


def twiddle_index(stage, j, k):
    """Twiddle index e = (j k 4^s) mod 1024 of output k."""
    return (j * k * 4 ** stage) % SIZE


def radix4_sums(x_re, x_im):
    """Radix-4 sums of four inputs (lists or arrays indexed by k); returns (X_re, X_im) lists."""
    x0r, x1r, x2r, x3r = x_re
    x0i, x1i, x2i, x3i = x_im
    out_re = [x0r + x1r + x2r + x3r,
              x0r + x1i - x2r - x3i,
              x0r - x1r + x2r - x3r,
              x0r - x1i - x2r + x3i]
    out_im = [x0i + x1i + x2i + x3i,
              x0i - x1r - x2i + x3r,
              x0i - x1i + x2i - x3i,
              x0i + x1r - x2i - x3r]
    return out_re, out_im


def twiddle_scale(x_re, x_im, e, sh):
    """Twiddle product of a butterfly sum, rounded and shifted by 15 + sh, saturated."""
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    e = np.asarray(e, dtype=np.int64)
    c = COS[e]
    s = SIN[e]
    p_re = np.where(e == 0, x_re << 15, x_re * c + x_im * s)
    p_im = np.where(e == 0, x_im << 15, x_im * c - x_re * s)
    half = 1 << (14 + sh)
    out_re = sat16((p_re + half) >> (15 + sh))
    out_im = sat16((p_im + half) >> (15 + sh))
    if out_re.ndim == 0:
        return int(out_re), int(out_im)
    return out_re, out_im


def butterfly(x_re, x_im, stage, j, sh):
    """One butterfly: four inputs (k = 0..3) to four outputs written back to the same locations."""
    sums_re, sums_im = radix4_sums([int(v) for v in x_re], [int(v) for v in x_im])
    out_re = []
    out_im = []
    for k in range(4):
        r, i = twiddle_scale(sums_re[k], sums_im[k], twiddle_index(stage, j, k), sh)
        out_re.append(r)
        out_im.append(i)
    return out_re, out_im


def stage(re, im, s, sh):
    """Stage s over the whole buffer (location order); returns new (re, im) and the output peak."""
    span = 4 ** (STAGES - 1 - s)
    blocks = 4 ** s
    x_re = np.asarray(re, dtype=np.int64).reshape(blocks, 4, span)
    x_im = np.asarray(im, dtype=np.int64).reshape(blocks, 4, span)
    sums_re, sums_im = radix4_sums([x_re[:, k, :] for k in range(4)],
                                   [x_im[:, k, :] for k in range(4)])
    j = np.arange(span, dtype=np.int64)
    out_re = np.empty_like(x_re)
    out_im = np.empty_like(x_im)
    for k in range(4):
        e = np.broadcast_to((j * k * 4 ** s) % SIZE, sums_re[k].shape)
        out_re[:, k, :], out_im[:, k, :] = twiddle_scale(sums_re[k], sums_im[k], e, sh)
    out_re = out_re.reshape(SIZE)
    out_im = out_im.reshape(SIZE)
    return out_re, out_im, peak(out_re, out_im)


def transform(re, im, first_peak=None, max_shift=3):
    """Five-stage in-place FFT of a buffer in location order.

    first_peak is M0 from the capture (computed from the buffer when None). Returns
    (re, im, shifts, exponent) with the buffer still in location order; max_shift below 3
    reproduces the shift range that the review showed to overflow.
    """
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    m = peak(re, im) if first_peak is None else int(first_peak)
    shifts = []
    for s in range(STAGES):
        sh = min(shift_for(m), max_shift)
        re, im, m = stage(re, im, s, sh)
        shifts.append(sh)
    return re, im, shifts, sum(shifts)


def bins(re, im):
    """Output bins 0..1023 in natural order from a transformed buffer in location order."""
    order = digitrev(np.arange(SIZE))
    return np.asarray(re)[order], np.asarray(im)[order]


def to_words(re, im):
    """Pack (I, Q) into 32-bit words, I in bits 15:0 and Q in bits 31:16."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def from_words(words):
    """Unpack 32-bit words into signed (I, Q)."""
    words = np.asarray(words, dtype=np.int64)
    re = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    im = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return re, im


def bank_image(re, im):
    """Buffer in location order as four banks of 256 words: image[bank][address]."""
    words = to_words(re, im)
    image = np.zeros((4, SIZE // 4), dtype=np.int64)
    locations = np.arange(SIZE)
    image[bank(locations), locations >> 2] = words
    return image


def from_bank_image(image):
    """Inverse of bank_image: (re, im) in location order."""
    locations = np.arange(SIZE)
    return from_words(np.asarray(image)[bank(locations), locations >> 2])
