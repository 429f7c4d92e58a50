"""Stimulus: an LTE-like 5 MHz downlink at 15.36 Msps with channel, noise, offsets and neighbours."""

from dataclasses import dataclass, field

import numpy as np

from . import backend
from .frontend import FRAME_SAMPLES, SAMPLE_RATE, cp_length
from .registers import Config, SymbolRow
from .tables import LEVELS

SIZE = 1024


def lte_symbol_table(mod=3, cell_id=0):
    """Symbol table of an LTE downlink: reference comb on symbols 0 and 4 of every slot, data elsewhere."""
    shift = cell_id % 6
    rows = []
    for t in range(14):
        symbol = t % 7
        if symbol == 0:
            rows.append(SymbolRow(2, mod, shift))
        elif symbol == 4:
            rows.append(SymbolRow(2, mod, (3 + shift) % 6))
        else:
            rows.append(SymbolRow(1, mod, 0))
    return rows


def lte_config(mod=3, cell_id=0, **options):
    """A running LTE configuration (comb spacing 6, m0 = 85) with overrides."""
    config = Config(run=True, comb_code=3, ref_start=85, cell_id=cell_id, symtab=lte_symbol_table(mod, cell_id))
    for name, value in options.items():
        setattr(config, name, value)
    return config


def constellation(mod, rng, count):
    """Random points of a modulation order: (normalized complex values, I levels, Q levels)."""
    levels = LEVELS[mod]
    d_re = 2 * rng.integers(0, levels, count) - (levels - 1)
    d_im = 2 * rng.integers(0, levels, count) - (levels - 1)
    mean_power = 2 * (levels * levels - 1) / 3
    return (d_re + 1j * d_im) / np.sqrt(mean_power), d_re, d_im


@dataclass
class Options:
    """Stimulus options.

    level is the carrier's rms in dBFS, or peak the largest |I| or |Q|; level_steps maps a
    symbol to its level change in dB from there on; bodies maps a symbol to a fixed window
    content in sample units; switches maps a symbol to the configuration that the signal
    follows from there on; timing is positive for a late signal; empty leaves the elements that
    the symbol table and RB_MASK do not use empty, as a partly allocated downlink does.
    """
    symbols: int = 14
    lead: int = 64
    tail: int = 0
    level: float = -15.0
    peak: float = None
    gain: complex = 1.0
    taps: list = None
    evm: float = 0.0
    frequency: float = 0.0
    timing: int = 0
    level_steps: dict = field(default_factory=dict)
    adjacent: tuple = None
    bodies: dict = field(default_factory=dict)
    switches: dict = field(default_factory=dict)
    empty: bool = False
    seed: int = 1


@dataclass
class SymbolTruth:
    """What was sent on symbol g of the grid."""
    slot: int
    symbol: int
    cp_start: int
    classes: np.ndarray
    mod: int
    values: np.ndarray
    levels: tuple
    gain: float


@dataclass
class Stimulus:
    """Samples (i, q, frame) and the truth behind them."""
    samples: np.ndarray
    frame_index: int
    scale: float
    channel: np.ndarray
    noise: np.ndarray
    symbols: list


def channel_response(options, nr_mode=False):
    """Complex channel of the 300 subcarriers: a flat gain or taps (delay in samples, gain)."""
    k = backend.subcarrier_bins(nr_mode)
    if not options.taps:
        return np.full(backend.SUBCARRIERS, complex(options.gain))
    response = np.zeros(backend.SUBCARRIERS, dtype=complex)
    for delay, gain in options.taps:
        response += gain * np.exp(-2j * np.pi * k * delay / SIZE)
    return response * options.gain


def symbol_position(g):
    """CP start of grid symbol g (g = 0 is slot 0, symbol 0) relative to the first CP start."""
    if g >= 0:
        return sum(cp_length(h % 7) + SIZE for h in range(g))
    return -sum(cp_length(h % 7) + SIZE for h in range(g, 0))


def generate(config, options):
    """Stimulus for a configuration (element map, reference sequence, advance) and options."""
    rng = np.random.default_rng(options.seed)
    k = backend.subcarrier_bins(config.nr_mode) % SIZE
    lower, upper = backend.adjacent_bins()
    channel = channel_response(options, config.nr_mode)

    first_cp = options.lead + config.frame_offset + options.timing
    total = options.lead + config.frame_offset + symbol_position(options.symbols) + options.tail
    earliest = -(first_cp // (SIZE + 72) + 3)
    latest = options.symbols + 2

    clean = np.zeros(total, dtype=complex)
    fixed = np.zeros(total, dtype=complex)
    truths = []
    gain = 1.0
    active = config
    for g in range(earliest, latest):
        if g in options.switches:
            active = options.switches[g]
        slot = (g // 7) % 20
        symbol = g % 7
        row = active.symtab[7 * (slot % 2) + symbol]
        if g in options.level_steps:
            gain = 10 ** (options.level_steps[g] / 20)
        symbol_gain = gain if g >= 0 else 1.0
        classes = backend.element_map(row.type, row.offset, active.comb_spacing, active.rb_mask)
        values, d_re, d_im = constellation(row.mod, rng, backend.SUBCARRIERS)
        others = constellation(0, rng, backend.SUBCARRIERS)[0]
        values = np.where(classes == backend.DATA, values, 0 if options.empty else others)
        positions = np.flatnonzero(classes == backend.REFERENCE)
        if len(positions):
            values[positions] = backend.reference_values(slot, symbol, active.cell_id, active.ref_start, len(positions))
        spectrum = np.zeros(SIZE, dtype=complex)
        spectrum[k] = values * channel
        if options.adjacent is not None:
            low_db, high_db = options.adjacent
            spectrum[lower] = constellation(0, rng, backend.SUBCARRIERS)[0] * 10 ** (low_db / 20)
            spectrum[upper] = constellation(0, rng, backend.SUBCARRIERS)[0] * 10 ** (high_db / 20)
        body = np.fft.ifft(spectrum) * SIZE / np.sqrt(backend.SUBCARRIERS)
        target = clean
        if g in options.bodies:
            # a fixed window content in sample units, placed so that the block's window holds it exactly
            body = np.roll(np.asarray(options.bodies[g], dtype=complex), -active.advance)
            target = fixed
        length = cp_length(symbol)
        waveform = np.concatenate([body[-length:], body]) * symbol_gain
        start = first_cp + symbol_position(g)
        low = max(start, 0)
        high = min(start + len(waveform), total)
        if high > low:
            target[low:high] += waveform[low - start:high - start]
        if g >= 0 and g < options.symbols:
            truths.append(SymbolTruth(slot, symbol, start, classes, row.mod, values, (d_re, d_im), symbol_gain))

    # level
    if options.peak is not None:
        scale = options.peak / np.max(np.maximum(np.abs(clean.real), np.abs(clean.imag)))
    else:
        scale = 32768 * 10 ** (options.level / 20)
    clean *= scale

    # white noise; its in-band part gives the EVM against the mean received element power
    sigma = options.evm * scale * np.sqrt(SIZE / backend.SUBCARRIERS) * np.sqrt(np.mean(np.abs(channel) ** 2))
    noise = (rng.normal(size=total) + 1j * rng.normal(size=total)) * sigma / np.sqrt(2)
    signal = clean + fixed + noise

    # carrier offset from the first sample
    n = np.arange(total)
    signal *= np.exp(2j * np.pi * options.frequency * n / SAMPLE_RATE)

    i = np.clip(np.floor(signal.real + 0.5), -32768, 32767).astype(np.int64)
    q = np.clip(np.floor(signal.imag + 0.5), -32768, 32767).astype(np.int64)
    frame = np.zeros(total, dtype=np.int64)
    for index in range(options.lead, total, FRAME_SAMPLES):
        frame[index] = 1
    samples = np.stack([i, q, frame], axis=1)
    return Stimulus(samples, options.lead, scale, channel, noise, truths)


def true_evm(stimulus, config, symbols, advance=None):
    """EVM of the added noise alone over the data elements of the given symbols (window as the block takes it)."""
    advance = config.advance if advance is None else advance
    k = backend.subcarrier_bins(config.nr_mode) % SIZE
    error = 0.0
    power = 0.0
    for g in symbols:
        truth = stimulus.symbols[g]
        start = truth.cp_start + cp_length(truth.symbol) - advance
        window = stimulus.noise[start:start + SIZE]
        noise_bins = np.fft.fft(window)[k] / (stimulus.scale * SIZE / np.sqrt(backend.SUBCARRIERS))
        data = truth.classes == backend.DATA
        error += np.sum(np.abs(noise_bins[data] / (stimulus.channel[data] * truth.gain)) ** 2)
        power += np.sum(np.abs(truth.values[data]) ** 2)
    return float(np.sqrt(error / power))
