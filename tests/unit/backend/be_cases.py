#!/usr/bin/env python3
"""Write the back-end symbol runs for the back-end unit testbench from the reference model."""

import argparse
import os
import sys
from dataclasses import dataclass

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import backend, fft  # noqa: E402
from model.tables import COMB_SPACING, LEVELS  # noqa: E402

SIZE = 1024
MASK48 = (1 << 48) - 1


@dataclass
class Symbol:
    slot: int
    symbol: int
    type: int
    mod: int
    offset: int = 0
    code: int = 3
    window: int = 8
    move: int = 0
    delta: int = 0
    grid_first: bool = False
    rb_mask: int = 0x1FFFFFF
    nr_mode: bool = False
    cell_id: int = 101
    ref_start: int = 85
    meas: bool = False
    meas_first: bool = False
    meas_last: bool = False
    meas_index: int = 0
    exponent: int = 9
    timing: int = 0
    late_unknown: bool = False
    trusted: bool = False
    frequency: int = 0
    kept: bool = True
    exact: bool = False
    turned: bool = True
    matches: bool = True
    level: int = 4


class BackEnd:
    """The back end's state between symbols, as the block plan gives it."""

    def __init__(self, generator):
        self.generator = generator
        self.reset()
        self.channel_memory = generator.integers(0, 1 << 32, 512, dtype=np.int64)
        self.accumulator_memory = generator.integers(0, 1 << 32, 512, dtype=np.int64)

    def reset(self):
        """Core reset: the memories, and with them E_H in word 450, stay."""
        self.estimate_valid = False
        self.average_count = 0
        self.average_frequency = 0
        self.frequency_count = 0
        self.frequency_level = 0
        self.estimate_level = 0
        self.delay_unconfirmed = False

    def stored(self):
        return fft.from_words(self.channel_memory[:backend.SUBCARRIERS])

    def delay(self, d):
        """Carrier delay D that a symbol is taken at: tau_s or D_p for a reference symbol, else D_H."""
        stored = backend.word_delay(self.channel_memory[backend.EXPONENT_WORD])
        if d.type in (2, 3):
            return backend.reference_delay(d.timing, self.estimate_valid, stored - d.move, d.trusted, d.late_unknown)
        return stored

    def process(self, d, bin_re, bin_im):
        """Record fields and dump of one symbol."""
        self.average_frequency, self.frequency_count, self.frequency_level = backend.update_frequency(
            self.average_frequency, self.frequency_count, self.frequency_level, d.frequency, d.kept, d.grid_first,
            d.level, meas_first=d.meas_first, exact=d.exact and backend.wide_allocation(d.rb_mask),
            turned=d.turned)
        if d.grid_first or d.meas_first:
            self.average_count = 0
        if d.grid_first:
            self.estimate_valid = False
        unconfirmed = False
        if d.type in (2, 3):
            stored = backend.word_delay(self.channel_memory[backend.EXPONENT_WORD])
            if self.estimate_valid and d.level - self.estimate_level >= backend.POWER_STEP:
                self.estimate_valid = False
                self.average_count = 0
            if (self.estimate_valid and self.delay_unconfirmed and not d.late_unknown
                    and abs((d.timing >> 4) - (stored - d.move)) > 1):
                self.estimate_valid = False
                self.average_count = 0
            unconfirmed = not self.estimate_valid and not d.trusted
        spacing = COMB_SPACING[d.code]
        k = np.asarray(backend.subcarrier_bins(d.nr_mode))
        band_re = bin_re[k % SIZE]
        band_im = bin_im[k % SIZE]
        delay = self.delay(d)
        turned_re, turned_im = backend.remove_ramp(band_re, band_im, k, d.window + delay)
        classes = backend.element_map(d.type, d.offset, spacing, d.rb_mask)
        stored_re, stored_im = self.stored()
        stored_exponent = int(self.channel_memory[backend.EXPONENT_WORD]) & 0xF
        estimate_turn = d.move + delay - backend.word_delay(self.channel_memory[backend.EXPONENT_WORD])
        turn = None
        if d.type in (2, 3):
            positions = np.flatnonzero(classes == backend.REFERENCE)
            a, b = backend.reference_signs(d.slot, d.symbol, d.cell_id, d.ref_start, len(positions))
            h_re, h_im = backend.raw_estimate(turned_re[positions], turned_im[positions], a, b)
            phase = 0
            if self.estimate_valid:
                phase = backend.pilot_cpe(h_re, h_im, stored_re[positions], stored_im[positions], k[positions],
                                          estimate_turn, spacing)[0]
            hs_re, hs_im = backend.smooth(h_re, h_im)
            new_re, new_im = backend.interpolate(hs_re, hs_im, positions, spacing)
            self.average_count = min(self.average_count + 1, 16)
            stored_re, stored_im = backend.average(stored_re, stored_im, new_re, new_im, self.average_count, k,
                                                   estimate_turn, phase, stored_exponent, d.exponent)
            stored_exponent = d.exponent
            self.channel_memory[:backend.SUBCARRIERS] = fft.to_words(stored_re, stored_im)
            self.channel_memory[backend.EXPONENT_WORD] = backend.estimate_word(self.average_count, d.exponent, delay,
                                                                               d.matches)
            self.estimate_valid = d.matches
            self.estimate_level = d.level
            self.delay_unconfirmed = unconfirmed
            if not d.matches:
                self.average_count = 0
        else:
            phase = backend.predict_phase(self.average_frequency, d.delta)
            turn = backend.phase_index(phase)

        aligned_re, aligned_im = backend.align(turned_re, turned_im, d.exponent - stored_exponent)
        x_re, x_im = backend.equalize(aligned_re, aligned_im, stored_re, stored_im, d.mod)
        if turn is not None:
            x_re, x_im = backend.rotate(x_re, x_im, np.full(backend.SUBCARRIERS, turn))
        decision_re = backend.slice_levels(x_re, d.mod)
        decision_im = backend.slice_levels(x_im, d.mod)
        err, ref = backend.error_power(x_re, x_im, decision_re, decision_im, d.mod)
        data = classes == backend.DATA
        weights = backend.weights_from_words(self.channel_memory[300:450])
        lower, upper = backend.adjacent_bins()
        powers = [backend.channel_power(band_re, band_im, weights),
                  backend.channel_power(bin_re[lower], bin_im[lower], weights),
                  backend.channel_power(bin_re[upper], bin_im[upper], weights)]
        if d.meas:
            self.accumulator_memory[:300] = backend.accumulate(self.accumulator_memory[:300], err, classes,
                                                                d.meas_first)
        record = [phase & 0xFFFF, int(self.estimate_valid), int(err[data].sum()), int(ref[data].sum())] + powers
        dump = list(self.accumulator_memory[:300]) if (d.meas and d.meas_last) else []
        return record, dump


def symbol_bins(generator, engine, d, channel, level):
    """Bins of a symbol: the channel on reference and data elements, noise elsewhere. A symbol that does
    not match is receiver noise throughout."""
    re = generator.normal(0, 60, SIZE)
    im = generator.normal(0, 60, SIZE)
    spacing = COMB_SPACING[d.code]
    k = np.asarray(backend.subcarrier_bins(d.nr_mode))
    classes = backend.element_map(d.type, d.offset, spacing, d.rb_mask)
    values = np.zeros(backend.SUBCARRIERS, dtype=complex)
    levels = LEVELS[d.mod]
    points = (2 * generator.integers(0, levels, (2, backend.SUBCARRIERS)) - (levels - 1)).astype(float)
    scale = np.sqrt(2 * (levels * levels - 1) / 3)
    values[:] = (points[0] + 1j * points[1]) / scale
    positions = np.flatnonzero(classes == backend.REFERENCE)
    if len(positions):
        a, b = backend.reference_signs(d.slot, d.symbol, d.cell_id, d.ref_start, len(positions))
        values[positions] = ((1 - 2 * a) + 1j * (1 - 2 * b)) / np.sqrt(2)
    values[classes == backend.EXCLUDED] = 0
    # the phase that a data symbol's equalizer takes off is put on here, so decisions stay right
    phase = 0.0
    if d.type not in (2, 3):
        average = backend.update_frequency(engine.average_frequency, engine.frequency_count, engine.frequency_level,
                                           d.frequency, d.kept, d.grid_first, d.level,
                                           meas_first=d.meas_first,
                                           exact=d.exact and backend.wide_allocation(d.rb_mask),
                                           turned=d.turned)[0]
        phase = backend.predict_phase(average, d.delta) / 65536
    received = channel * values * np.exp(2j * np.pi * (phase - k * (d.window + engine.delay(d)) / SIZE)) * level
    if not d.matches:
        received = np.zeros(backend.SUBCARRIERS, dtype=complex)
    spread = 25 if d.matches else 300
    received += generator.normal(0, spread, backend.SUBCARRIERS) + 1j * generator.normal(0, spread, backend.SUBCARRIERS)
    re[k % SIZE] = received.real
    im[k % SIZE] = received.imag
    lower, upper = backend.adjacent_bins()
    re[lower] += generator.normal(0, 900, backend.SUBCARRIERS)
    im[upper] += generator.normal(0, 1400, backend.SUBCARRIERS)
    re = np.clip(np.round(re), -32768, 32767).astype(np.int64)
    im = np.clip(np.round(im), -32768, 32767).astype(np.int64)
    return re, im


def bank_image(re, im):
    """Words of bins 0..1023 in the transformed buffer, bank-major (256 bank + address)."""
    image = np.zeros(SIZE, dtype=np.int64)
    locations = fft.bin_location(np.arange(SIZE))
    slots = 256 * fft.bank(locations) + fft.address(locations)
    image[slots] = fft.to_words(re, im)
    return image


def runs():
    """Two runs of symbols; the core is reset between them.

    The reference symbols' timing gives delays D of a few samples, changing from one reference symbol
    to the next, with fractional taus that round down; data symbols take D_H. Each row of the delay
    rule is taken at least once, and the prediction is limited at both ends. A grid start on a data
    symbol leaves the estimate invalid until the next reference symbol, which then takes its own
    far reading.

    The last grid of the second run starts on a DC offset whose window shift k rises by 3, which
    leaves F_avg alone. The carrier's k lies 4 above that and loads F_avg and restarts the estimate, and
    eight kept errors follow while k steps by up to 3 either way. A reference symbol of noise then
    leaves the estimate invalid and its k is not taken, a fall of k by 4 leaves F_avg alone, and the
    next reference symbol restarts the average at its own far reading.
    """
    first = [
        Symbol(19, 6, 1, 2, grid_first=True, exponent=10, delta=600, frequency=-250, kept=False),
        Symbol(0, 0, 2, 3, offset=0, window=8, exponent=9, frequency=120, timing=3),
        Symbol(0, 1, 1, 2, delta=1096 + 8, exponent=9, frequency=-40, timing=40),
        Symbol(0, 2, 0, 0, delta=2 * 1096 + 8, exponent=10, frequency=200),
        Symbol(0, 3, 1, 1, delta=3 * 1096 + 8, exponent=8, frequency=9000, kept=False),
        Symbol(0, 4, 2, 0, offset=3, move=2, exponent=9, meas=True, meas_first=True, meas_index=0, frequency=33,
               timing=16, trusted=True),
        Symbol(0, 5, 1, 3, delta=1096, exponent=9, meas=True, meas_index=1, frequency=-12),
        Symbol(1, 0, 2, 3, offset=0, move=-1, exponent=9, meas=True, meas_index=2, frequency=7, timing=-32),
        Symbol(1, 1, 1, 3, delta=1096 + 8, exponent=9, rb_mask=0x0F0F0F3, meas=True, meas_index=3),
        Symbol(1, 4, 2, 2, offset=3, exponent=8, meas=True, meas_last=True, meas_index=4, frequency=-70,
               timing=55),
        Symbol(1, 5, 1, 3, delta=1096, exponent=8, frequency=5),
        Symbol(1, 6, 3, 0, offset=3, exponent=8, frequency=11, timing=69, late_unknown=True),
        Symbol(3, 0, 1, 2, grid_first=True, delta=1096 + 8, exponent=9, frequency=32700),
        Symbol(3, 1, 2, 3, offset=0, move=5, exponent=9, frequency=-32700, timing=62 * 16 + 7),
        Symbol(3, 2, 1, 1, delta=1096 + 8, exponent=9, frequency=-32650),
        Symbol(3, 4, 2, 0, offset=3, move=-3, exponent=9, frequency=32710, timing=20 * 16),
        Symbol(3, 5, 2, 3, offset=0, exponent=9, frequency=-32700, timing=-61 * 16 + 3, trusted=True),
        Symbol(3, 6, 2, 2, offset=3, move=3, exponent=9, frequency=-32690, timing=-59 * 16 + 9),
        Symbol(4, 0, 2, 3, offset=0, exponent=9, frequency=-32690, timing=5),
    ]
    second = [
        Symbol(4, 0, 2, 2, code=0, nr_mode=True, window=16, grid_first=True, exponent=11, cell_id=7,
               ref_start=0, meas=True, meas_first=True, meas_last=False, meas_index=0, frequency=-300, timing=-16),
        Symbol(4, 1, 2, 1, code=1, offset=1, nr_mode=True, window=16, move=3, exponent=11, cell_id=7,
               ref_start=0, meas=True, meas_index=1, frequency=-280, timing=32),
        Symbol(4, 2, 1, 3, nr_mode=True, window=16, delta=1096, exponent=12, meas=True, meas_index=2,
               meas_last=True, frequency=-310, kept=False),
        Symbol(4, 3, 2, 3, code=2, offset=5, nr_mode=True, window=0, move=-4, exponent=10, cell_id=7,
               ref_start=0, grid_first=True, meas=True, meas_first=True, meas_last=True, meas_index=0,
               frequency=150, kept=False),
        # the longest reference symbols: spacing 3 at offset 0, and spacing 1 with its pilots
        Symbol(5, 0, 2, 3, code=2, offset=3, nr_mode=True, window=16, move=1, exponent=10, cell_id=7,
               ref_start=0, frequency=140, timing=-48, kept=False),
        Symbol(5, 1, 2, 2, code=0, nr_mode=True, window=16, move=-2, exponent=10, cell_id=7,
               ref_start=0, frequency=120, timing=48, kept=False),
        # a grid start empties the average, and errors that are not kept leave it empty
        Symbol(5, 2, 1, 2, nr_mode=True, window=16, delta=2 * 1096, exponent=10, cell_id=7, ref_start=0,
               frequency=-5000, kept=False),
        # DC offset, then the carrier
        Symbol(6, 0, 2, 1, offset=0, grid_first=True, exponent=9, frequency=260, timing=2 * 16, level=0),
        Symbol(6, 1, 1, 2, delta=1096 + 8, exponent=9, frequency=300, level=3),
        Symbol(6, 2, 1, 3, delta=2 * 1096 + 8, exponent=9, frequency=-900, level=7),
        Symbol(6, 3, 1, 1, delta=3 * 1096 + 8, exponent=9, frequency=-700, level=8),
        Symbol(6, 4, 2, 2, offset=3, exponent=9, frequency=-1000, timing=2 * 16 + 3, level=7),
        Symbol(6, 5, 1, 0, delta=1096, exponent=9, frequency=-760, level=7),
        Symbol(6, 6, 1, 2, delta=2 * 1096, exponent=9, frequency=-880, level=8),
        Symbol(7, 0, 2, 3, offset=0, exponent=9, frequency=-800, timing=16, level=5),
        Symbol(7, 1, 1, 1, delta=1096 + 8, exponent=9, frequency=-820, level=8),
        Symbol(7, 2, 1, 2, delta=2 * 1096 + 8, exponent=9, frequency=-850, level=7),
        Symbol(7, 3, 1, 3, delta=3 * 1096 + 8, exponent=9, frequency=-905, level=7),
        # a reference symbol of noise
        Symbol(7, 4, 2, 0, offset=3, exponent=7, frequency=12000, timing=5 * 16, kept=False, matches=False,
               level=-4),
        Symbol(7, 5, 1, 2, delta=1096, exponent=9, frequency=-870, level=7),
        Symbol(7, 6, 1, 1, delta=2 * 1096, exponent=9, frequency=-860, level=3),
        Symbol(8, 0, 2, 3, offset=0, exponent=9, frequency=-850, timing=6 * 16 + 4, level=3),
        Symbol(8, 1, 1, 2, delta=1096 + 8, exponent=9, frequency=-845, level=4),
    ]
    return [first, second]


def write_words(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def descriptor_words(d, number):
    """The bench's symbol line: descriptor, CP results, exponent."""
    return [d.slot, d.symbol, number, d.window, d.move & 0x3F, d.delta, int(d.grid_first), d.type, d.mod,
            d.offset, d.code, d.ref_start, d.cell_id, d.rb_mask, int(d.nr_mode), int(d.meas), int(d.meas_first),
            int(d.meas_last), d.meas_index, d.timing & 0xFFFF, d.frequency & 0xFFFF, d.exponent, int(d.late_unknown),
            int(d.trusted), int(d.turned) << 2 | int(d.exact) << 1 | int(d.kept), int(d.matches), (d.level + 10) & 0x1F]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    folder = parser.parse_args().folder
    os.makedirs(folder, exist_ok=True)
    generator = np.random.default_rng(27182)
    engine = BackEnd(generator)
    # measurement-filter weights, full scale near the band edges
    position = np.arange(backend.SUBCARRIERS)
    weights = np.round(65535 * (0.6 + 0.4 * np.cos(np.pi * (position - 150) / 300))).astype(np.int64)
    engine.channel_memory[300:450] = backend.weights_to_words(weights)
    write_words(os.path.join(folder, "memory_channel.hex"), engine.channel_memory, 8)
    write_words(os.path.join(folder, "memory_accumulator.hex"), engine.accumulator_memory, 8)

    k = np.asarray(backend.subcarrier_bins(False))
    channel = (1.0 + 0.3 * np.cos(k / 23.0)) * np.exp(1j * (0.7 + 0.004 * k))
    counts = []
    number = 0
    for run_index, run in enumerate(runs()):
        if run_index:
            engine.reset()
        symbol_lines = []
        records = []
        states = []
        dumps = []
        for index, d in enumerate(run):
            level = 9000.0 * 2.0 ** (9 - d.exponent)
            re, im = symbol_bins(generator, engine, d, channel, level)
            write_words(os.path.join(folder, f"run{run_index}_symbol{index}.hex"), bank_image(re, im), 8)
            record, dump = engine.process(d, re, im)
            symbol_lines += descriptor_words(d, number)
            fields = record[:2] + [value & MASK48 for value in record[2:]]
            records += [fields[0], fields[1]] + [part for value in fields[2:] for part in (value >> 32, value & 0xFFFFFFFF)]
            dumps += dump
            states += [engine.average_frequency & 0xFFFF, engine.channel_memory[backend.EXPONENT_WORD]]
            number += 1
        write_words(os.path.join(folder, f"run{run_index}_symbols.hex"), symbol_lines, 8)
        write_words(os.path.join(folder, f"run{run_index}_records.hex"), records, 8)
        write_words(os.path.join(folder, f"run{run_index}_states.hex"), states, 8)
        write_words(os.path.join(folder, f"run{run_index}_dumps.hex"), dumps or [0], 8)
        write_words(os.path.join(folder, f"run{run_index}_channel.hex"), engine.channel_memory, 8)
        counts.append((len(run), len(dumps)))
    with open(os.path.join(folder, "count"), "w") as handle:
        handle.write(" ".join(f"{symbols} {dump_words}" for symbols, dump_words in counts) + "\n")


if __name__ == "__main__":
    main()
