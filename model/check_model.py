"""The reference model's own checks against the plan's accuracy targets and review cases.

Run from the repository root: python3 -m model.check_model [--break] [check ...]
With --break every check runs on a deliberately wrong model setting and must fail.
"""

import argparse
import functools
import sys

import numpy as np

from . import backend, evm, fft, frontend
from .registers import APPLY, SymbolRow
from .signal import Options, generate, lte_config, true_evm

SAMPLE_RATE = frontend.SAMPLE_RATE


def setup(config, start=True):
    return [(0, address, value) for address, value in config.to_registers()] + [(0, APPLY, 3 if start else 1)]


def run(config, options, start=True, arm_at=None):
    """Model run of a generated stimulus; arm_at starts the measurement at that sample index instead."""
    stimulus = generate(config, options)
    writes = setup(config, start and arm_at is None)
    if arm_at is not None:
        writes.append((arm_at, APPLY, 3))
    block = evm.Block()
    block.run(stimulus.samples, writes)
    return block, stimulus


def symbol_start(stimulus, symbol):
    """Sample index of a grid symbol's CP start when FRAME.offset is 0."""
    return stimulus.frame_index + sum(frontend.cp_length(g % 7) + 1024 for g in range(symbol))


def ideal_evm(block, stimulus, numbers):
    """EVM that a receiver knowing the channel and each symbol's common phase would see on the same windows."""
    k = backend.subcarrier_bins()
    error = 0.0
    power = 0.0
    for result in block.symbols:
        d = result.descriptor
        if d.number not in numbers:
            continue
        captured = result.captured
        window = captured.re + 1j * captured.im
        bins = np.fft.fft(window)[k % 1024] * np.exp(2j * np.pi * k * d.window / 1024)
        truth = stimulus.symbols[d.number]
        received = bins / (stimulus.channel * truth.gain * stimulus.scale * 1024 / np.sqrt(backend.SUBCARRIERS))
        received *= np.exp(-1j * np.angle(np.sum(received * np.conj(truth.values))))
        data = result.classes == backend.DATA
        error += np.sum(np.abs(received[data] - truth.values[data]) ** 2)
        power += np.sum(np.abs(truth.values[data]) ** 2)
    return float(np.sqrt(error / power))


def datapath_evm(block, stimulus, symbols=None):
    """EVM of the equalized data elements against the points sent, at full precision."""
    error = 0.0
    power = 0.0
    for result in block.symbols:
        number = result.descriptor.number
        if symbols is not None and number not in symbols:
            continue
        truth = stimulus.symbols[number]
        data = result.classes == backend.DATA
        x = result.equalized[0][data] + 1j * result.equalized[1][data]
        ideal = 256 * (truth.levels[0][data] + 1j * truth.levels[1][data])
        error += np.sum(np.abs(x - ideal) ** 2)
        power += np.sum(np.abs(ideal) ** 2)
    return float(np.sqrt(error / power))


def measured_evm(results):
    error = sum(r.error_power for r in results)
    reference = sum(r.reference_power for r in results)
    return float(np.sqrt(error / reference)) if reference else 0.0


def report(name, passed, lines):
    print("{} {}".format("PASS" if passed else "FAIL", name))
    for line in lines:
        print("    " + line)
    return passed


class Patch:
    """Replaces module attributes for the length of a with-block."""

    def __init__(self, active, replacements):
        self.active = active
        self.replacements = replacements
        self.saved = []

    def __enter__(self):
        if self.active:
            for module, name, value in self.replacements:
                self.saved.append((module, name, getattr(module, name)))
                setattr(module, name, value)
        return self

    def __exit__(self, *exc):
        for module, name, value in reversed(self.saved):
            setattr(module, name, value)


# checks

def check_datapath(broken):
    """R5: datapath EVM under 0.3% on clean 256-QAM, at full scale and on the four-point pattern."""
    limited = functools.partial(fft.transform, max_shift=2)
    with Patch(broken, [(fft, "transform", limited)]):
        config = lte_config(mod=3, window=8)
        block, stimulus = run(config, Options(symbols=14, level=-15, seed=31))
        normal = datapath_evm(block, stimulus)
        block, stimulus = run(config, Options(symbols=14, peak=32767, seed=32))
        full = datapath_evm(block, stimulus)
        full_measured = measured_evm(block.symbols)

        n = np.arange(1024)
        pattern = 30000 * (1 + 1j) * (1j) ** (n // 256)
        re, im, shifts, exponent = fft.transform(pattern.real.astype(np.int64), pattern.imag.astype(np.int64))
        bin_re, bin_im = fft.bins(re, im)
        exact = np.fft.fft(pattern) / 2 ** exponent
        pattern_error = float(np.sqrt(np.sum(np.abs(bin_re + 1j * bin_im - exact) ** 2) / np.sum(np.abs(exact) ** 2)))

    turned = frontend.derotate(32767, 32767, 1 << 25)
    passed = normal < 0.003 and full < 0.003 and pattern_error < 0.003 and turned == (32767, 0)
    return report("datapath EVM (R5)", passed, [
        "clean 256-QAM at -15 dBFS: {:.4f}%".format(100 * normal),
        "clean 256-QAM at full scale (peak 32767): {:.4f}% (record ERR/REF reads {:.4f}%)".format(
            100 * full, 100 * full_measured),
        "four-point pattern 30000 (1+j, -1+j, -1-j, 1-j): FFT error {:.4f}%, shifts {}, E = {}".format(
            100 * pattern_error, shifts, exponent),
        "derotator on (32767, 32767) turned by -45 degrees: {} (saturated)".format(turned),
        "limit 0.3%"])


def check_window_ramp(broken):
    """R3: window advance 16 at comb spacing 6 on a perfect signal gives a near-zero EVM."""
    def unturned(re, im, k, advance):
        return np.asarray(re, dtype=np.int64), np.asarray(im, dtype=np.int64)

    with Patch(broken, [(backend, "remove_ramp", unturned)]):
        config = lte_config(mod=3, window=16)
        block, stimulus = run(config, Options(symbols=14, level=-15, gain=0.7 * np.exp(2.0j), seed=33))
    value = datapath_evm(block, stimulus)
    passed = value < 0.003
    return report("window ramp at d = 16, comb spacing 6 (R3)", passed, [
        "datapath EVM {:.4f}% (limit 0.3%), record EVM {:.4f}%".format(100 * value, 100 * measured_evm(block.symbols))])


def check_exponent_step(broken):
    """R4: an input level stepped across an exponent boundary between reference and data symbols."""
    def unaligned(re, im, difference):
        return np.asarray(re, dtype=np.int64), np.asarray(im, dtype=np.int64)

    config = lte_config(mod=2, window=8)
    steps = {g: (0.0 if g % 7 in (0, 4) else 0.8) for g in range(14)}
    with Patch(broken, [(backend, "align", unaligned)]):
        best = None
        for level in np.arange(-12.0, -15.01, -0.5):
            block, stimulus = run(config, Options(symbols=14, level=float(level), level_steps=steps, seed=34))
            stepped = []
            reference_exponent = None
            for result in block.symbols:
                if result.descriptor.reference:
                    reference_exponent = result.exponent
                elif result.exponent != reference_exponent:
                    stepped.append(result)
            if best is None or len(stepped) > len(best[2]):
                best = (level, block, stepped, stimulus)
    level, block, stepped, stimulus = best
    wrong = 0
    elements = 0
    for result in stepped:
        truth = stimulus.symbols[result.descriptor.number]
        data = result.classes == backend.DATA
        wrong += int(np.sum(result.decisions[0][data] != truth.levels[0][data]))
        wrong += int(np.sum(result.decisions[1][data] != truth.levels[1][data]))
        elements += 2 * int(np.sum(data))
    differences = sorted({r.exponent for r in stepped})
    passed = len(stepped) > 0 and wrong == 0
    return report("level step across an exponent boundary (R4)", passed, [
        "base level {:.1f} dBFS, data symbols 0.8 dB higher, 64-QAM".format(level),
        "{} data symbols at exponents {} against their reference symbol's".format(len(stepped), differences),
        "wrong decisions {} of {}".format(wrong, elements)])


def check_estimation_noise(broken):
    """R7: estimation noise adds under 10% to a known EVM, single reference symbol and averaged."""
    def unsmoothed(re, im):
        return np.asarray(re, dtype=np.int64), np.asarray(im, dtype=np.int64)

    def replaced(stored_re, stored_im, new_re, new_im, *rest):
        return np.asarray(new_re, dtype=np.int64), np.asarray(new_im, dtype=np.int64)

    target = 0.03
    with Patch(broken, [(backend, "smooth", unsmoothed), (backend, "average", replaced)]):
        single = []
        for seed in range(40, 46):
            config = lte_config(mod=3, window=8, meas_len=4)
            options = Options(symbols=11, level=-15, evm=target, seed=seed)
            block, stimulus = run(config, options, arm_at=symbol_start(generate(config, options), 5) + 500)
            measured = [r for r in block.symbols if r.descriptor.meas]
            numbers = [r.descriptor.number for r in measured]
            single.append((measured_evm(measured), true_evm(stimulus, config, numbers)))
        config = lte_config(mod=3, window=8, meas_len=28)
        block, stimulus = run(config, Options(symbols=28, level=-15, evm=target, seed=47))
        measured = [r for r in block.symbols if r.descriptor.meas]
        several = (measured_evm(measured), true_evm(stimulus, config, [r.descriptor.number for r in measured]))
    single_ratio = np.sqrt(sum(m * m for m, _ in single) / sum(t * t for _, t in single))
    worst = max(m / t for m, t in single)
    several_ratio = several[0] / several[1]
    passed = single_ratio < 1.10 and several_ratio < 1.10
    return report("estimation noise at comb spacing 6 (R7)", passed, [
        "single reference symbol, 6 measurements of symbols 7 to 10 at {:.1f}% EVM: measured/true {:.3f} "
        "(worst single measurement {:.3f})".format(100 * target, single_ratio, worst),
        "8 reference symbols averaged (28 symbols): measured {:.3f}%, true {:.3f}%, ratio {:.3f}".format(
            100 * several[0], 100 * several[1], several_ratio),
        "limit 1.10"])


def check_partial_measurement(broken):
    """R10: a measurement after a partial one cut by a core reset reads the same as a fresh one."""
    def adding(accumulators, err, classes, first):
        return original_accumulate(accumulators, err, classes, False)

    original_accumulate = backend.accumulate
    config = lte_config(mod=3, window=8, meas_len=14)
    first = generate(config, Options(symbols=9, level=-15, evm=0.02, seed=50))
    second = generate(config, Options(symbols=14, level=-15, evm=0.02, seed=51))
    with Patch(broken, [(backend, "accumulate", adding)]):
        reused = evm.Block()
        reused.run(first.samples, setup(config))
        reused.reset_core()
        again = reused.run(second.samples, setup(config))
        fresh = evm.Block()
        clean = fresh.run(second.samples, setup(config))
    differing = sum(1 for a, b in zip(again, clean) if a != b) + abs(len(again) - len(clean))
    dumped = [w & 0xFFFFFFFF for w in again if w >> 60 == evm.DUMP]
    passed = differing == 0 and len(dumped) == backend.SUBCARRIERS
    return report("measurement after a partial one (R10)", passed, [
        "reset after 9 of 14 symbols, then a full measurement: {} of {} words differ from a fresh block".format(
            differing, len(clean)),
        "dump words {}, largest accumulator {}".format(len(dumped), max(dumped) if dumped else 0)])


def residual_offset_run(seed=60):
    config = lte_config(mod=3, window=8, meas_len=35)
    options = Options(symbols=35, level=-15, evm=0.01, frequency=100.0, gain=0.8 * np.exp(0.5j), seed=seed)
    return config, options


def check_residual_offset(broken):
    """Second review, case 1: 100 Hz residual offset over ten reference symbols."""
    def unturned(stored_re, stored_im, new_re, new_im, count, k, move, phi, stored_exponent, exponent):
        return original_average(stored_re, stored_im, new_re, new_im, count, k, move, 0, stored_exponent, exponent)

    original_average = backend.average
    config, options = residual_offset_run()
    with Patch(broken, [(backend, "average", unturned)]):
        block, stimulus = run(config, options)
    stored_re, stored_im = block.estimate()
    magnitude = np.abs(stored_re + 1j * stored_im)
    expected = np.abs(stimulus.channel) * stimulus.scale * 1024 / np.sqrt(backend.SUBCARRIERS) / 2 ** block.estimate_exponent()
    ratio = float(np.mean(magnitude) / np.mean(expected))
    references = sum(1 for r in block.symbols if r.descriptor.reference and r.descriptor.meas)
    measured = [r for r in block.symbols if r.descriptor.meas]
    numbers = [r.descriptor.number for r in measured]
    floor = ideal_evm(block, stimulus, numbers)
    evm_ratio = measured_evm(measured) / floor
    passed = abs(ratio - 1) < 0.02 and evm_ratio < 1.10
    return report("100 Hz residual over ten reference symbols (second review, case 1)", passed, [
        "{} reference symbols averaged: estimate magnitude / true {:.4f} (limit 1 +- 0.02)".format(references, ratio),
        "measured EVM {:.3f}%, noise EVM {:.3f}%, ideal receiver on the same windows {:.3f}% "
        "(noise and the offset's own inter-carrier interference)".format(
            100 * measured_evm(measured), 100 * true_evm(stimulus, config, numbers), 100 * floor),
        "measured / ideal receiver {:.3f} (limit 1.10)".format(evm_ratio)])


def check_phase_prediction(broken):
    """Second review, case 2: data symbols without pilots at 100 Hz residual get their phase within 1 degree."""
    def stale(average_frequency, delta):
        return original_predict(average_frequency, 0)

    original_predict = backend.predict_phase
    config, options = residual_offset_run(seed=61)
    with Patch(broken, [(backend, "predict_phase", stale)]):
        block, stimulus = run(config, options)
    errors = []
    for result in block.symbols:
        d = result.descriptor
        if d.type != 1:
            continue
        true_phase = 360.0 * options.frequency * d.delta / SAMPLE_RATE
        predicted = result.phase * 360.0 / 65536
        errors.append(abs(predicted - true_phase))
    worst = max(errors)
    passed = worst < 1.0
    return report("phase prediction without pilots (second review, case 2)", passed, [
        "{} data symbols, largest phase error {:.3f} degrees, mean {:.3f} (limit 1 degree)".format(
            len(errors), worst, float(np.mean(errors)))])


def check_early_move(broken):
    """Second review, case 5: a window moved 8 samples early forms only the remaining CP products."""
    original_begin = frontend.Frontend.begin_symbol

    def begin_all_products(self, now):
        original_begin(self, now)
        if self.current is not None:
            self.current["descriptor"].first = 0

    config = lte_config(mod=3, window=8, track=True)
    stimulus = generate(config, Options(symbols=6, level=-15, evm=0.01, seed=70))
    boundary = symbol_start(stimulus, 4)
    with Patch(broken, [(frontend.Frontend, "begin_symbol", begin_all_products)]):
        block = evm.Block()
        block.run(stimulus.samples[:boundary], setup(config))
        block.frontend.pending_move = -8
        block.run(stimulus.samples[boundary:])
    moved = block.symbols[4].captured
    d = moved.descriptor
    length = d.length
    x = moved.samples_i + 1j * moved.samples_q
    formed = moved.tracker.products
    indices_match = [c for c, *_ in formed] == list(range(8, length))
    products_match = all(complex(p_i, p_q) == x[1024 + c] * np.conj(x[c]) for c, p_i, p_q, _, _ in formed)
    matched = [complex(p_i, p_q) for _, p_i, p_q, _, flag in formed if flag]
    sums_match = complex(*moved.tracker.matched_sum) == sum(matched, 0j)
    window_ok = bool(np.all(moved.re == moved.samples_i[length - d.window:length - d.window + 1024]))
    passed = d.move == -8 and d.first == 8 and indices_match and products_match and sums_match and window_ok
    return report("window moved 8 samples early (second review, case 5)", passed, [
        "symbol {} move {} n0 {}: {} CP products of L = {} (expected {}), c = 8..{}: {}".format(
            d.number, d.move, d.first, len(formed), length, length - 8, length - 1, indices_match),
        "products x[c + 1024] conj(x[c]) exact: {}; matched sum ({} products) exact: {}; "
        "window holds n = L - d onward: {}".format(products_match, len(matched), sums_match, window_ok)])


# timing and off-grid targets: seed i of an offset case picks the mode, modulation and noise

EVM_LEVELS = (0.005, 0.02, 0.05)


def case_settings(i):
    """(NR mode, modulation order, EVM) of seed i of a case."""
    return bool((i // 3) % 2), (i // 6) % 4, EVM_LEVELS[i % 3]


def frontend_run(config, options):
    """Captured symbols of a stimulus through the front end alone (the transform and back end play no part)."""
    stimulus = generate(config, options)
    front = frontend.Frontend()
    front.accept(config)
    captured = []
    for i, q, frame in stimulus.samples:
        symbol = front.push(int(i), int(q), bool(frame))
        if symbol is not None:
            captured.append(symbol)
    return captured


TIMING_OFFSETS = list(range(-16, 17)) + [-36, -24, 24, 36]


def check_timing_accuracy(broken):
    """Plan, CP correlation: a reference symbol's timing error against the carrier's offset, 50 seeds per offset."""
    def loose(mean, match_class):
        return 8 * original_threshold(mean, match_class)

    original_threshold = frontend.match_threshold
    counts = {e: [0, 0] for e in EVM_LEVELS}
    aligned_wrong = 0
    worst = []
    with Patch(broken, [(frontend, "match_threshold", loose)]):
        for offset in TIMING_OFFSETS:
            for i in range(50):
                nr_mode, mod, level = case_settings(i)
                config = lte_config(mod=mod, window=8, nr_mode=nr_mode)
                options = Options(symbols=6, level=-15, evm=level, timing=offset, seed=9000 + 100 * offset + i)
                for symbol in frontend_run(config, options):
                    if not symbol.descriptor.reference:
                        continue
                    error = symbol.cp.tau - 16 * offset
                    counts[level][0] += 1
                    if abs(error) > 16:
                        counts[level][1] += 1
                        worst.append((abs(error), offset, i, symbol.descriptor.number, symbol.cp.tau / 16))
                    if offset == 0 and error != 0 and level < 0.05:
                        aligned_wrong += 1
    rates = {e: counts[e][1] / counts[e][0] for e in EVM_LEVELS}
    passed = aligned_wrong == 0 and rates[0.005] <= 0.01 and rates[0.02] <= 0.01 and rates[0.05] <= 0.03
    lines = ["offsets -16..16, +-24, +-36 samples, 50 seeds each (LTE and NR, QPSK to 256-QAM), "
             "reference symbols 0 and 4"]
    for e in EVM_LEVELS:
        lines.append("{:.1f}% EVM: {} of {} estimates more than one sample off ({:.2f}%, limit {}%)".format(
            100 * e, counts[e][1], counts[e][0], 100 * rates[e], 3 if e == 0.05 else 1))
    lines.append("aligned carrier: {} estimates other than 0 at 0.5% and 2% EVM (limit 0)".format(aligned_wrong))
    for error, offset, i, number, samples in sorted(worst, reverse=True)[:3]:
        lines.append("worst: carrier {:+d} samples, seed {}, symbol {} read {:+.1f}".format(offset, i, number, samples))
    return report("timing error of a reference symbol (CP correlation)", passed, lines)


def check_tracking(broken):
    """Plan, Frame and symbol grid: no move takes the grid further from the carrier, and it settles at 0."""
    def unconfirmed(samples, decisive, earlier):
        return frontend.clamp_move(samples)

    offsets = [-16, -8, -3, -2, -1, 0, 1, 2, 3, 8]
    further = []
    unsettled = []
    with Patch(broken, [(frontend, "confirmed", unconfirmed)]):
        for offset in offsets:
            for i in range(50):
                nr_mode, mod, level = case_settings(i)
                config = lte_config(mod=mod, window=8, track=True, nr_mode=nr_mode)
                options = Options(symbols=30, level=-15, evm=level, timing=offset, seed=8000 + 100 * offset + i)
                standing = offset
                history = []
                for symbol in frontend_run(config, options):
                    d = symbol.descriptor
                    if d.reference:
                        history.append((standing, standing - d.move))
                        standing -= d.move
                if any(abs(after) > abs(before) for before, after in history):
                    further.append((offset, i, [after for _, after in history]))
                settled = next((r for r in range(len(history)) if all(after == 0 for _, after in history[r:])), None)
                if settled is None or settled > 5:
                    unsettled.append((offset, i, [after for _, after in history]))
    passed = not further and not unsettled
    lines = ["offsets {} samples, 50 seeds each (LTE and NR, QPSK to 256-QAM, 0.5%, 2% and 5% EVM), "
             "30 symbols, 9 reference symbols".format(offsets),
             "runs with a move away from the carrier: {}; not at 0 from the 6th reference symbol on: {}".format(
                 len(further), len(unsettled))]
    for offset, i, standing in (further + unsettled)[:3]:
        lines.append("offset {} seed {}: grid against the carrier after each reference symbol {}".format(
            offset, i, standing))
    return report("timing tracking (Frame and symbol grid)", passed, lines)


def check_offgrid_evm(broken):
    """Plan, Channel estimate: a carrier off the grid, tracking off, reads its true EVM over 14 symbols."""
    def aligned(tau, *rest, **options):
        return 0

    offsets = [-8, -3, -2, -1, 0, 1, 2, 3, 8]
    lines = []
    passed = True
    with Patch(broken, [(backend, "reference_delay", aligned)]):
        for offset in offsets:
            ratios = []
            for seed in range(1, 51):
                config = lte_config(mod=1, window=8, track=False, meas_len=14)
                block, stimulus = run(config, Options(symbols=16, level=-15, evm=0.02, timing=offset, seed=seed))
                measured = [r for r in block.symbols if r.descriptor.meas]
                numbers = [r.descriptor.number for r in measured]
                ratios.append(measured_evm(measured) / true_evm(stimulus, config, numbers))
            ratios = np.array(ratios)
            ratio = float(np.sqrt(np.mean(ratios ** 2)))
            passed = passed and ratio < 1.10
            lines.append("carrier {:+d} samples: measured/true {:.3f} (worst single measurement {:.3f})".format(
                offset, ratio, ratios.max()))
    lines.append("16-QAM at 2% EVM, 50 seeds per offset; limit 1.10 on the rms ratio")
    return report("EVM of a carrier off the grid (Channel estimate)", passed, lines)


def check_silent_input(broken):
    """Design review D1: a silent or nearly silent input moves the grid nowhere, and the carrier that follows
    is tracked from where the grid stands."""
    def literal_timing(self):
        if self.best < self.threshold * (self.length >> 2):
            return 0
        return (self.start - self.first) - (self.length - self.end)

    config = lte_config(mod=1, window=8, track=True)
    quiet = symbol_start(generate(config, Options(symbols=1)), 6)
    lines = []
    passed = True
    with Patch(broken, [(frontend.CpTracker, "timing", literal_timing)]):
        for name, level in (("silent", 0), ("one LSB in 64", 1)):
            stimulus = generate(config, Options(symbols=14, level=-15, evm=0.01, seed=90))
            samples = stimulus.samples.copy()
            samples[:quiet, :2] = 0
            if level:
                samples[:quiet:64, 0] = level
            front = frontend.Frontend()
            front.accept(config)
            symbols = [s for s in (front.push(int(i), int(q), bool(f)) for i, q, f in samples) if s is not None]
            moves = [s.descriptor.move for s in symbols]
            silent = [s for s in symbols if s.descriptor.cp_start + s.descriptor.length + 1024 <= quiet]
            readings = [(s.cp.tau // 16, s.cp.decisive) for s in silent]
            ok = all(m == 0 for m in moves) and all(r == (0, False) for r in readings)
            passed = passed and ok
            lines.append("{}: {} silent symbols read {}, thresholds {}; moves over 14 symbols {}".format(
                name, len(silent), sorted(set(readings)), sorted({s.tracker.threshold for s in silent}), moves))
    lines.append("limit: no move, every silent symbol reads 0 and is not decisive")
    return report("silent input before the carrier (design review, D1)", passed, lines)


def check_noise_before_carrier(broken):
    """Plan, Common phase error: receiver noise before the carrier leaves the frequency average alone, so a
    measurement that starts after the carrier appears reads the carrier's own EVM."""
    def every_symbol(average_frequency, loaded, level, frequency, kept, first, symbol_level, meas_first=False,
                     exact=False, turned=False):
        if first or not loaded:
            return frequency, True, symbol_level
        return (backend.wrap16(average_frequency + (backend.wrap16(frequency - average_frequency) >> 3)), True,
                symbol_level)

    lines = []
    passed = True
    with Patch(broken, [(backend, "update_frequency", every_symbol)]):
        for track in (False, True):
            for level in (1.0, 3.0, 5.0):
                ratios = []
                for seed in range(1, 11):
                    config = lte_config(mod=1, window=8, track=track, meas_len=14)
                    stimulus = generate(config, Options(symbols=26, level=-20, evm=0.02, seed=seed))
                    carrier = symbol_start(stimulus, 6)
                    rng = np.random.default_rng(1000 + seed)
                    samples = stimulus.samples.copy()
                    samples[:carrier, :2] = np.floor(rng.normal(scale=level, size=(carrier, 2)) + 0.5)
                    writes = setup(config, start=False) + [(symbol_start(stimulus, 7) + 500, APPLY, 3)]
                    block = evm.Block()
                    block.run(samples, writes)
                    measured = [r for r in block.symbols if r.descriptor.meas]
                    numbers = [r.descriptor.number for r in measured]
                    ratios.append(measured_evm(measured) / true_evm(stimulus, config, numbers))
                ratios = np.array(ratios)
                ratio = float(np.sqrt(np.mean(ratios ** 2)))
                passed = passed and ratio < 1.10 and numbers == list(range(11, 25))
                lines.append("tracking {}, noise {:.0f} LSB rms: measured/true {:.3f} (worst {:.3f}), symbols "
                             "{} to {}".format("on" if track else "off", level, ratio, ratios.max(), numbers[0],
                                               numbers[-1]))
    lines.append("six symbols of noise, then 16-QAM at 2% EVM, 10 seeds each; limit 1.10 on the rms ratio")
    return report("receiver noise before the carrier (Common phase error)", passed, lines)


def noise_then_carrier(config, options, noise, start, seed, offset=0j, on=6, shift=0):
    """Samples with receiver noise (and a DC offset that stays) until shift samples into the carrier's
    symbol on, and the writes that arm a measurement during grid symbol start; returns (stimulus,
    samples, writes)."""
    stimulus = generate(config, options)
    carrier = symbol_start(stimulus, on) + options.timing + shift
    rng = np.random.default_rng(5000 + seed)
    samples = stimulus.samples.astype(float)
    samples[:carrier, :2] = rng.normal(scale=noise, size=(carrier, 2))
    samples[:, 0] += offset.real
    samples[:, 1] += offset.imag
    samples = np.floor(samples + 0.5).astype(np.int64)
    writes = setup(config, start=False) + [(symbol_start(stimulus, start) + 500, APPLY, 3)]
    return stimulus, samples, writes


def check_noise_off_grid(broken):
    """Plan, CP correlation and Channel estimate: a carrier off the grid that appears after receiver noise,
    measured from its first reference symbol, reads its own EVM."""
    original = frontend.cp_results

    def always_matches(tracker, earlier=()):
        result = original(tracker, earlier)
        result.matches = True
        return result

    lines = []
    passed = True
    with Patch(broken, [(frontend, "cp_results", always_matches),
                        (frontend.CpTracker, "coherent", lambda self: True), (backend, "POWER_STEP", 99),
                        (backend, "FREQUENCY_STEP", 99)]):
        groups = (("4.4 LSB of noise, carrier 16 samples late, tracking off", False, 16, 4.4, 0j, 0, 6, range(1, 13)),
                  ("4.4 LSB of noise, carrier 16 samples late, tracking on", True, 16, 4.4, 0j, 0, 6, range(1, 7)),
                  ("4.4 LSB of noise, carrier 8 samples early, tracking off", False, -8, 4.4, 0j, 0, 6, range(1, 7)),
                  ("2.8 LSB of noise and 32 LSB of DC offset, carrier 16 samples late", False, 16, 2.8, 32 + 0j, 0, 6,
                   range(1, 7)),
                  ("aligned carrier switched on 40 samples into the CP of reference symbol 7, measured from symbol 11",
                   False, 0, 4.4, 0j, 40, 8, range(1, 7)))
        for text, track, timing, noise, offset, shift, arm, seeds in groups:
            ratios = []
            for seed in seeds:
                config = lte_config(mod=1, window=8, track=track, meas_len=14)
                options = Options(symbols=26, level=-20, evm=0.02, timing=timing, seed=seed)
                on = 7 if shift else 6
                stimulus, samples, writes = noise_then_carrier(config, options, noise, arm, seed, offset, on, shift)
                block = evm.Block()
                block.run(samples, writes)
                measured = [r for r in block.symbols if r.descriptor.meas]
                numbers = [r.descriptor.number for r in measured]
                ratios.append(measured_evm(measured) / true_evm(stimulus, config, numbers))
            ratios = np.array(ratios)
            ratio = float(np.sqrt(np.mean(ratios ** 2)))
            first = 7 if arm == 6 else 11
            passed = passed and ratio < 1.10 and numbers == list(range(first, first + 14))
            lines.append("{}: measured/true {:.3f} (worst {:.3f}) over {} runs, symbols {} to {}".format(
                text, ratio, ratios.max(), len(ratios), numbers[0], numbers[-1]))
    lines.append("noise before the carrier's symbol 6 (or until it switches on), then 16-QAM at 2% EVM measured from "
                 "its first reference symbol unless stated; limit 1.10 on the rms ratio")
    return report("carrier off the grid after receiver noise (Channel estimate)", passed, lines)


def check_offset_before_carrier(broken):
    """Plan, Common phase error: a DC offset before the carrier does not hold the frequency average of a
    carrier with a residual offset."""
    def one_eighth(average_frequency, loaded, level, frequency, kept, first, symbol_level, meas_first=False,
                   exact=False, turned=False):
        if first:
            average_frequency, loaded = 0, False
        if not kept:
            return average_frequency, loaded, level
        if not loaded:
            return frequency, True, symbol_level
        return backend.wrap16(average_frequency + (backend.wrap16(frequency - average_frequency) >> 3)), True, level

    lines = []
    passed = True
    with Patch(broken, [(backend, "update_frequency", one_eighth)]):
        for frequency, offset in ((-104.0, 18.5 + 6j), (85.0, -40 + 20j), (-120.0, 64j)):
            ratios = []
            for seed in range(1, 5):
                config = lte_config(mod=1, window=8, meas_len=14)
                options = Options(symbols=26, level=-20, evm=0.02, frequency=frequency, seed=seed)
                stimulus, samples, writes = noise_then_carrier(config, options, 2.8, 7, seed, offset)
                block = evm.Block()
                block.run(samples, writes)
                measured = [r for r in block.symbols if r.descriptor.meas]
                numbers = [r.descriptor.number for r in measured]
                true = true_evm(stimulus, config, numbers)
                leakage = (np.pi * frequency / 15000) ** 2 / 3
                ratios.append(measured_evm(measured) / np.sqrt(true * true + leakage))
            ratios = np.array(ratios)
            ratio = float(np.sqrt(np.mean(ratios ** 2)))
            passed = passed and ratio < 1.10 and numbers == list(range(11, 25))
            lines.append("{:+.0f} Hz after a DC offset of {:.1f} LSB: measured/reference {:.3f} (worst {:.3f}) over "
                         "{} runs".format(frequency, abs(offset), ratio, ratios.max(), len(ratios)))
    lines.append("six symbols of 2.8 LSB noise and the offset, which stays, then 16-QAM at 2% EVM; the reference "
                 "adds the residual offset's inter-carrier leakage (pi f / 15 kHz)^2 / 3; limit 1.10 on the rms ratio")
    return report("carrier with a residual offset after a DC offset (Common phase error)", passed, lines)


def offset_reference(true, frequency):
    """The noise EVM with a residual offset's inter-carrier leakage (pi f / 15 kHz)^2 / 3 added in power."""
    return float(np.sqrt(true * true + (np.pi * frequency / 15000) ** 2 / 3))


def check_early_with_offset(broken):
    """Plan, CP correlation and Frame and symbol grid: a carrier 45 to 48 samples early with 1.2 to 1.5 kHz of
    residual offset still shows a coherent part of its CP products, so its reference symbols match, the grid
    is pulled onto it and a measurement from symbol 28 reads its own EVM, on a first grid and on a second one
    started after it."""
    lines = []
    passed = True
    with Patch(broken, [(frontend.CpTracker, "segment", lambda self: None)]):
        for timing in (-45, -46, -47, -48):
            rng = np.random.default_rng(4100 - timing)
            ratios = []
            placed = 0
            for i in range(12):
                frequency = float(np.round(rng.uniform(1200, 1500))) * (1 if i % 2 == 0 else -1)
                config = lte_config(mod=(i // 2) % 2, window=8, track=True, meas_len=14)
                first = generate(config, Options(symbols=43, level=-20, evm=0.02, timing=timing,
                                                 frequency=frequency, seed=4000 - 10 * timing + i))
                second = generate(config, Options(symbols=43, level=-20, evm=0.02, timing=timing,
                                                  frequency=frequency, seed=5000 - 10 * timing + i, lead=300))
                samples = np.concatenate([first.samples, second.samples])
                stop = symbol_start(first, 42) + 500
                restart = len(first.samples)
                stopped = lte_config(mod=(i // 2) % 2, window=8, track=True, meas_len=14, run=False)
                writes = setup(config, start=False) + [(symbol_start(first, 27) + 500, APPLY, 3)]
                writes += [(stop, address, value) for address, value in stopped.to_registers()] + [(stop, APPLY, 1)]
                writes += [(restart, address, value) for address, value in config.to_registers()]
                writes += [(restart, APPLY, 1), (restart + symbol_start(second, 27) + 500, APPLY, 3)]
                block = evm.Block()
                block.run(samples, writes)
                measured = [r for r in block.symbols if r.descriptor.meas]
                grids = ([r for r in measured if r.descriptor.cp_start < restart],
                         [r for r in measured if r.descriptor.cp_start >= restart])
                numbers = [[r.descriptor.number for r in grid] for grid in grids]
                if numbers != [list(range(28, 42))] * 2:
                    continue
                true = [true_evm(stimulus, config, grid_numbers)
                        for stimulus, grid_numbers in zip((first, second), numbers)]
                reference = offset_reference(float(np.sqrt(np.mean(np.square(true)))), frequency)
                ratios.append(measured_evm(measured) / reference)
                placed += numbers == [list(range(28, 42))] * 2
            ratios = np.array(ratios)
            ratio = float(np.sqrt(np.mean(ratios ** 2)))
            passed = passed and ratio < 1.10 and placed == 12
            lines.append("carrier {} samples early: measured/reference {:.3f} (worst {:.3f}) over the {} of 12 runs "
                         "that measured symbols 28 to 41 of both grids".format(-timing, ratio, ratios.max(), placed))
    lines.append("QPSK and 16-QAM at -20 dBFS and 2% EVM from the first sample, 1.2 to 1.5 kHz of residual offset "
                 "of either sign, tracking on, measurement armed during symbol 27 of each grid; the grid is stopped "
                 "after symbol 41 and started again with a frame strobe 300 samples into the next stimulus, and the "
                 "two measurements are pooled; the reference adds the offset's leakage (pi f / 15 kHz)^2 / 3; "
                 "limit 1.10 on the rms ratio")
    return report("early carrier with a residual offset of over 1 kHz (CP correlation)", passed, lines)

def noise_symbol(rng, scale, band):
    """One symbol of Gaussian noise, CP of 72 samples included: white, or of the carrier's bandwidth (300 of
    1,024 subcarriers), scale LSB rms on I and on Q."""
    total = 1024 + frontend.SHORT_CP
    if band:
        spectrum = np.zeros(4096, complex)
        bins = np.r_[1:601, -600:0]
        spectrum[bins % 4096] = rng.normal(size=1200) + 1j * rng.normal(size=1200)
        x = np.fft.ifft(spectrum)[:total]
        x *= scale * np.sqrt(2) / np.sqrt(np.mean(np.abs(x) ** 2))
    else:
        x = rng.normal(scale=scale, size=total) + 1j * rng.normal(scale=scale, size=total)
    return np.floor(x.real + 0.5).astype(np.int64), np.floor(x.imag + 0.5).astype(np.int64)


def check_segment_noise(broken):
    """Plan, CP correlation: a segment of 24 products of receiver noise is seldom coherent, so noise rarely
    passes a turn on to the carrier's first symbol."""
    def lax(self):
        tail = ([self.product_sum[0] - self.lead[0][0], self.product_sum[1] - self.lead[0][1]],
                self.power_sum - self.lead[1])
        for part in (self.head, tail):
            if part is not None and part[1] and 2 * max(abs(part[0][0]), abs(part[0][1])) >= part[1] >> 1:
                return part
        return None

    lines = []
    passed = True
    symbols = 3000
    with Patch(broken, [(frontend.CpTracker, "segment", lax)]):
        for text, scale, band, limit in (("white noise, 4.4 LSB rms", 4.4, False, 0),
                                         ("white noise, 40 LSB rms", 40.0, False, 0),
                                         ("noise of the carrier's bandwidth, 4.4 LSB rms", 4.4, True, 15),
                                         ("noise of the carrier's bandwidth, 100 LSB rms", 100.0, True, 15)):
            rng = np.random.default_rng(int(scale * 10) + band)
            count = 0
            for _ in range(symbols):
                x_i, x_q = noise_symbol(rng, scale, band)
                tracker = frontend.CpTracker(frontend.SHORT_CP, 0, (frontend.ROTATION_UNITY, 0),
                                             frontend.MATCH_CLASS_START)
                for n in range(frontend.POWER_FIRST, 1024):
                    tracker.add_power(int(x_i[n]), int(x_q[n]))
                for c in range(frontend.SHORT_CP):
                    tracker.add_product(c, int(x_i[c + 1024]), int(x_q[c + 1024]), int(x_i[c]), int(x_q[c]))
                count += tracker.segment() is not None
            passed = passed and count <= limit
            lines.append("{}: {} of {} symbols with a coherent segment (limit {})".format(text, count, symbols,
                                                                                         limit))
    lines.append("one symbol of noise at a time, unity turn, class 2; the limit of 15 is half a percent")
    return report("coherent segments of receiver noise (CP correlation)", passed, lines)


def dc_then_carrier(config, seed, on, tone=0.0, above=(6, 8)):
    """A DC offset of 48 to 64 LSB at a random phase (or a tone of that size at the given frequency) with 1 to
    5 LSB rms of noise until grid symbol on, where both stop and a carrier above the offset by a level drawn
    from the range above (dB) takes over, with 2% EVM and 80 to 120 Hz of residual offset of either sign;
    returns (stimulus, samples, frequency)."""
    rng = np.random.default_rng(6000 + seed)
    offset = rng.uniform(48, 64) * np.exp(2j * np.pi * rng.uniform())
    noise = rng.uniform(1, 5)
    rms = abs(offset) * 10 ** (rng.uniform(*above) / 20)
    frequency = float(rng.uniform(80, 120) * rng.choice((-1, 1)))
    options = Options(symbols=25, level=20 * np.log10(rms / 32768), evm=0.02, frequency=frequency, seed=seed)
    stimulus = generate(config, options)
    carrier = symbol_start(stimulus, on)
    samples = stimulus.samples.copy()
    turn = offset * np.exp(2j * np.pi * tone * np.arange(carrier) / SAMPLE_RATE)
    before = rng.normal(scale=noise, size=(carrier, 2)) + np.stack([turn.real, turn.imag], axis=1)
    samples[:carrier, :2] = np.floor(before + 0.5).astype(np.int64)
    return stimulus, samples, frequency


def earlier_rule(step):
    """The frequency average of revision 0x0E7A0500 (step 2) or 0x0E7A0400 (step 4, against the highest level
    rather than the last kept f): a reload only at a rise of k by step, eighths throughout, and nothing at a
    measurement's first symbol."""
    def update(average_frequency, loaded, level, frequency, kept, first, symbol_level, meas_first=False,
               exact=False, turned=False):
        if first:
            average_frequency, loaded = 0, False
        if not kept:
            return average_frequency, loaded, level
        if not loaded or symbol_level - level >= step:
            return frequency, True, symbol_level
        return (backend.wrap16(average_frequency + (backend.wrap16(frequency - average_frequency) >> 3)), True,
                max(level, symbol_level))
    return update


def check_dc_then_carrier(broken):
    """Plan, Common phase error: a DC offset or a spur that stops where a carrier 6 to 8 dB louder with a
    residual offset takes over raises the window shift by 2 or more, so the carrier's first kept f reloads
    the frequency average, and a measurement from symbol 11 reads the carrier's own EVM."""
    lines = []
    passed = True
    groups = (("tracking off, DC on symbols 0 to 4", False, 5, 0.0), ("tracking off, DC on symbols 0 to 5", False, 6, 0.0),
              ("tracking on, DC on symbols 0 to 4", True, 5, 0.0), ("tracking on, DC on symbols 0 to 5", True, 6, 0.0),
              ("tracking on, a spur at 20 kHz on symbols 0 to 5", True, 6, 20e3),
              ("tracking off, a spur at -100 kHz on symbols 0 to 5", False, 6, -100e3))
    with Patch(broken, [(backend, "update_frequency", earlier_rule(4))]):
        for text, track, on, tone in groups:
            ratios = []
            placed = 0
            for i in range(10):
                config = lte_config(mod=1, window=8, track=track, meas_len=14)
                seed = 700 + 100 * track + 10 * on + i + (50 if tone else 0)
                stimulus, samples, frequency = dc_then_carrier(config, seed, on, tone)
                writes = setup(config, start=False) + [(symbol_start(stimulus, 7) + 500, APPLY, 3)]
                block = evm.Block()
                block.run(samples, writes)
                measured = [r for r in block.symbols if r.descriptor.meas]
                numbers = [r.descriptor.number for r in measured]
                reference = offset_reference(true_evm(stimulus, config, numbers), frequency)
                ratios.append(measured_evm(measured) / reference)
                placed += numbers == list(range(11, 25))
            ratios = np.array(ratios)
            ratio = float(np.sqrt(np.mean(ratios ** 2)))
            passed = passed and ratio < 1.10 and placed == len(ratios)
            lines.append("{}: measured/reference {:.3f} (worst {:.3f}) over {} runs, symbols 11 to 24 measured in "
                         "{}".format(text, ratio, ratios.max(), len(ratios), placed))
    lines.append("DC offset (or spur) of 48 to 64 LSB at a random phase with 1 to 5 LSB rms of noise, then 16-QAM at "
                 "2% EVM 6 to 8 dB above it with 80 to 120 Hz of residual offset, the offset gone; NCO off; "
                 "measurement armed during symbol 7; the reference adds the offset's leakage; limit 1.10 on the "
                 "rms ratio")
    return report("carrier with a residual offset after a DC offset or a spur that stops (Common phase error)",
                  passed, lines)

def check_near_level_carrier(broken):
    """Plan, Common phase error: a carrier only 2 to 4 dB above a DC offset or a spur that stopped where it
    began does not raise the window shift by 2, so the offset's frequency error stays in the average and a
    measurement from symbol 11 read up to ten times the carrier's own EVM with the rule of revision 0x0E7A0500
    (a reload only at a rise of 2, eighths throughout, which --break puts back). A rise of 1 now reloads, and
    so does the measurement's first symbol where its CP matched throughout or its f lies far off."""
    lines = []
    passed = True
    with Patch(broken, [(backend, "update_frequency", earlier_rule(2))]):
        groups = (("tracking off, DC on symbols 0 to 4", False, 5, 0.0),
                  ("tracking on, DC on symbols 0 to 5", True, 6, 0.0),
                  ("tracking on, a spur at -100 kHz on symbols 0 to 4", True, 5, -100e3),
                  ("tracking off, a spur at -100 kHz on symbols 0 to 5", False, 6, -100e3),
                  ("tracking on, a spur at 20 kHz on symbols 0 to 5", True, 6, 20e3))
        for text, track, on, tone in groups:
            ratios = []
            placed = 0
            for i in range(10):
                config = lte_config(mod=1, window=8, track=track, meas_len=14)
                seed = 1700 + 100 * track + 10 * on + i + (50 if tone else 0) + (20 if tone > 0 else 0)
                stimulus, samples, frequency = dc_then_carrier(config, seed, on, tone, above=(2, 4))
                writes = setup(config, start=False) + [(symbol_start(stimulus, 7) + 500, APPLY, 3)]
                block = evm.Block()
                block.run(samples, writes)
                measured = [r for r in block.symbols if r.descriptor.meas]
                numbers = [r.descriptor.number for r in measured]
                reference = offset_reference(true_evm(stimulus, config, numbers), frequency)
                ratios.append(measured_evm(measured) / reference)
                placed += numbers == list(range(11, 25))
            ratios = np.array(ratios)
            ratio = float(np.sqrt(np.mean(ratios ** 2)))
            passed = passed and ratio < 1.10 and placed == len(ratios)
            lines.append("{}: measured/reference {:.3f} (worst {:.3f}) over {} runs, symbols 11 to 24 measured in "
                         "{}".format(text, ratio, ratios.max(), len(ratios), placed))
    lines.append("DC offset (or spur) of 48 to 64 LSB at a random phase with 1 to 5 LSB rms of noise, then 16-QAM at "
                 "2% EVM 2 to 4 dB above it with 80 to 120 Hz of residual offset, the offset gone; NCO off; "
                 "measurement armed during symbol 7; the reference adds the offset's leakage; limit 1.10 on the "
                 "rms ratio")
    return report("carrier with a residual offset 2 to 4 dB above a DC offset or a spur that stops (Common phase "
                  "error)", passed, lines)


def check_one_block(broken):
    """Plan, Common phase error: a carrier with one resource block, whose data symbols lie about 6 dB under
    its reference symbols, loads the frequency average once and then averages, so its reading stays where
    a reload only at the old step of 4 left it."""
    def last_kept(average_frequency, loaded, level, frequency, kept, first, symbol_level, meas_first=False,
                  exact=False, turned=False):
        if first:
            average_frequency, loaded = 0, False
        if not kept:
            return average_frequency, loaded, level
        if not loaded or symbol_level - level >= backend.FREQUENCY_STEP:
            return frequency, True, symbol_level
        return backend.wrap16(average_frequency + (backend.wrap16(frequency - average_frequency) >> 3)), True, \
            symbol_level

    lines = []
    passed = True
    with Patch(broken, [(backend, "update_frequency", last_kept)]):
        for error in (0.05, 0.02):
            for frequency in (0.0, 200.0):
                ratios = []
                for seed in range(1, 9):
                    config = lte_config(mod=1, window=8, meas_len=14, rb_mask=0x1)
                    options = Options(symbols=26, level=-20, evm=error, frequency=frequency, seed=seed, empty=True)
                    block, stimulus = run(config, options, arm_at=symbol_start(generate(config, options), 7) + 500)
                    measured = [r for r in block.symbols if r.descriptor.meas]
                    numbers = [r.descriptor.number for r in measured]
                    ratios.append(measured_evm(measured) / ideal_evm(block, stimulus, numbers))
                ratios = np.array(ratios)
                ratio = float(np.sqrt(np.mean(ratios ** 2)))
                passed = passed and ratio < 1.40
                lines.append("{:.0f}% EVM, {:.0f} Hz: measured/ideal {:.3f} (worst {:.3f}) over {} runs".format(
                    100 * error, frequency, ratio, ratios.max(), len(ratios)))
    lines.append("16-QAM at -20 dBFS and 5% or 2% EVM in resource block 0, other elements empty, tracking off, "
                 "symbols 11 to 24; limit 1.40 on the rms ratio to a receiver that knows each symbol's phase (at "
                 "5%, 1.33 and 1.36 with the old step of 4; at 2% the first reference symbol's CP matches "
                 "throughout)")
    return report("carrier with one resource block (Common phase error)", passed, lines)


def early_move_run(old, move, seed):
    """A carrier old samples off the grid, and a move applied at reference symbol 4; returns the block."""
    config = lte_config(mod=1, window=8, track=True)
    stimulus = generate(config, Options(symbols=6, level=-15, evm=0.01, timing=old, seed=seed))
    boundary = symbol_start(stimulus, 4)
    block = evm.Block()
    block.run(stimulus.samples[:boundary], setup(config))
    block.frontend.pending_move = move
    block.run(stimulus.samples[boundary:])
    return block


def check_late_after_early_move(broken):
    """Design review D2: after an early move a carrier late against the moved grid reads its whole delay,
    or the estimate takes the stored delay carried over the move."""
    def formed_only(self):
        if self.best <= 0 or self.best < self.threshold * (self.length >> 2):
            return 0
        return (self.start - self.first) - (self.length - self.end)

    def trusting(tau, usable, predicted, trusted=False, late_unknown=False):
        return tau >> 4

    cases = [(4, -16, 20), (14, -16, 30), (-2, -16, 14), (-6, -10, 4)]
    lines = []
    passed = True
    with Patch(broken, [(frontend.CpTracker, "timing", formed_only), (backend, "reference_delay", trusting)]):
        for old, move, late in cases:
            for seed in range(2):
                block = early_move_run(old, move, 300 + 10 * old + seed)
                moved = block.symbols[4]
                reading = moved.tau // 16
                delay = block.estimate_delay()
                if late > -move:
                    ok = abs(reading - late) <= 1 and not moved.captured.cp.decisive
                else:
                    ok = not moved.captured.cp.decisive and abs(delay - late) <= 1
                ok = ok and moved.descriptor.move == move and abs(delay - late) <= 1
                passed = passed and ok
                lines.append("carrier {:+d} late after a move of {:+d} (seed {}): tau_s {:+d}, decisive {}, "
                             "D {:+d}{}".format(late, move, seed, reading, moved.captured.cp.decisive, delay,
                                                "" if ok else "  FAIL"))
    lines.append("limit: D within one sample of the carrier's delay; tau_s within one sample when the carrier "
                 "is later than n0, and no decisive reading")
    return report("late carrier after an early move (design review, D2)", passed, lines)


def check_grid_restart(broken):
    """Design review D3: a grid start discards the old grid's corrections and its estimate."""
    def keeping(self, now):
        held = self.pending_move, self.arriving, self.earlier
        original_start(self, now)
        self.pending_move, self.arriving, self.earlier = held

    def kept_valid(self, captured):
        valid = self.estimate_valid
        words = original_process(self, captured)
        if captured.descriptor.grid_first:
            self.estimate_valid = self.estimate_valid or valid
        return words

    original_start = frontend.Frontend.start_grid
    original_process = evm.Block.process

    # grid 1 runs untracked against a carrier 10 samples early and stops after reference symbol 11;
    # grid 2 starts on the carrier's slot 2 with tracking on and takes symbol 0 as data
    old = lte_config(mod=1, window=8, track=False)
    stimulus = generate(old, Options(symbols=24, level=-15, evm=0.01, timing=-10, seed=95))
    samples = stimulus.samples.copy()
    strobe = stimulus.symbols[14].cp_start - 40
    samples[strobe, 2] = 1
    stop = stimulus.symbols[11].cp_start + 500
    stopped = lte_config(mod=1, window=8, track=False, run=False)
    new = lte_config(mod=1, window=8, track=True, frame_offset=40)
    new.symtab = list(new.symtab)
    new.symtab[0] = SymbolRow(1, 1, 0)
    writes = setup(old) + [(stop, a, v) for a, v in stopped.to_registers()] + [(stop, APPLY, 1)]
    writes += [(stop + 1200, a, v) for a, v in new.to_registers()] + [(stop + 1200, APPLY, 1)]
    with Patch(broken, [(frontend.Frontend, "start_grid", keeping), (evm.Block, "process", kept_valid)]):
        block = evm.Block()
        block.run(samples, writes)
    second = [r for r in block.symbols if r.descriptor.cp_start >= strobe]
    last_old = [r for r in block.symbols if r.descriptor.cp_start < strobe][-1]
    references = [r for r in second if r.descriptor.reference]
    before = [r for r in second if r.descriptor.number < references[0].descriptor.number]
    moves = [r.descriptor.move for r in second]
    passed = (last_old.descriptor.reference and all(m == 0 for m in moves) and all(not r.estimate_valid for r in before)
              and references[0].phase == 0 and all(r.tau == 0 for r in references))
    return report("grid stop and start (design review, D3)", passed, [
        "grid 1 ends on reference symbol {} reading {:+d} (decisive {}) with tracking off; grid 2 starts on the "
        "carrier with tracking on".format(last_old.descriptor.number, last_old.tau // 16, last_old.captured.cp.decisive),
        "grid 2 moves {} (limit none)".format(moves),
        "grid 2 records before its first reference symbol that show the estimate valid: {} of {} (limit 0)".format(
            sum(r.estimate_valid for r in before), len(before)),
        "its first reference symbol reports phi {} (limit 0); readings of its reference symbols {} (limit 0)".format(
            references[0].phase, [r.tau // 16 for r in references])])


def scored_run(errors, threshold=32, first=0):
    """A CP tracker fed with prepared match errors for products c = first..first + len - 1."""
    tracker = frontend.CpTracker(first + len(errors), first, (frontend.ROTATION_UNITY, 0), 1)
    tracker.shift, tracker.mean, tracker.threshold = 0, 0, threshold
    errors = iter(errors)
    with Patch(True, [(frontend, "match_error", lambda *args: next(errors))]):
        for c in range(tracker.first, tracker.length):
            tracker.add_product(c, 0, 0, 0, 0)
    return tracker


def check_cp_rules(broken):
    """Design review D8 to D12: the run, decision, width, CORDIC and wrap rules on prepared cases."""
    def both_sides(self, samples):
        return abs(samples) >= 2 and self.best - self.total >= abs(samples) * self.threshold

    def full_width(average_frequency, loaded, level, frequency, kept, first, symbol_level, meas_first=False,
                   exact=False, turned=False):
        if first or not loaded:
            return frequency, True, symbol_level
        return average_frequency + ((frequency - average_frequency) >> 3), True, symbol_level

    lines = []
    with Patch(broken, [(frontend.CpTracker, "decisive", both_sides), (backend, "update_frequency", full_width)]):
        # products 0..2 and the last one left out, the last by half a threshold
        tracker = scored_run([64, 64, 64] + [0] * 68 + [48])
        samples = tracker.timing()
        two_sided = (samples, tracker.decisive(samples))
        # two separate runs of equal sum: the later one is kept
        tracker = scored_run([32 - w for w in (16, 16, 16, 16, -32, -32, -32, 32, 32)])
        separate = (tracker.start, tracker.end)
        # a loud tail against a quiet window at k = -10
        loud = frontend.match_error(0, 0, 1 << 32, -10, (frontend.ROTATION_UNITY, 0))
        # frequency average across the wrap
        wrapped = backend.update_frequency(32700, 3, 0, -32700, True, False, 0)[0]
    rotation = max(max(abs(c - 16384 * np.cos(2 * np.pi * f / 65536)), abs(v - 16384 * np.sin(2 * np.pi * f / 65536)))
                   for f in range(-32768, 32768) for c, v in [frontend.cordic_rotate(f)])
    passed = (two_sided == (2, False) and separate == (7, 9) and loud == (1 << 17) - 1 and wrapped == 32717
              and rotation < 11)
    lines.append("products 0..2 at -th and the last at -th/2: tau_s {}, decisive {} (limit not decisive)".format(
        *two_sided))
    lines.append("scores 16,16,16,16,-32,-32,-32,32,32: run [{}, {}) kept (the later of equal sums)".format(*separate))
    lines.append("P = 2^32 at k = -10: e = {} (saturated at 2^17 - 1)".format(loud))
    lines.append("F_avg 32,700 after f = -32,700: {} (limit 32,717)".format(wrapped))
    lines.append("rotating CORDIC over every angle: largest error {:.2f} (limit 11)".format(rotation))
    return report("CP correlation rules on prepared cases (design review, D8 to D12)", passed, lines)


CHECKS = {
    "datapath": check_datapath,
    "window_ramp": check_window_ramp,
    "exponent_step": check_exponent_step,
    "estimation_noise": check_estimation_noise,
    "partial_measurement": check_partial_measurement,
    "residual_offset": check_residual_offset,
    "phase_prediction": check_phase_prediction,
    "early_move": check_early_move,
    "timing_accuracy": check_timing_accuracy,
    "tracking": check_tracking,
    "offgrid_evm": check_offgrid_evm,
    "silent_input": check_silent_input,
    "noise_before_carrier": check_noise_before_carrier,
    "noise_off_grid": check_noise_off_grid,
    "offset_before_carrier": check_offset_before_carrier,
    "early_with_offset": check_early_with_offset,
    "dc_then_carrier": check_dc_then_carrier,
    "near_level_carrier": check_near_level_carrier,
    "segment_noise": check_segment_noise,
    "one_block": check_one_block,
    "late_after_early_move": check_late_after_early_move,
    "grid_restart": check_grid_restart,
    "cp_rules": check_cp_rules,
}


# Checks that the model and the RTL are known to miss, each listed in the README's known weaknesses. They
# run and print their figures with every other check; a pass is reported as a failure, so that the list
# is kept true.
KNOWN_MISSES = ()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Checks of the reference model.")
    parser.add_argument("checks", nargs="*", help="check names (all when none)")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="run every check on a deliberately wrong model setting; each must fail")
    args = parser.parse_args(argv)
    names = args.checks or list(CHECKS)
    failed = 0
    missed = 0
    for name in names:
        if name not in CHECKS:
            sys.exit("unknown check " + name)
        passed = CHECKS[name](args.broken)
        if name in KNOWN_MISSES and not args.broken:
            if passed:
                print("    listed as a known miss, but passed: take it off KNOWN_MISSES")
                failed += 1
            else:
                print("    known miss, listed in the README")
                missed += 1
        elif not passed:
            failed += 1
    print("{} of {} checks failed, {} known misses".format(failed, len(names), missed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
