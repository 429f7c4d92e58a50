#!/usr/bin/env python3
"""Write the FFT unit cases: input and expected bank images from the reference model, and the twiddle table."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import fft  # noqa: E402
from model.tables import TWIDDLE_COS, TWIDDLE_SIN  # noqa: E402


def four_point_pattern():
    # the design review's overflow case: 30000 (1+j, -1+j, -1-j, 1-j) repeated
    re = np.array([30000, -30000, -30000, 30000] * 256)
    im = np.array([30000, 30000, -30000, -30000] * 256)
    return re, im


def single_tone():
    n = np.arange(fft.SIZE)
    turn = 2 * np.pi * 37 * n / fft.SIZE
    return np.round(30000 * np.cos(turn)).astype(np.int64), np.round(30000 * np.sin(turn)).astype(np.int64)


def last_butterfly_impulse(level):
    # Stage 0's last butterfly (t = 255) alone reaches -4 level, exactly on a shift threshold, so the
    # next shift depends on the last write of the stage and on the negative side of the range check.
    re = np.zeros(fft.SIZE, dtype=np.int64)
    im = np.zeros(fft.SIZE, dtype=np.int64)
    re[[255, 511, 767, 1023]] = -level
    return re, im


def random_words(generator, amplitude):
    re = generator.integers(-amplitude, amplitude, fft.SIZE, endpoint=True)
    im = generator.integers(-amplitude, amplitude, fft.SIZE, endpoint=True)
    return re, im


def build_cases():
    generator = np.random.default_rng(20240611)
    cases = []
    re, im = random_words(generator, 32767)
    re[100] = -32768
    cases.append(("random full scale", re, im))
    # An understated M0 makes stage 0 saturate, the only way to reach sat16 in a transform.
    cases.append(("understated M0", re, im, 0))
    cases.append(("four-point pattern", *four_point_pattern()))
    cases.append(("single tone", *single_tone()))
    cases.append(("small input", *random_words(generator, 24)))
    cases.append(("random mid level", *random_words(generator, 5000)))
    re, im = random_words(generator, 4000)
    im[7] = -4095
    cases.append(("random below 4096", re, im))
    cases.append(("threshold 4096", *last_butterfly_impulse(1024)))
    cases.append(("threshold 8192", *last_butterfly_impulse(4096)))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    folder = parser.parse_args().folder
    os.makedirs(folder, exist_ok=True)

    cases = build_cases()
    for index, (name, re, im, *stated) in enumerate(cases):
        first_peak = stated[0] if stated else fft.peak(re, im)
        out_re, out_im, shifts, exponent = fft.transform(re, im, first_peak)
        if name == "small input" and exponent != 0:
            sys.exit("small input case needs every shift at 0, got %s" % shifts)

        line = "case %d %-20s M0 %5d shifts %s exponent %2d" % (index, name, first_peak, shifts, exponent)
        if not stated:
            # bin values times 2^E equal the unscaled DFT, within the rounding of five stages
            bins_re, bins_im = fft.bins(out_re, out_im)
            exact = np.fft.fft(re + 1j * im)
            error = np.max(np.abs((bins_re + 1j * bins_im) * 2.0 ** exponent - exact)) / np.max(np.abs(exact))
            line += " largest bin error %.2e" % error
        print(line)

        for suffix, image in (("in", fft.bank_image(re, im)), ("out", fft.bank_image(out_re, out_im))):
            with open(os.path.join(folder, "case%d_%s.hex" % (index, suffix)), "w") as out:
                out.write("\n".join("%08x" % word for word in image.reshape(-1)) + "\n")
        with open(os.path.join(folder, "case%d_info.hex" % index), "w") as out:
            out.write("%08x\n%08x\n" % (first_peak, exponent))

    with open(os.path.join(folder, "count"), "w") as out:
        out.write("%d\n" % len(cases))

    # twiddle table as {S[e], C[e]} words
    with open(os.path.join(folder, "twiddle.hex"), "w") as out:
        for cos_value, sin_value in zip(TWIDDLE_COS, TWIDDLE_SIN):
            out.write("%04x%04x\n" % (sin_value & 0xFFFF, cos_value & 0xFFFF))


if __name__ == "__main__":
    main()
