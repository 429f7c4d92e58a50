#!/usr/bin/env python3
"""Write the pilot and estimate pass cases for the channel-estimate unit testbench from the reference model."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import backend  # noqa: E402
from model.frontend import cordic, scale24  # noqa: E402
from model.tables import AVERAGE_WEIGHT, COMB_SPACING  # noqa: E402

SIZE = 1024


def words(re, im):
    return ((np.asarray(im, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(re, dtype=np.int64) & 0xFFFF)


def halves(word_array):
    word_array = np.asarray(word_array, dtype=np.int64)
    re = word_array & 0xFFFF
    im = (word_array >> 16) & 0xFFFF
    return np.where(re >= 0x8000, re - 0x10000, re), np.where(im >= 0x8000, im - 0x10000, im)


def build_case(generator, code, offset, nr_mode, window, move, delay, stored_delay, slot, symbol, cell_id, m0,
               exponent, stored_exponent, count, valid, kind):
    spacing = COMB_SPACING[code]
    turn = move + delay - stored_delay
    positions = np.arange(offset % spacing, backend.SUBCARRIERS, spacing)
    k_all = np.asarray(backend.subcarrier_bins(nr_mode))
    k_ref = k_all[positions]

    # transformed bins, indexed by bin
    bin_re = generator.integers(-32768, 32767, SIZE, endpoint=True)
    bin_im = generator.integers(-32768, 32767, SIZE, endpoint=True)
    memory = generator.integers(0, 1 << 32, 512, dtype=np.int64)
    memory[backend.EXPONENT_WORD] = backend.estimate_word(count, stored_exponent, stored_delay)
    if kind == "channel":
        # a smooth channel D samples late, seen through the window ramp; the stored estimate
        # is the same channel a little turned, so the pilot angle is a real measurement
        phase_turn = 2 * np.pi * 0.013
        gain = 9000 * np.exp(1j * (0.4 + 0.01 * k_all)) * (1 + 0.2 * np.cos(k_all / 40))
        signs_a, signs_b = backend.reference_signs(slot, symbol, cell_id, m0, len(positions))
        reference = ((1 - 2 * signs_a) + 1j * (1 - 2 * signs_b)) / np.sqrt(2)
        ramp = np.exp(-2j * np.pi * k_ref * (window + delay) / SIZE)
        noise = generator.normal(0, 150, len(positions)) + 1j * generator.normal(0, 150, len(positions))
        received = gain[positions] * np.exp(1j * phase_turn) * reference * ramp + noise
        bin_re[k_ref % SIZE] = np.round(received.real)
        bin_im[k_ref % SIZE] = np.round(received.imag)
        stored = gain * 2.0 ** (exponent - stored_exponent)
        stored = stored * np.exp(2j * np.pi * k_all * turn / SIZE)
        memory[:300] = words(np.clip(np.round(stored.real), -32768, 32767),
                             np.clip(np.round(stored.imag), -32768, 32767))
    if kind == "step":
        # full-scale steps across both edge windows, so the edge lines extrapolate beyond 16 bits
        target = np.zeros(len(positions), dtype=complex)
        target[:4] = -32000
        target[5:9] = 32000
        target[-9:-5] = 32000j
        target[-4:] = -32000j
        signs_a, signs_b = backend.reference_signs(slot, symbol, cell_id, m0, len(positions))
        reference = ((1 - 2 * signs_a) + 1j * (1 - 2 * signs_b)) / np.sqrt(2)
        received = target * reference * np.exp(-2j * np.pi * k_ref * (window + delay) / SIZE)
        bin_re[k_ref % SIZE] = np.clip(np.round(received.real), -32768, 32767)
        bin_im[k_ref % SIZE] = np.clip(np.round(received.imag), -32768, 32767)
    stored_re, stored_im = halves(memory[:300])

    # raw estimates at the symbol's own exponent
    a, b = backend.reference_signs(slot, symbol, cell_id, m0, len(positions))
    turned_re, turned_im = backend.remove_ramp(bin_re[k_ref % SIZE], bin_im[k_ref % SIZE], k_ref, window + delay)
    h_re, h_im = backend.raw_estimate(turned_re, turned_im, a, b)

    phase = 0
    if valid:
        phase, _, _ = backend.pilot_cpe(h_re, h_im, stored_re[positions], stored_im[positions], k_ref, turn,
                                        spacing)
    hs_re, hs_im = backend.smooth(h_re, h_im)
    new_re, new_im = backend.interpolate(hs_re, hs_im, positions, spacing)
    count_next = min(count + 1, 16)
    out_re, out_im = backend.average(stored_re, stored_im, new_re, new_im, count_next, k_all, turn, phase,
                                     stored_exponent, exponent)

    expected = memory.copy()
    expected[:300] = words(out_re, out_im)
    exponent_word = backend.estimate_word(count_next, exponent, delay)
    expected[backend.EXPONENT_WORD] = exponent_word
    weight = AVERAGE_WEIGHT[min(count_next, 16)]
    info = [code, offset, int(nr_mode), (window + delay) % SIZE, turn % SIZE, slot, symbol, cell_id, m0, exponent,
            stored_exponent, count, phase & 0xFFFF, weight, exponent_word, int(valid), window, move & 0xFF,
            delay & 0xFF, stored_delay & 0xFF]
    return words(bin_re, bin_im), memory, expected, info


def prediction_steps(generator):
    """(frequency, measurement start with kept and first, delta, expected phase, level, expected F_avg) over a
    run of symbols; grid starts, one of them on an error that is not kept, and a few more errors that are not
    kept.

    Levels are the window shift k of each symbol. Falls leave F_avg alone and rises load it, the k of an
    error that is not kept is never taken, and eight or more kept errors follow two of the loads. Five
    symbols start a measurement: one whose CP matched throughout, one far from the average and turned by
    the symbol before, one as far but taken with the unity turn, one in the wide second run, and one whose
    error is not kept. An exact error that starts no measurement is only averaged. The last steps reach
    both ends of k.
    """
    levels = [2, 2, 2, 3, 2, 20, 4, 7, 3, 5, -10, 5, 5, 6, 5, 4, 21, -10, 5, 4, 5, 6, 5, 5,
              8, 12, 12, 13, 11, 12, 12, 13, 12, 9, 5, 8, 0, 3, -10, 21, -7, -8]
    average = 0
    count = 0
    level = 0
    steps = []
    for index in range(len(levels)):
        if index < 24:
            frequency = int(generator.integers(-32768, 32767, endpoint=True))
            if index > 12:
                frequency = int(generator.integers(-300, 300))
            first = index in (0, 9)
            kept = index not in (0, 1, 5, 10, 16, 17)
        else:
            frequency = int(generator.integers(-2000, 2000))
            first = index == 36
            kept = index not in (36, 37)
        meas_first = index in (14, 18, 20, 30, 37)
        exact = index in (14, 21)
        turned = index != 18
        if index in (18, 20):
            frequency = backend.wrap16(average + 5000)
        delta = int(generator.integers(0, 1 << 14))
        if index % 6 == 5:
            delta = 0
        average, count, level = backend.update_frequency(average, count, level, frequency, kept, first,
                                                         levels[index], meas_first=meas_first, exact=exact,
                                                         turned=turned)
        phase = backend.predict_phase(average, delta)
        flags = int(turned) << 4 | int(exact) << 3 | int(meas_first) << 2 | int(kept) << 1 | int(first)
        steps.append([frequency & 0xFFFF, flags, delta, phase & 0xFFFF, levels[index] + 10, average & 0xFFFF])
    return steps


def sequence_vectors():
    """Sign bits of the first 48 used elements for a few (slot, symbol, cell, m0, stride)."""
    settings = [(0, 0, 0, 85, 1), (19, 6, 503, 85, 1), (7, 4, 301, 0, 2), (11, 2, 88, 255, 3), (3, 1, 17, 1, 1),
                (19, 0, 0, 12, 3)]
    lines = []
    for slot, symbol, cell_id, m0, stride in settings:
        a, b = backend.reference_signs(slot, symbol, cell_id, m0, 48 * stride)
        bits = 0
        for element in range(48):
            bits |= (int(a[element * stride]) << (2 * element + 1)) | (int(b[element * stride]) << (2 * element))
        lines += [slot, symbol, cell_id, m0, stride, bits >> 64, (bits >> 32) & 0xFFFFFFFF, bits & 0xFFFFFFFF]
    return lines


def split_sum(generator, total, count):
    """count pilot products within +-2^31, as two 16-bit pairs give, that add up to total."""
    products = np.full(count, total // count, dtype=object)
    products[:total % count] += 1
    for first in range(0, count - 1, 2):
        room = min(1 << 24, (1 << 31) - max(abs(products[first]), abs(products[first + 1])))
        jitter = int(generator.integers(0, room + 1))
        products[first] += jitter
        products[first + 1] -= jitter
    assert sum(products) == total and all(abs(p) <= 1 << 31 for p in products)
    return [int(p) for p in products]


def shift_sensitive(z_re, z_im):
    """True when a shift one short of the smallest gives another CORDIC angle."""
    shift, (x, y) = scale24([z_re, z_im])
    return shift > 0 and cordic(x, y)[1] != cordic(z_re >> (shift - 1), z_im >> (shift - 1))[1]


def pilot_sums():
    """Sums (Z_I, Z_Q) around the 24-bit scaling bounds, with their products and the model's scaled sums and angle.

    Where one sum sets the shift, the other is drawn until the angle depends on the shift's last bit, because
    otherwise a shift one short rarely shows in the angle.
    """
    generator = np.random.default_rng(16180)
    bounds = [(1 << 22) - 1, 1 << 22, -(1 << 22), -(1 << 22) - 1,
              (1 << 23) - 1, 1 << 23, -(1 << 23), -(1 << 23) - 1]

    def free_part(large, large_is_re):
        for _ in range(100000):
            small = int(generator.integers(-(1 << 20), 1 << 20))
            z = (large, small) if large_is_re else (small, large)
            if scale24(list(z))[0] == 0 or shift_sensitive(*z):
                return z
        raise RuntimeError("no shift-sensitive partner for %d" % large)

    sums = []
    for large in bounds:
        sums.append(free_part(large, True))
        sums.append(free_part(large, False))

    # both sums large, the shift set by either
    sums += [((1 << 22) - 1, -(1 << 22)), ((1 << 22) - 1, 1 << 22), (-(1 << 22) - 1, -(1 << 22)),
             ((1 << 23) - 1, -(1 << 23)), (1 << 23, (1 << 22) - 1), (-(1 << 22), -(1 << 23) - 1)]

    # every shift from 1 to 15, and the largest sums of 100 pilots
    for shift in range(1, 16):
        while True:
            magnitude = int(generator.integers(1 << (21 + shift), 1 << (22 + shift)))
            other = int(generator.integers(-magnitude, magnitude + 1))
            z = (-magnitude - 1 if shift % 2 else magnitude, other)
            z = z if shift % 3 else z[::-1]
            if shift_sensitive(*z):
                break
        sums.append(z)
    sums += [(-100 << 31, 12345), (100 << 31, -100 << 31), (-77, 100 << 31)]

    cases = []
    for z_re, z_im in sums:
        count = max(1, min(100, -(-max(abs(z_re), abs(z_im)) // (1 << 30)) + int(generator.integers(0, 6))))
        if max(abs(z_re), abs(z_im)) > 99 << 31:
            count = 100
        products = list(zip(split_sum(generator, z_re, count), split_sum(generator, z_im, count)))
        _, (x, y) = scale24([z_re, z_im])
        cases.append((products, x, y, cordic(x, y)[1]))
    return cases


def build_cases():
    generator = np.random.default_rng(31415)
    # Delays D of 0 and +-1 to 3 samples, a D_H that differs from D, and the extremes of word 450
    settings = [
        # code, v, nr, d, move, D, D_H, slot, symbol, cell, m0, E, E_H, n, valid, kind
        (3, 0, False, 0, 0, 0, 0, 0, 0, 0, 85, 9, 9, 0, False, "channel"),
        (3, 3, False, 16, 0, 1, 0, 0, 4, 1, 85, 9, 9, 1, True, "channel"),
        (3, 7, False, 8, -5, -1, 1, 7, 0, 301, 85, 10, 9, 2, True, "channel"),
        (3, 5, True, 16, 9, 3, -3, 19, 4, 503, 85, 8, 10, 15, True, "channel"),
        (2, 1, False, 16, 3, 2, 2, 3, 1, 17, 0, 12, 12, 3, True, "channel"),
        (2, 5, False, 0, -16, -2, 5, 11, 6, 88, 255, 7, 11, 16, True, "random"),
        (1, 1, False, 4, 1, -3, -1, 5, 2, 250, 12, 11, 11, 1, True, "channel"),
        (1, 0, True, 16, -2, 0, -80, 2, 3, 99, 110, 13, 15, 0, False, "random"),
        (0, 0, False, 16, 0, 1, 1, 1, 0, 444, 85, 9, 8, 1, True, "channel"),
        (0, 6, True, 3, 16, -1, 3, 18, 5, 12, 1, 6, 0, 12, True, "random"),
        (3, 2, False, 16, 4, 2, -2, 9, 0, 7, 85, 15, 0, 4, True, "random"),
        (3, 4, False, 12, -7, -3, 0, 14, 4, 400, 85, 0, 15, 7, True, "random"),
        (2, 0, False, 16, 2, 0, -1, 4, 4, 21, 85, 9, 9, 0, True, "channel"),
        (0, 0, True, 0, -1, 3, 0, 0, 0, 0, 0, 9, 9, 0, True, "channel"),
        (1, 1, False, 8, 0, -2, 127, 6, 1, 31, 85, 10, 10, 5, True, "channel"),
        (2, 0, False, 0, 16, 80, -128, 8, 4, 77, 85, 11, 9, 2, True, "random"),
        (3, 1, False, 16, 0, 2, 2, 3, 0, 5, 85, 9, 9, 3, True, "step"),
        (0, 0, True, 4, -3, -1, 2, 12, 4, 5, 85, 9, 9, 0, False, "step"),
    ]
    return [build_case(generator, *setting) for setting in settings], prediction_steps(generator)


def write_words(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    folder = parser.parse_args().folder
    os.makedirs(folder, exist_ok=True)
    cases, steps = build_cases()
    for index, (bins, memory, expected, info) in enumerate(cases):
        write_words(os.path.join(folder, f"case{index}_bins.hex"), bins, 8)
        write_words(os.path.join(folder, f"case{index}_memory.hex"), memory, 8)
        write_words(os.path.join(folder, f"case{index}_expected.hex"), expected, 8)
        write_words(os.path.join(folder, f"case{index}_info.hex"), info, 8)
    write_words(os.path.join(folder, "prediction.hex"), [value for step in steps for value in step], 8)
    write_words(os.path.join(folder, "sequence.hex"), sequence_vectors(), 8)

    # pilot sums: a line of count, scaled Z_I and Z_Q and angle per sum, then the products
    sums = pilot_sums()
    heads = [value for products, x, y, angle in sums for value in (len(products), x, y, angle)]
    write_words(os.path.join(folder, "pilot_sums.hex"), heads, 10)
    write_words(os.path.join(folder, "pilot_products.hex"),
                [value for products, _, _, _ in sums for pair in products for value in pair], 10)
    with open(os.path.join(folder, "count"), "w") as handle:
        handle.write(f"{len(cases)} {len(steps)} {len(sums)}\n")


if __name__ == "__main__":
    main()
