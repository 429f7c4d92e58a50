"""The whole block: APB writes and samples in, 64-bit result words out."""

from dataclasses import dataclass, field

import numpy as np

from . import backend, fft
from .frontend import Frontend
from .registers import (ACCUMULATOR_MEMORY, APPLY, CHANNEL_MEMORY, COMB_SPACING, CONFIG_REGISTERS, DROPPED, ID,
                        ID_VALUE, MEMORY_WORDS, STATUS, SYMBOLS, WINDOW, Config, reset_registers)

HEADER, FIELD, DUMP = 1, 2, 3
MASK48 = (1 << 48) - 1


def header_word(descriptor, estimate_valid):
    """Record header word of a symbol."""
    d = descriptor
    return ((HEADER << 60) | (d.number << 32) | (d.slot << 27) | (d.symbol << 24) | (d.mod << 22)
            | (d.type << 20) | (int(d.meas) << 19) | (int(d.meas_first) << 18) | (int(d.meas_last) << 17)
            | (int(estimate_valid) << 16) | d.meas_index)


def field_word(number, data):
    """Record field word 1..6."""
    return (FIELD << 60) | (number << 56) | data


def dump_word(subcarrier, value):
    """Dump word of one subcarrier accumulator."""
    return (DUMP << 60) | (subcarrier << 32) | value


def record_words(result):
    """The seven words of a SymbolResult."""
    return [header_word(result.descriptor, result.estimate_valid),
            field_word(1, ((result.tau & 0xFFFF) << 32) | ((result.frequency & 0xFFFF) << 16) | (result.phase & 0xFFFF)),
            field_word(2, (result.exponent << 48) | (result.error_power & MASK48)),
            field_word(3, result.reference_power & MASK48),
            field_word(4, result.carrier_power & MASK48),
            field_word(5, result.lower_power & MASK48),
            field_word(6, result.upper_power & MASK48)]


@dataclass
class SymbolResult:
    """Everything the model knows of one measured symbol (record fields and internals)."""
    descriptor: object
    captured: object
    exponent: int
    shifts: list
    tau: int
    frequency: int
    phase: int
    estimate_valid: bool
    error_power: int
    reference_power: int
    carrier_power: int
    lower_power: int
    upper_power: int
    classes: np.ndarray
    bins: tuple
    equalized: tuple = None
    decisions: tuple = None
    element_error: np.ndarray = None
    average_frequency: int = 0
    raw_estimate: tuple = None
    new_estimate: tuple = None
    words: list = field(default_factory=list)


class Block:
    """Ogallala-EVM at symbol level, fed one APB write or one valid sample at a time.

    The results list collects the 64-bit result words in order; symbols collects a
    SymbolResult per record. The FIFO is assumed never to fill.
    """

    def __init__(self, keep_symbols=True):
        self.keep_symbols = keep_symbols
        self.registers = reset_registers()
        self.channel_memory = np.zeros(MEMORY_WORDS, dtype=np.int64)
        self.accumulator_memory = np.zeros(MEMORY_WORDS, dtype=np.int64)
        self.frontend = Frontend()
        self.results = []
        self.symbols = []
        self.reset_core()

    def reset_core(self):
        """rst_n alone: the grid, the estimate flag, the average and the counters clear; memories stay."""
        self.frontend.reset()
        self.estimate_valid = False
        self.average_count = 0
        self.average_frequency = 0
        self.frequency_loaded = 0
        self.estimate_level = 0
        self.delay_unconfirmed = False
        self.frequency_level = 0
        self.symbol_count = 0

    def reset_apb(self):
        """presetn alone: the registers return to their reset values."""
        self.registers = reset_registers()

    # APB

    def apb_write(self, address, data):
        """One APB write; APPLY is taken by the core at once."""
        offset = address & 0x3FFC
        data &= 0xFFFFFFFF
        if offset == WINDOW:
            self.registers[offset] = min(data & 0x1F, 16)
        elif offset in CONFIG_REGISTERS:
            self.registers[offset] = data & CONFIG_REGISTERS[offset][1]
        elif offset == APPLY:
            if data & 3:
                self.frontend.accept(Config.from_registers(self.registers), start=bool(data & 2))
        elif CHANNEL_MEMORY <= offset < ACCUMULATOR_MEMORY:
            self.channel_memory[((offset - CHANNEL_MEMORY) >> 2) % MEMORY_WORDS] = data
        elif offset >= ACCUMULATOR_MEMORY:
            self.accumulator_memory[((offset - ACCUMULATOR_MEMORY) >> 2) % MEMORY_WORDS] = data

    def apb_read(self, address):
        """One APB read (STATUS as the core would report it once settled)."""
        offset = address & 0x3FFC
        if offset == ID:
            return ID_VALUE
        if offset in CONFIG_REGISTERS:
            return self.registers[offset]
        if offset == STATUS:
            front = self.frontend
            return ((int(self.estimate_valid) << 2) | (int(front.armed) << 3)
                    | (int(front.measuring) << 4) | (int(front.running) << 6))
        if offset == SYMBOLS:
            return self.symbol_count & 0xFFFF
        if offset == DROPPED:
            return 0
        if CHANNEL_MEMORY <= offset < ACCUMULATOR_MEMORY:
            return int(self.channel_memory[((offset - CHANNEL_MEMORY) >> 2) % MEMORY_WORDS])
        if offset >= ACCUMULATOR_MEMORY:
            return int(self.accumulator_memory[((offset - ACCUMULATOR_MEMORY) >> 2) % MEMORY_WORDS])
        return 0

    # samples

    def push(self, i, q, frame=False):
        """One valid sample; returns the result words that it completes."""
        was_running = self.frontend.running
        captured = self.frontend.push(int(i), int(q), bool(frame))
        if self.frontend.running and not was_running:
            self.symbol_count = 0
        if captured is None:
            return []
        return self.process(captured)

    def run(self, samples, writes=()):
        """Samples (i, q, frame) with APB writes (sample_index, address, data); returns all words."""
        writes = sorted(writes, key=lambda w: w[0]) if writes else []
        position = 0
        words = []
        for index, (i, q, frame) in enumerate(samples):
            while position < len(writes) and writes[position][0] <= index:
                self.apb_write(writes[position][1], writes[position][2])
                position += 1
            words += self.push(i, q, frame)
        while position < len(writes):
            self.apb_write(writes[position][1], writes[position][2])
            position += 1
        return words

    # state

    def estimate(self):
        """Stored estimate (I, Q) of the 300 subcarriers."""
        return fft.from_words(self.channel_memory[:backend.SUBCARRIERS])

    def estimate_exponent(self):
        """Stored exponent E_H."""
        return int(self.channel_memory[backend.EXPONENT_WORD]) & 0xF

    def estimate_delay(self):
        """Stored delay D_H."""
        return backend.word_delay(self.channel_memory[backend.EXPONENT_WORD])

    def accumulators(self):
        """Accumulator memory words 0..299."""
        return self.accumulator_memory[:backend.SUBCARRIERS].copy()

    # symbol processing

    def process(self, captured):
        """Transform and back-end passes of a handed-off symbol; returns its record (and dump) words."""
        d = captured.descriptor

        # frequency average and restarts
        self.average_frequency, self.frequency_loaded, self.frequency_level = backend.update_frequency(
            self.average_frequency, self.frequency_loaded, self.frequency_level, captured.cp.frequency,
            captured.cp.kept, d.grid_first, captured.cp.level, meas_first=d.meas_first,
            exact=captured.cp.exact and backend.wide_allocation(d.rb_mask), turned=captured.cp.turned)
        if d.grid_first:
            self.average_count = 0
            self.estimate_valid = False
        if d.meas_first:
            self.average_count = 0

        # transform
        re, im, shifts, exponent = fft.transform(captured.re, captured.im, captured.peak)
        self.frontend.buffers[captured.buffer] = (re.copy(), im.copy())
        bin_re, bin_im = fft.bins(re, im)

        # in-band bins
        k = backend.subcarrier_bins(d.nr_mode)
        band_re = bin_re[k % fft.SIZE]
        band_im = bin_im[k % fft.SIZE]
        spacing = COMB_SPACING[d.comb_code]
        classes = backend.element_map(d.type, d.comb_offset, spacing, d.rb_mask)
        stored_re, stored_im = self.estimate()
        stored_exponent = self.estimate_exponent()
        stored_delay = self.estimate_delay()
        delay = stored_delay
        if d.reference:
            cp = captured.cp
            # a reference symbol far louder than the last (a carrier after a DC offset) starts anew
            if self.estimate_valid and cp.level - self.estimate_level >= backend.POWER_STEP:
                self.estimate_valid = False
                self.average_count = 0
            # a delay taken from an unconfirmed reading gives way to a later reading that disagrees
            if (self.estimate_valid and self.delay_unconfirmed and not cp.late_unknown
                    and abs((cp.tau >> 4) - (stored_delay - d.move)) > 1):
                self.estimate_valid = False
                self.average_count = 0
            unconfirmed = not self.estimate_valid and not cp.trusted
            delay = backend.reference_delay(cp.tau, self.estimate_valid, stored_delay - d.move, cp.trusted,
                                            cp.late_unknown)
        turned_re, turned_im = backend.remove_ramp(band_re, band_im, k, d.window + delay)
        estimate_turn = d.move + delay - stored_delay

        result = SymbolResult(descriptor=d, captured=captured if self.keep_symbols else None,
                              exponent=exponent, shifts=shifts, tau=captured.cp.tau,
                              frequency=captured.cp.frequency, phase=0, estimate_valid=False,
                              error_power=0, reference_power=0, carrier_power=0, lower_power=0,
                              upper_power=0, classes=classes, bins=(bin_re, bin_im),
                              average_frequency=self.average_frequency)

        # pilot and estimate passes
        turn = None
        if d.reference:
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
                                                   estimate_turn, phase, stored_exponent, exponent)
            stored_exponent = exponent
            self.channel_memory[:backend.SUBCARRIERS] = fft.to_words(stored_re, stored_im)
            # A reference symbol that does not match like a carrier (noise, a near-silent input) leaves the
            # estimate invalid, and the next one restarts the average.
            matches = captured.cp.matches
            self.estimate_level = captured.cp.level
            self.delay_unconfirmed = unconfirmed
            self.channel_memory[backend.EXPONENT_WORD] = backend.estimate_word(self.average_count, exponent, delay,
                                                                               matches)
            self.estimate_valid = matches
            if not matches:
                self.average_count = 0
            result.raw_estimate = (h_re, h_im)
            result.new_estimate = (new_re, new_im)
        else:
            phase = backend.predict_phase(self.average_frequency, d.delta)
            turn = backend.phase_index(phase)
        result.phase = phase
        result.estimate_valid = self.estimate_valid

        # data pass: in-band elements
        mod = d.mod
        aligned_re, aligned_im = backend.align(turned_re, turned_im, exponent - stored_exponent)
        x_re, x_im = backend.equalize(aligned_re, aligned_im, stored_re, stored_im, mod)
        if turn is not None:
            x_re, x_im = backend.rotate(x_re, x_im, np.full(backend.SUBCARRIERS, turn))
        decision_re = backend.slice_levels(x_re, mod)
        decision_im = backend.slice_levels(x_im, mod)
        err, ref = backend.error_power(x_re, x_im, decision_re, decision_im, mod)
        data = classes == backend.DATA
        result.error_power = int(err[data].sum())
        result.reference_power = int(ref[data].sum())
        result.equalized = (x_re, x_im)
        result.decisions = (decision_re, decision_im)
        result.element_error = np.where(data, err, 0)

        # data pass: channel powers
        weights = backend.weights_from_words(
            self.channel_memory[backend.WEIGHT_BASE:backend.WEIGHT_BASE + backend.SUBCARRIERS // 2])
        lower, upper = backend.adjacent_bins()
        result.carrier_power = backend.channel_power(band_re, band_im, weights)
        result.lower_power = backend.channel_power(bin_re[lower], bin_im[lower], weights)
        result.upper_power = backend.channel_power(bin_re[upper], bin_im[upper], weights)

        # accumulators
        if d.meas:
            self.accumulator_memory[:backend.SUBCARRIERS] = backend.accumulate(
                self.accumulator_memory[:backend.SUBCARRIERS], err, classes, d.meas_first)

        # record and dump
        words = record_words(result)
        if d.meas_last:
            words += [dump_word(m, int(self.accumulator_memory[m])) for m in range(backend.SUBCARRIERS)]
        self.symbol_count += 1
        result.words = words
        if self.keep_symbols:
            self.symbols.append(result)
        self.results += words
        return words
