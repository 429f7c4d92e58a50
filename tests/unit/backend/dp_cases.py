#!/usr/bin/env python3
"""Write the data-pass cases (equalizer, slicer and error accumulation, ACLR) from the reference model."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import backend  # noqa: E402
from model.tables import LEVELS, ORDER_GAIN  # noqa: E402

SIZE = 1024
ELEMENTS = backend.SUBCARRIERS


def word(re, im):
    return ((int(im) & 0xFFFF) << 16) | (int(re) & 0xFFFF)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def clip16(x):
    return np.clip(np.rint(x), -32768, 32767).astype(np.int64)


# equalizer

def estimate_values(generator, count):
    """Channel estimates from |H| = 0 up to full scale, so that b covers 0 to 31."""
    scale = 2.0 ** generator.uniform(-0.5, 15.0, count)
    angle = generator.uniform(0, 2 * np.pi, count)
    h = scale * np.exp(1j * angle)
    h_re = clip16(h.real)
    h_im = clip16(h.imag)
    pick = generator.random(count)
    h_re = np.where(pick < 0.06, 0, h_re)
    h_im = np.where(pick < 0.06, 0, h_im)
    full = (pick >= 0.06) & (pick < 0.09)
    h_re = np.where(full, -32768, h_re)
    h_im = np.where(full, generator.choice([-32768, 32767, 0], count), h_im)
    return h_re, h_im


def bin_values(generator, h_re, h_im, ramp, mod, align):
    """Bins that land near the constellation after equalization, mixed with random and extreme ones."""
    count = len(h_re)
    levels = LEVELS[mod]
    d_re = 2 * generator.integers(0, levels, count) - (levels - 1)
    d_im = 2 * generator.integers(0, levels, count) - (levels - 1)
    target = (256 * d_re + generator.normal(0, 40, count)) + 1j * (256 * d_im + generator.normal(0, 40, count))
    quotient = target * 16.0 / ORDER_GAIN[mod]
    y_turned = (h_re + 1j * h_im) * quotient * 2.0 ** (-align)
    y = y_turned * np.exp(-2j * np.pi * ramp / SIZE)
    y_re = clip16(y.real)
    y_im = clip16(y.imag)
    pick = generator.random(count)
    random_part = pick < 0.3
    y_re = np.where(random_part, generator.integers(-32768, 32767, count, endpoint=True), y_re)
    y_im = np.where(random_part, generator.integers(-32768, 32767, count, endpoint=True), y_im)
    extreme = (pick >= 0.3) & (pick < 0.36)
    y_re = np.where(extreme, generator.choice([-32768, 32767], count), y_re)
    y_im = np.where(extreme, generator.choice([-32768, 32767], count), y_im)
    return y_re, y_im


def equalizer_expect(y_re, y_im, h_re, h_im, ramp, mod, align, phi):
    turned_re, turned_im = backend.rotate(y_re, y_im, ramp, conjugate=True)
    aligned_re, aligned_im = backend.align(turned_re, turned_im, align)
    x_re, x_im = backend.equalize(aligned_re, aligned_im, h_re, h_im, mod)
    return backend.rotate(x_re, x_im, np.full(len(x_re), phi))


def equalizer_cases(generator, out):
    passes = []
    for mod in range(4):
        passes.append((mod, 0, 0, 1, 1))
        passes.append((mod, int(generator.integers(-3, 4)), int(generator.integers(1, SIZE)), 0, 1))
    passes += [(3, 15, 512, 0, 0), (0, -15, 1, 0, 0), (1, -16, 1023, 1, 1), (2, 7, 256, 0, 1),
               (3, -1, 0, 0, 0), (0, 1, 768, 1, 1)]

    stimulus = []
    expect = []
    for number, (mod, align, phi, first, meas) in enumerate(passes):
        h_re, h_im = estimate_values(generator, ELEMENTS)
        ramp = generator.integers(0, SIZE, ELEMENTS)
        ramp[generator.random(ELEMENTS) < 0.1] = 0
        y_re, y_im = bin_values(generator, h_re, h_im, ramp, mod, align)
        classes = generator.integers(0, 3, ELEMENTS)
        x_re, x_im = equalizer_expect(y_re, y_im, h_re, h_im, ramp, mod, align, phi)
        for m in range(ELEMENTS):
            # Most elements come every third cycle; some passes have gaps of six or nine.
            gap = 60 if m == 0 else 3
            if number % 3 == 2 and generator.random() < 0.2:
                gap = int(generator.choice([6, 9]))
            control = ((m == 0) << 31) | ((m == ELEMENTS - 1) << 30) | (int(classes[m]) << 28) | (m << 19) \
                | (mod << 17) | ((align & 31) << 12) | (phi << 2) | (first << 1) | meas
            stimulus.append((control << 96) | (word(y_re[m], y_im[m]) << 64) | (word(h_re[m], h_im[m]) << 32)
                            | (gap << 16) | int(ramp[m]))
            expect.append(word(x_re[m], x_im[m]))
    write_hex(os.path.join(out, "eq_stimulus.hex"), stimulus, 32)
    write_hex(os.path.join(out, "eq_expect.hex"), expect, 8)
    return len(stimulus)


# slicer and error accumulation

def equalized_values(generator, mod, count):
    """Equalized points near and far from the constellation, with clamped and full-scale ones."""
    levels = LEVELS[mod]
    d_re = 2 * generator.integers(0, levels, count) - (levels - 1)
    d_im = 2 * generator.integers(0, levels, count) - (levels - 1)
    x_re = clip16(256 * d_re + generator.normal(0, 60, count))
    x_im = clip16(256 * d_im + generator.normal(0, 60, count))
    pick = generator.random(count)
    wild = pick < 0.2
    x_re = np.where(wild, generator.integers(-32768, 32767, count, endpoint=True), x_re)
    x_im = np.where(wild, generator.integers(-32768, 32767, count, endpoint=True), x_im)
    edge = (pick >= 0.2) & (pick < 0.25)
    x_re = np.where(edge, generator.choice([-32768, 32767, 511, 512, -512, -513], count), x_re)
    x_im = np.where(edge, generator.choice([-32768, 32767, 0, -1, 255, 256], count), x_im)
    return x_re, x_im


def accumulator_cases(generator, out):
    # (mod, first, meas, preload): the preload is written into the memory before the pass
    passes = [(3, 1, 1, None), (1, 0, 1, None), (0, 0, 0, None), (2, 0, 1, "near_full"), (0, 0, 1, None),
              (0, 1, 1, "random"), (2, 0, 1, None), (1, 1, 0, None)]
    memory = generator.integers(0, 1 << 32, ELEMENTS, dtype=np.int64)
    preload_words = []
    stimulus = []
    slices = []
    sums = []
    memories = []
    for mod, first, meas, preload in passes:
        mask = np.zeros(ELEMENTS, dtype=bool)
        if preload == "near_full":
            mask = generator.random(ELEMENTS) < 0.5
            memory = np.where(mask, (1 << 32) - 1 - generator.integers(0, 1 << 22, ELEMENTS), memory)
        elif preload == "random":
            mask = np.ones(ELEMENTS, dtype=bool)
            memory = generator.integers(0, 1 << 32, ELEMENTS, dtype=np.int64)
        preload_words += [(int(mask[m]) << 32) | int(memory[m]) for m in range(ELEMENTS)]

        x_re, x_im = equalized_values(generator, mod, ELEMENTS)
        classes = generator.integers(0, 3, ELEMENTS)
        d_re = backend.slice_levels(x_re, mod)
        d_im = backend.slice_levels(x_im, mod)
        err, ref = backend.error_power(x_re, x_im, d_re, d_im, mod)
        data = classes == backend.DATA
        if meas:
            # The model writes a first symbol's err unclamped; the memory word has 32 bits, so a larger err
            # is stored as 2^32 - 1.
            memory = np.minimum(backend.accumulate(memory, err, classes, bool(first)), backend.ACCUMULATOR_MAX)
        memories += [int(v) for v in memory]
        sums.append((int(err[data].sum()) << 48) | int(ref[data].sum()))
        for m in range(ELEMENTS):
            control = ((m == 0) << 31) | ((m == ELEMENTS - 1) << 30) | (int(classes[m]) << 28) | (m << 19) \
                | (mod << 17) | (first << 1) | meas
            stimulus.append((control << 32) | word(x_re[m], x_im[m]))
            e_re = int(x_re[m]) - 256 * int(d_re[m])
            e_im = int(x_im[m]) - 256 * int(d_im[m])
            decision = ((int(d_im[m]) & 31) << 5) | (int(d_re[m]) & 31)
            slices.append((decision << 32) | word(e_re, e_im))
    write_hex(os.path.join(out, "acc_stimulus.hex"), stimulus, 16)
    write_hex(os.path.join(out, "acc_slices.hex"), slices, 16)
    write_hex(os.path.join(out, "acc_sums.hex"), sums, 24)
    write_hex(os.path.join(out, "acc_preload.hex"), preload_words, 9)
    write_hex(os.path.join(out, "acc_memory.hex"), memories, 8)
    return len(passes)


# ACLR

def aclr_cases(generator, out):
    passes = 4
    stimulus = []
    powers = []
    for number in range(passes):
        bins_re = generator.integers(-32768, 32767, (3, ELEMENTS), endpoint=True)
        bins_im = generator.integers(-32768, 32767, (3, ELEMENTS), endpoint=True)
        if number == 1:
            bins_re[:, :8] = -32768
            bins_im[:, :8] = -32768
        if number == 2:
            small = generator.integers(-300, 300, (3, ELEMENTS), endpoint=True)
            bins_re = small
            bins_im = np.flip(small, axis=1)
        weights = generator.integers(0, 65535, ELEMENTS, endpoint=True)
        weights[:4] = [65535, 0, 1, 32768]
        if number == 3:
            weights[:] = 65535
        results = [backend.channel_power(bins_re[c], bins_im[c], weights) for c in range(3)]
        powers.append((results[0] << 96) | (results[1] << 48) | results[2])
        for i in range(ELEMENTS):
            for channel in range(3):
                start = i == 0 and channel == 0
                last = i == ELEMENTS - 1 and channel == 2
                control = (start << 31) | (last << 30) | (channel << 28) | int(weights[i])
                stimulus.append((control << 32) | word(bins_re[channel, i], bins_im[channel, i]))
    write_hex(os.path.join(out, "aclr_stimulus.hex"), stimulus, 16)
    write_hex(os.path.join(out, "aclr_powers.hex"), powers, 36)
    return passes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=2024)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    generator = np.random.default_rng(arguments.seed)
    elements = equalizer_cases(generator, arguments.out)
    accumulator_passes = accumulator_cases(generator, arguments.out)
    aclr_passes = aclr_cases(generator, arguments.out)
    with open(os.path.join(arguments.out, "count"), "w") as handle:
        handle.write(f"{elements} {accumulator_passes} {aclr_passes}\n")


if __name__ == "__main__":
    main()
