"""Back end: element map, reference sequence, channel estimate, equalizer, slicer, error and ACLR power."""

import numpy as np

from .fft import COS, SIN, SIZE
from .frontend import cordic, scale24
from .tables import AVERAGE_WEIGHT, INTERP_FRACTION, LEVELS, ORDER_GAIN, POWER_SCALE, SMOOTH_DIV, SQRT_HALF

SUBCARRIERS = 300
LOWER_FIRST = 541
UPPER_FIRST = 183
WEIGHT_BASE = 300
EXPONENT_WORD = 450
ACCUMULATOR_MAX = (1 << 32) - 1
POWER_STEP = 4
FREQUENCY_STEP = 1
FREQUENCY_JUMP = 1024
WIDE_BLOCKS = 12
EXCLUDED, REFERENCE, DATA = 0, 1, 2


def sat(x, bits):
    """Clamp an integer or array to a signed width."""
    return np.clip(x, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def sat16(x):
    """Clamp an integer or array to -32768..32767."""
    return sat(x, 16)


# bins

def subcarrier_bin(m, nr_mode=False):
    """Signed FFT bin k of subcarrier m (0..299); LTE skips DC (works on arrays)."""
    m = np.asarray(m, dtype=np.int64)
    if nr_mode:
        k = m - 150
    else:
        k = np.where(m < 150, m - 150, m - 149)
    return int(k) if k.ndim == 0 else k


def subcarrier_bins(nr_mode=False):
    """Signed bins of the 300 subcarriers."""
    return subcarrier_bin(np.arange(SUBCARRIERS), nr_mode)


def adjacent_bins():
    """FFT bins of positions 0..299 of the lower and the upper adjacent channel."""
    positions = np.arange(SUBCARRIERS, dtype=np.int64)
    return LOWER_FIRST + positions, UPPER_FIRST + positions


# element map

def reference_mask(offset, spacing):
    """Subcarriers on the reference comb: m mod S = v mod S."""
    m = np.arange(SUBCARRIERS)
    return m % spacing == offset % spacing


def element_map(symbol_type, offset, spacing, rb_mask):
    """Class of every subcarrier (0 excluded, 1 reference, 2 data) for a symbol-table row."""
    classes = np.full(SUBCARRIERS, EXCLUDED, dtype=np.int64)
    m = np.arange(SUBCARRIERS)
    allocated = ((rb_mask >> (m // 12)) & 1).astype(bool)
    comb = reference_mask(offset, spacing) if symbol_type in (2, 3) else np.zeros(SUBCARRIERS, dtype=bool)
    if symbol_type in (1, 2):
        classes[allocated & ~comb] = DATA
    classes[comb] = REFERENCE
    return classes


# reference sequence

def gold_sequence(cinit, length):
    """Gold sequence c(0..length-1) of the plan (x1 from 1, x2 from cinit, Nc = 1600)."""
    total = 1600 + length + 31
    x1 = np.zeros(total, dtype=np.uint8)
    x2 = np.zeros(total, dtype=np.uint8)
    x1[0] = 1
    for n in range(31):
        x2[n] = (cinit >> n) & 1
    for n in range(total - 31):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return (x1[1600:1600 + length] ^ x2[1600:1600 + length]).astype(np.int64)


def reference_cinit(slot, symbol, cell_id):
    """cinit = (2^10 (7 (s + 1) + l + 1) (2 N + 1) + 2 N + 1) mod 2^31."""
    return ((1 << 10) * (7 * (slot + 1) + symbol + 1) * (2 * cell_id + 1) + 2 * cell_id + 1) % (1 << 31)


def reference_signs(slot, symbol, cell_id, start, count):
    """Sign bits (a, b) of reference elements j = 0..count-1 (1 means -1)."""
    c = gold_sequence(reference_cinit(slot, symbol, cell_id), 2 * (count + start) + 2)
    j = np.arange(count)
    return c[2 * (j + start)], c[2 * (j + start) + 1]


def reference_values(slot, symbol, cell_id, start, count):
    """Complex reference values r_j (unit magnitude) for the stimulus."""
    a, b = reference_signs(slot, symbol, cell_id, start, count)
    return ((1 - 2 * a) + 1j * (1 - 2 * b)) / np.sqrt(2)


# rotations and scaling

def rotate(re, im, e, conjugate=False):
    """W[e] (or W*[e] when conjugate) on words, with rounding, saturation and the e = 0 bypass."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    e = np.asarray(e, dtype=np.int64) % SIZE
    c = COS[e]
    s = -SIN[e] if conjugate else SIN[e]
    out_re = sat16((re * c + im * s + (1 << 14)) >> 15)
    out_im = sat16((im * c - re * s + (1 << 14)) >> 15)
    out_re = np.where(e == 0, re, out_re)
    out_im = np.where(e == 0, im, out_im)
    return out_re, out_im


def remove_ramp(re, im, k, advance):
    """Y_r = W*[(k a) mod 1024] Y for in-band bins k, a the window advance plus the carrier delay."""
    return rotate(re, im, (np.asarray(k) * advance) % SIZE, conjugate=True)


def align(re, im, difference):
    """align(Y, n): shift left by n > 0 with saturation, or right by -n with rounding."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    if difference > 0:
        return sat16(re << difference), sat16(im << difference)
    if difference < 0:
        n = -difference
        half = 1 << (n - 1)
        return sat16((re + half) >> n), sat16((im + half) >> n)
    return re, im


def phase_index(phi):
    """phi_1024 = ((phi + 32) >> 6) mod 1024 of an angle in 65,536ths of a turn."""
    return ((phi + 32) >> 6) % SIZE


# channel estimate

def raw_estimate(re, im, a, b):
    """h_j = Y conj(r_j) of reference bins Y (at the symbol's exponent) with sign bits a, b."""
    sign_a = 1 - 2 * np.asarray(a, dtype=np.int64)
    sign_b = 1 - 2 * np.asarray(b, dtype=np.int64)
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    u = sign_a * re + sign_b * im
    v = sign_a * im - sign_b * re
    return sat16((u * SQRT_HALF + (1 << 14)) >> 15), sat16((v * SQRT_HALF + (1 << 14)) >> 15)


SMOOTH_REACH = 4
SMOOTH_SPAN = 2 * SMOOTH_REACH + 1
EDGE_SLOPE = 546


def smooth(re, im):
    """Nine-neighbour smoothing hs_j of the raw estimates, saturated to 16 bits.

    Within four references of a band edge the estimate is the least-squares line through
    the nine references at that edge, evaluated at j, so that a phase slope leaves no bias.
    """
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    count = len(re)
    out_re = np.zeros(count, dtype=np.int64)
    out_im = np.zeros(count, dtype=np.int64)
    weight = SMOOTH_DIV[SMOOTH_SPAN]
    offsets = np.arange(-SMOOTH_REACH, SMOOTH_REACH + 1)
    for j in range(count):
        centre = min(max(j, SMOOTH_REACH), count - 1 - SMOOTH_REACH)
        window = slice(centre - SMOOTH_REACH, centre + SMOOTH_REACH + 1)
        step = (j - centre) * EDGE_SLOPE
        for values, out in ((re, out_re), (im, out_im)):
            total = int(values[window].sum()) * weight
            slope = int(np.dot(offsets, values[window]))
            out[j] = (total + step * slope + (1 << 14)) >> 15
    return sat16(out_re), sat16(out_im)


def interpolate(re, im, positions, spacing):
    """Linear interpolation of smoothed estimates at reference subcarriers to all 300 (H_new)."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    positions = np.asarray(positions, dtype=np.int64)
    fraction = INTERP_FRACTION[spacing]
    out_re = np.zeros(SUBCARRIERS, dtype=np.int64)
    out_im = np.zeros(SUBCARRIERS, dtype=np.int64)
    for m in range(SUBCARRIERS):
        if m <= positions[0]:
            out_re[m], out_im[m] = re[0], im[0]
        elif m >= positions[-1]:
            out_re[m], out_im[m] = re[-1], im[-1]
        else:
            a = int(np.searchsorted(positions, m, side="right")) - 1
            t = m - int(positions[a])
            f = fraction[t]
            out_re[m] = re[a] + (((int(re[a + 1]) - int(re[a])) * f + (1 << 14)) >> 15)
            out_im[m] = im[a] + (((int(im[a + 1]) - int(im[a])) * f + (1 << 14)) >> 15)
    return out_re, out_im


def pilot_step(spacing):
    """q: every q-th reference element is a pilot (3 at spacing 1, 2 at spacing 2, else 1)."""
    return {1: 3, 2: 2}.get(spacing, 1)


def pilot_cpe(h_re, h_im, stored_re, stored_im, k, turn, spacing):
    """Common phase error phi (65,536ths) of a reference symbol against the stored estimate.

    h are the raw estimates and stored the stored estimate at the reference subcarriers
    (bins k); the stored estimate is first turned by k turn. Returns (phi, Z_I, Z_Q).
    """
    turned_re, turned_im = rotate(stored_re, stored_im, (np.asarray(k) * turn) % SIZE, conjugate=True)
    used = np.arange(len(h_re)) % pilot_step(spacing) == 0
    h_re = np.asarray(h_re, dtype=np.int64)[used]
    h_im = np.asarray(h_im, dtype=np.int64)[used]
    turned_re = turned_re[used]
    turned_im = turned_im[used]
    z_re = int(np.sum(h_re * turned_re + h_im * turned_im))
    z_im = int(np.sum(h_im * turned_re - h_re * turned_im))
    _, (x, y) = scale24([z_re, z_im])
    return cordic(x, y)[1], z_re, z_im


def average(stored_re, stored_im, new_re, new_im, count, k, turn, phi, stored_exponent, exponent):
    """Averaged estimate of the count-th reference symbol since the restart (count >= 1)."""
    if count == 1:
        return np.asarray(new_re, dtype=np.int64), np.asarray(new_im, dtype=np.int64)
    e = (np.asarray(k) * turn + phase_index(phi)) % SIZE
    old_re, old_im = rotate(stored_re, stored_im, e, conjugate=True)
    old_re, old_im = align(old_re, old_im, stored_exponent - exponent)
    weight = AVERAGE_WEIGHT[min(count, 16)]
    out_re = old_re + (((np.asarray(new_re) - old_re) * weight + (1 << 14)) >> 15)
    out_im = old_im + (((np.asarray(new_im) - old_im) * weight + (1 << 14)) >> 15)
    return out_re, out_im


DELAY_LIMIT = 60


def reference_delay(tau, usable, predicted, trusted=False, late_unknown=False):
    """Carrier delay D in whole samples that a reference symbol's estimate is taken at.

    Without a usable estimate D is the symbol's own reading tau_s. Otherwise the reading stands when
    it is trusted (decisive, or within a sample of the last reading on the same alignment) or within
    a sample of the stored delay carried over the move, predicted = D_H - mv, and the prediction
    stands in for any other reading and for one whose late side is unknown, so that a lone
    misreading leaves no slope in the estimate.
    """
    samples = tau >> 4
    if not usable:
        return samples
    if not late_unknown and (trusted or abs(samples - predicted) <= 1):
        return samples
    return max(-DELAY_LIMIT, min(DELAY_LIMIT, predicted))


def estimate_word(count, exponent, delay, valid=True):
    """Channel memory word 450: E_H, the average count n, the valid flag and the delay D_H."""
    return ((delay & 0xFF) << 24) | (int(valid) << 16) | (count << 8) | exponent


def word_delay(word):
    """Signed delay D_H in bits 31:24 of word 450."""
    delay = (int(word) >> 24) & 0xFF
    return delay - 0x100 if delay & 0x80 else delay


# phase prediction

def wrap16(value):
    """Signed 16-bit angle of an integer."""
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def wide_allocation(rb_mask):
    """Whether WIDE_BLOCKS or more of the 25 resource blocks are allocated."""
    return bin(rb_mask & 0x1FFFFFF).count("1") >= WIDE_BLOCKS


def update_frequency(average_frequency, count, level, frequency, kept, first, symbol_level, meas_first=False,
                     exact=False, turned=False):
    """(F_avg, count, level) after a symbol's CP frequency error f (kept: f may enter the average; first:
    the grid's first symbol, which empties the average; symbol_level: the symbol's window shift k; count:
    the kept f since the average was last loaded, up to 3, 0 when empty; level: the highest k of those;
    meas_first: the symbol is a measurement's first; exact: every CP product formed for f matched and the
    allocation is wide; turned: the symbol's CP products were turned by the f of the symbol before).

    The first kept f loads the average, and so does a kept f whose k lies FREQUENCY_STEP or more above the
    level, since a louder input has taken over. On a measurement's first symbol an exact f loads it too,
    and so does a turned f that lies FREQUENCY_JUMP or more from the average. The two kept f after a load
    add (f - F_avg) >> 1 and >> 2, and every later one >> 3. Each raises the level to its own k if that
    is higher. The difference wraps to 16 bits, so that an average near half a turn follows f across the
    wrap, and so does the sum.
    """
    if first:
        average_frequency, count = 0, 0
    if not kept:
        return average_frequency, count, level
    step = wrap16(frequency - average_frequency)
    jump = turned and (step >= FREQUENCY_JUMP or step < -FREQUENCY_JUMP)
    if not count or symbol_level - level >= FREQUENCY_STEP or (meas_first and (exact or jump)):
        return frequency, 1, symbol_level
    return wrap16(average_frequency + (step >> min(count, 3))), min(count + 1, 3), max(level, symbol_level)


def predict_phase(average_frequency, delta):
    """Predicted phase phi = (F_avg delta) >> 10, wrapped to a signed 16-bit angle."""
    phi = ((average_frequency * delta) >> 10) & 0xFFFF
    return phi - 0x10000 if phi & 0x8000 else phi


# equalizer and slicer

def leading_one(value):
    """Position b of the leading one of non-negative integers (-1 for 0)."""
    value = np.asarray(value, dtype=np.int64)
    _, exponent = np.frexp(value.astype(np.float64))
    return np.where(value > 0, exponent - 1, -1)


def reciprocal(power):
    """(b, mf, rm) of P: leading one, mf = (P << (31 - b)) >> 16 and rm = floor(2^30 / mf)."""
    power = np.asarray(power, dtype=np.int64)
    b = leading_one(power)
    safe_b = np.maximum(b, 0)
    mf = (power << (31 - safe_b)) >> 16
    rm = np.where(power > 0, (1 << 30) // np.maximum(mf, 1), 0)
    return b, mf, rm


def equalize(y_re, y_im, h_re, h_im, mod):
    """Equalized elements X (points on odd multiples of 256) from bins Y and estimates H."""
    y_re = np.asarray(y_re, dtype=np.int64)
    y_im = np.asarray(y_im, dtype=np.int64)
    h_re = np.asarray(h_re, dtype=np.int64)
    h_im = np.asarray(h_im, dtype=np.int64)
    z_re = y_re * h_re + y_im * h_im
    z_im = y_im * h_re - y_re * h_im
    power = h_re * h_re + h_im * h_im
    b, _, rm = reciprocal(power)
    gain = (rm * ORDER_GAIN[mod]) >> 15
    down = np.maximum(0, b - 12)
    z_re = sat(z_re >> down, 18)
    z_im = sat(z_im >> down, 18)
    h = 4 + np.minimum(np.maximum(b, 0), 12)
    half = np.left_shift(1, h - 1)
    x_re = sat16((z_re * gain + half) >> h)
    x_im = sat16((z_im * gain + half) >> h)
    zero = power == 0
    return np.where(zero, 0, x_re), np.where(zero, 0, x_im)


def slice_levels(x, mod):
    """Decision d (odd, -(R-1)..R-1) of each axis value x."""
    limit = LEVELS[mod] - 1
    return np.clip(2 * (np.asarray(x, dtype=np.int64) >> 9) + 1, -limit, limit)


def error_power(x_re, x_im, d_re, d_im, mod):
    """Per-element (err, ref) in 2^-24 of the constellation's mean power."""
    e_re = np.asarray(x_re, dtype=np.int64) - 256 * np.asarray(d_re, dtype=np.int64)
    e_im = np.asarray(x_im, dtype=np.int64) - 256 * np.asarray(d_im, dtype=np.int64)
    err = ((e_re * e_re + e_im * e_im) * POWER_SCALE[mod]) >> 8
    ref = ((np.asarray(d_re) ** 2 + np.asarray(d_im) ** 2) * POWER_SCALE[mod]) << 8
    return err, ref


# adjacent channel power

def weights_from_words(words):
    """The 300 measurement-filter weights from channel memory words 300..449."""
    words = np.asarray(words, dtype=np.int64)
    weights = np.zeros(SUBCARRIERS, dtype=np.int64)
    weights[0::2] = words & 0xFFFF
    weights[1::2] = (words >> 16) & 0xFFFF
    return weights


def weights_to_words(weights):
    """Channel memory words 300..449 holding 300 weights."""
    weights = np.asarray(weights, dtype=np.int64)
    return (weights[0::2] & 0xFFFF) | ((weights[1::2] & 0xFFFF) << 16)


def channel_power(re, im, weights):
    """Weighted power sum of (pw w_i) >> 16 over one channel's 300 raw bins."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    return int(np.sum(((re * re + im * im) * np.asarray(weights, dtype=np.int64)) >> 16))


# accumulators

def accumulate(accumulators, err, classes, first):
    """Accumulator words 0..299 after a measured symbol (first symbol writes, data only, saturating)."""
    accumulators = np.asarray(accumulators, dtype=np.int64)
    err = np.asarray(err, dtype=np.int64)
    data = np.asarray(classes) == DATA
    if first:
        return np.where(data, np.minimum(err, ACCUMULATOR_MAX), 0)
    return np.where(data, np.minimum(accumulators + err, ACCUMULATOR_MAX), accumulators)
