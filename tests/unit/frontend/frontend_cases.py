#!/usr/bin/env python3
"""Write the front-end unit cases: samples, configuration events and the model's captures."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import fft, frontend, signal  # noqa: E402
from model.registers import Config, SymbolRow  # noqa: E402

CYCLES_PER_SAMPLE = 5
MASK40 = (1 << 40) - 1


def symbol_table(reference_symbols=(0, 4)):
    # reference and data on the listed symbols, data elsewhere, two slots a subframe
    rows = []
    for t in range(14):
        if t % 7 in reference_symbols:
            rows.append(SymbolRow(type=2, mod=t % 4, offset=t % 6))
        else:
            rows.append(SymbolRow(type=1, mod=(t + 1) % 4, offset=0))
    return rows


def ofdm_signal(generator, symbols, level, delay, frequency, lead, jump=None):
    # random bodies with true cyclic prefixes on the LTE grid, started `lead` samples after the
    # first sample and `delay` samples late (negative: early), then turned by a carrier offset
    parts = []
    for index in range(symbols):
        length = frontend.cp_length(index % 7)
        body = generator.normal(0, level, fft.SIZE) + 1j * generator.normal(0, level, fft.SIZE)
        parts.append(np.concatenate([body[-length:], body]))
    if jump is not None:
        # (symbol, samples): that symbol and the rest come later by that much noise
        index, extra = jump
        parts.insert(index, generator.normal(0, level / 8, extra) + 1j * generator.normal(0, level / 8, extra))
    wave = np.concatenate(parts)
    start = lead + delay
    total = lead + len(wave) + 64
    samples = generator.normal(0, level / 8, total) + 1j * generator.normal(0, level / 8, total)
    if start >= 0:
        samples[start:start + len(wave)] = wave[:total - start]
    else:
        samples[:len(wave) + start] = wave[-start:]
    turn = np.exp(2j * np.pi * frequency * np.arange(total) / frontend.SAMPLE_RATE)
    samples = samples * turn
    i = np.clip(np.round(samples.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(samples.imag), -32768, 32767).astype(np.int64)
    return i, q


def config_words(config, start):
    symtab = 0
    for t, row in enumerate(config.symtab):
        symtab |= row.to_word() << (7 * t)
    return [int(config.run), int(config.nr_mode), int(config.track), config.nco_step & 0xFFFFFFF,
            config.window, config.frame_offset, config.comb_code, config.ref_start, config.cell_id,
            config.rb_mask, config.meas_len, int(start), symtab]


def run_case(directory, i, q, frames, events):
    # frames: sample indices with the frame strobe; events: (sample index, Config, start),
    # each applied before its sample
    os.makedirs(directory, exist_ok=True)
    model = frontend.Frontend()
    pending = sorted(events, key=lambda event: event[0])
    captured = []
    writes = []
    status = []
    for index in range(len(i)):
        while pending and pending[0][0] == index:
            _, config, start = pending.pop(0)
            model.accept(config, start)
        handed = model.push(int(i[index]), int(q[index]), index in frames)
        # the record of a measurement's last symbol is made just after its hand-off
        recording = handed is not None and handed.descriptor.meas_last
        status.append(int(model.armed) << 1 | int(model.measuring or recording))
        if handed is not None:
            captured.append(handed)

    # every capture write in order, the unfinished last symbol's included
    images = [(symbol.descriptor, symbol.buffer, symbol.samples_i, symbol.samples_q, frontend.SIZE + 200)
              for symbol in captured]
    if model.current is not None:
        d = model.current["descriptor"]
        images.append((d, model.capture_sel, model.current["samples_i"], model.current["samples_q"],
                       model.count - 1 - d.cp_start))
    for d, buffer, samples_i, samples_q, reached in images:
        for n in range(d.first, min(frontend.last_written(d.length, d.window), reached) + 1):
            location = frontend.location(n, d.length, d.window)
            word = (int(samples_q[n]) & 0xFFFF) << 16 | (int(samples_i[n]) & 0xFFFF)
            writes.append(buffer << 42 | fft.bank(location) << 40 | fft.address(location) << 32 | word)

    with open(os.path.join(directory, "samples.hex"), "w") as f:
        for index in range(len(i)):
            frame = 1 if index in frames else 0
            f.write(f"{frame << 32 | (int(q[index]) & 0xFFFF) << 16 | (int(i[index]) & 0xFFFF):09x}\n")

    with open(os.path.join(directory, "config.txt"), "w") as f:
        for index, config, start in sorted(events, key=lambda event: event[0]):
            f.write(" ".join(f"{value:x}" for value in [index] + config_words(config, start)) + "\n")

    with open(os.path.join(directory, "status.hex"), "w") as f:
        f.write("".join(f"{value:x}\n" for value in status))

    with open(os.path.join(directory, "writes.hex"), "w") as f:
        for word in writes:
            f.write(f"{word:011x}\n")

    # per symbol: descriptor, M0, CP results, then the synchronizer's state at the symbol end
    with open(os.path.join(directory, "symbols.txt"), "w") as f:
        for symbol in captured:
            d = symbol.descriptor
            tracker = symbol.tracker
            cp = symbol.cp
            fields = [d.slot, d.symbol, d.number, int(d.cp_long), d.window, d.move & 0x3F, d.delta,
                      int(d.grid_first), d.type, d.mod, d.comb_offset, d.comb_code, d.ref_start, d.cell_id,
                      d.rb_mask, int(d.nr_mode), int(d.meas), int(d.meas_first), int(d.meas_last),
                      d.meas_index, symbol.buffer, symbol.peak,
                      cp.tau & 0xFFFF, cp.frequency & 0xFFFF, int(cp.decisive),
                      tracker.start - tracker.first, tracker.end - tracker.first, tracker.matched_count,
                      tracker.best, tracker.total & 0xFFFF, tracker.noise, tracker.match_class,
                      tracker.threshold, tracker.shift + 10, tracker.mean,
                      tracker.product_sum[0] & MASK40, tracker.product_sum[1] & MASK40,
                      tracker.matched_sum[0] & MASK40, tracker.matched_sum[1] & MASK40, tracker.power,
                      tracker.rotation[0] & 0xFFFF, tracker.rotation[1] & 0xFFFF,
                      int(cp.late_unknown), int(cp.trusted), int(cp.kept),
                      int(cp.matches), cp.level + 10, int(tracker.coherent())]
            f.write(" ".join(f"{value:x}" for value in fields) + "\n")

    # buffer image at each hand-off, in location order
    with open(os.path.join(directory, "buffers.hex"), "w") as f:
        for symbol in captured:
            for location in range(fft.SIZE):
                word = (int(symbol.im[location]) & 0xFFFF) << 16 | (int(symbol.re[location]) & 0xFFFF)
                f.write(f"{word:08x}\n")

    with open(os.path.join(directory, "counts.txt"), "w") as f:
        f.write(f"{len(i)} {len(events)} {len(writes)} {len(captured)}\n")

    moves = [symbol.descriptor.move for symbol in captured]
    taus = [symbol.cp.tau // 16 for symbol in captured]
    decisive = sum(symbol.cp.decisive for symbol in captured)
    print(f"{os.path.basename(directory)}: {len(i)} samples, {len(captured)} symbols, "
          f"{len(writes)} writes, moves {moves}, tau {taus}, {decisive} decisive")
    return captured


def require(name, condition, what):
    # stop when the model's outcome is no longer the one a case is written for
    if not condition:
        sys.exit(f"{name}: the model no longer gives {what}")


def carrier_case(out, name, timing, evm, frequency=0.0, removed=0.0, symbols=20, seed=1, **fields):
    # an LTE-like carrier (QPSK to 256-QAM, reference symbols 0 and 4) `timing` samples late against
    # the grid with noise for the given EVM, turned by `frequency` of which the NCO removes `removed`
    config = signal.lte_config(mod=seed % 4, track=True, nco_step=frontend.nco_step(removed), **fields)
    options = signal.Options(symbols=symbols, lead=40, tail=200, evm=evm, frequency=frequency, timing=timing,
                             seed=seed)
    stimulus = signal.generate(config, options)
    i = stimulus.samples[:, 0]
    q = stimulus.samples[:, 1]
    frames = set(int(index) for index in np.flatnonzero(stimulus.samples[:, 2]))
    return run_case(os.path.join(out, name), i, q, frames, [(0, config, False)])


def base_config(**fields):
    config = Config(run=True, symtab=symbol_table())
    for name, value in fields.items():
        setattr(config, name, value)
    return config


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    arguments = parser.parse_args()
    generator = np.random.default_rng(20240611)
    names = []

    # d = 0, residual carrier offset, no tracking
    lead = 40
    i, q = ofdm_signal(generator, 10, 3000, 0, 1200.0, lead)
    config = base_config(window=0, nco_step=frontend.nco_step(1000.0))
    run_case(os.path.join(arguments.out, "window0"), i, q, {lead}, [(0, config, False)])
    names.append("window0")

    # d = 8, frame offset, signal 9 samples late, tracking on, measurement of three symbols
    lead = 30
    i, q = ofdm_signal(generator, 14, 4000, 9 + 37, -2500.0, lead)
    config = base_config(window=8, frame_offset=37, track=True, nco_step=frontend.nco_step(-2000.0), meas_len=3)
    run_case(os.path.join(arguments.out, "late_track"), i, q, {lead}, [(0, config, True)])
    names.append("late_track")

    # d = 16 (WINDOW 20 acts as 16), signal 7 samples early, tracking on
    lead = 60
    i, q = ofdm_signal(generator, 14, 2500, -7, 300.0, lead)
    config = base_config(window=20, track=True)
    run_case(os.path.join(arguments.out, "early_track"), i, q, {lead}, [(0, config, False)])
    names.append("early_track")

    # configuration changes: NCO step and window in mid-run, a measurement armed late,
    # then run cleared and the grid restarted on a later frame strobe
    lead = 20
    i, q = ofdm_signal(generator, 12, 30000, 0, 7000.0, lead)
    first = base_config(window=4, nco_step=frontend.nco_step(6500.0), meas_len=2)
    second = base_config(window=12, nco_step=frontend.nco_step(7100.0), meas_len=2, nr_mode=True,
                         cell_id=301, ref_start=17, comb_code=1, rb_mask=0x0F0F0F0)
    stopped = base_config(run=False, window=12)
    restarted = base_config(window=2, frame_offset=5, nco_step=frontend.nco_step(-300.0))
    events = [(0, first, False), (lead + 1500, second, True), (lead + 5000, stopped, False),
              (lead + 6800, restarted, True)]
    run_case(os.path.join(arguments.out, "config_change"), i, q, {lead, lead + 7000, lead + 8000}, events)
    names.append("config_change")

    # CORDIC vectors: corners of the 24-bit range and random vectors
    corners = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (-(1 << 23), 0), (-(1 << 23), -(1 << 23)),
               ((1 << 23) - 1, (1 << 23) - 1), (-(1 << 23), (1 << 23) - 1), ((1 << 22) - 1, -(1 << 22)),
               (-5, 3), (-5, -3), (12345, -1)]
    vectors = corners + [tuple(int(v) for v in generator.integers(-(1 << 23), 1 << 23, 2)) for _ in range(400)]
    vectors += [tuple(int(v) for v in generator.integers(-(1 << 10), 1 << 10, 2)) for _ in range(100)]
    with open(os.path.join(arguments.out, "cordic.hex"), "w") as f:
        for x, y in vectors:
            magnitude, angle = frontend.cordic(x, y)
            f.write(f"{x & 0xFFFFFF:06x}{y & 0xFFFFFF:06x}{magnitude:07x}{angle & 0xFFFF:04x}\n")
    print(f"cordic: {len(vectors)} vectors")

    # rotating CORDIC: the quarter-turn folds and their neighbours, then random angles
    angles = [0, 1, -1, 16383, 16384, 16385, -16383, -16384, -16385, 32767, -32768, -32767, 8192, -8192, 24576]
    angles += [int(a) for a in generator.integers(-32768, 32768, 300)]
    with open(os.path.join(arguments.out, "cordic_turns.hex"), "w") as f:
        for angle in angles:
            cosine, sine = frontend.cordic_rotate(angle)
            f.write(f"{angle & 0xFFFF:04x}{cosine & 0xFFFF:04x}{sine & 0xFFFF:04x}\n")
    print(f"cordic: {len(angles)} angles")

    # a measurement of two symbols armed between reference symbols, then MEAS_LEN 6 applied
    # without start before the measurement begins
    lead = 25
    i, q = ofdm_signal(generator, 10, 3000, 0, 0.0, lead)
    plain = base_config()
    armed = base_config(meas_len=2)
    longer = base_config(meas_len=6)
    events = [(0, plain, False), (lead + 300, armed, True), (lead + 900, longer, False)]
    run_case(os.path.join(arguments.out, "meas_length"), i, q, {lead}, events)
    names.append("meas_length")

    # clipped noise with one large Q sample among the last d samples of each symbol, which
    # only the CP correlation reads; WINDOW 9, then 16, then 4
    lead = 10
    symbols = 9
    total = lead + sum(frontend.cp_length(s % 7) + fft.SIZE for s in range(symbols)) + 64
    i = np.clip(np.round(generator.normal(0, 900, total)), -3500, 3500).astype(np.int64)
    q = np.clip(np.round(generator.normal(0, 900, total)), -3500, 3500).astype(np.int64)
    cp_start = lead
    starts = []
    for s in range(symbols):
        length = frontend.cp_length(s % 7)
        starts.append(cp_start)
        q[cp_start + length + fft.SIZE - 1 - s % 4] = -12000
        cp_start += length + fft.SIZE
    events = [(0, base_config(window=9), False), (starts[3] - 100, base_config(window=16), False),
              (starts[6] - 100, base_config(window=4), False)]
    run_case(os.path.join(arguments.out, "m0_tail"), i, q, {lead}, events)
    names.append("m0_tail")

    # a carrier 5 samples late with tracking on, the grid stopped after its first symbol and
    # restarted two samples later, before that symbol's reading arrives
    lead = 30
    i, q = ofdm_signal(generator, 12, 4000, 5, 0.0, lead)
    boundary = lead + frontend.LONG_CP + fft.SIZE
    tracking = base_config(window=4, track=True)
    events = [(0, tracking, False), (lead + 500, base_config(run=False, window=4, track=True), False),
              (boundary + 1, tracking, False)]
    run_case(os.path.join(arguments.out, "restart_reading"), i, q, {lead, boundary + 2}, events)
    names.append("restart_reading")

    # LTE-like carriers: aligned, late and early, residual offsets, 0.5% to 5% EVM
    carriers = [("aligned_evm5", 0, 0.05, dict(symbols=22, seed=3)),
                ("late3_evm2", 3, 0.02, dict(seed=4)),
                ("early6_evm05", -6, 0.005, dict(seed=5, window=4)),
                ("late12_evm5", 12, 0.05, dict(seed=6)),
                ("late1_offset300", 1, 0.02, dict(frequency=5300.0, removed=5000.0, seed=7)),
                ("early2_offset1k", -2, 0.02, dict(frequency=1000.0, seed=8, window=12))]
    for name, timing, evm, options in carriers:
        carrier_case(arguments.out, name, timing, evm, **options)
        names.append(name)

    # the cases below seed their own generators, so their stimuli stay put when cases are added above

    # silent input before an aligned carrier, tracking on: all zero, then a single LSB every 64 samples
    for name, level, seed in (("silent_zero", 0, 41), ("silent_lsb", 1, 42)):
        lead = 20
        i, q = ofdm_signal(np.random.default_rng(seed), 9, 3000, 0, 0.0, lead)
        quiet = lead + sum(frontend.cp_length(s % 7) + fft.SIZE for s in range(6))
        i[:quiet] = 0
        q[:quiet] = 0
        i[:quiet:64] = level
        captured = run_case(os.path.join(arguments.out, name), i, q, {lead}, [(0, base_config(track=True), False)])
        silent = captured[:6]
        require(name, all(symbol.cp.tau == 0 and not symbol.cp.decisive for symbol in silent),
                "reading 0, not decisive, on every silent symbol")
        require(name, all(symbol.descriptor.move == 0 for symbol in captured), "no move")
        names.append(name)

    # a carrier 16 early moves the grid at reference symbol 7, where the carrier jumps to 20 or 14
    # samples late against the moved grid. Tracking goes on only in symbol 6, so that the move lands
    # on symbol 7 whether symbol 0 or symbol 4 made it pending.
    for name, late, seed in (("late20_after_move", 20, 43), ("late14_after_move", 14, 44)):
        lead = 40
        i, q = ofdm_signal(np.random.default_rng(seed), 11, 3000, -16, 0.0, lead, jump=(7, late))
        tracking = lead + sum(frontend.cp_length(s % 7) + fft.SIZE for s in range(6))
        events = [(0, base_config(), False), (tracking, base_config(track=True), False)]
        captured = run_case(os.path.join(arguments.out, name), i, q, {lead}, events)
        moved = captured[7]
        require(name, [symbol.descriptor.move for symbol in captured[:8]] == [0] * 7 + [-16],
                "the move of -16 at symbol 7")
        reading = late if late > 16 else 0
        require(name, moved.cp.tau == 16 * reading and not moved.cp.decisive,
                f"the reading {reading}, not decisive, on the moved symbol")
        require(name, moved.cp.late_unknown == (late <= 16), "the late side unknown only up to n0")
        names.append(name)

    # a grid stop and start before the last reading is taken up: an untracked grid against a carrier
    # 10 samples late stops after reference symbol 4 and restarts two samples on, with a tracked
    # grid on the carrier's next slot. The new grid begins with a data symbol, so that a reading
    # carried over would still be pending at its first reference symbol and move it.
    lead = 30
    i, q = ofdm_signal(np.random.default_rng(45), 12, 4000, 10, 0.0, lead)
    lengths = [frontend.cp_length(s % 7) + fft.SIZE for s in range(12)]
    boundary = lead + sum(lengths[:5])
    strobe = boundary + 2
    table = symbol_table()
    table[0] = SymbolRow(type=1, mod=1, offset=0)
    tracked = base_config(track=True, frame_offset=lead + 10 + sum(lengths[:7]) - strobe, symtab=table)
    events = [(0, base_config(), False), (boundary - 500, base_config(run=False), False),
              (boundary + 1, tracked, False)]
    captured = run_case(os.path.join(arguments.out, "restart_stale"), i, q, {lead, strobe}, events)
    require("restart_stale", captured[4].cp.tau == 160 and captured[4].cp.decisive,
            "a decisive reading of 10 on the old grid's last symbol")
    require("restart_stale", len(captured) == 10 and all(symbol.descriptor.move == 0 for symbol in captured),
            "ten symbols and no move")
    names.append("restart_stale")

    # a carrier 5 samples late whose last CP sample never matches: the run stops one product short
    # of the CP end and reads 4, which is not decisive although every product left out scores a
    # full threshold against it
    lead = 30
    i, q = ofdm_signal(np.random.default_rng(46), 8, 4000, 5, 0.0, lead)
    cp_start = lead
    for s in range(8):
        length = frontend.cp_length(s % 7)
        i[cp_start + length - 1] = 12000
        q[cp_start + length - 1] = -12000
        cp_start += length + fft.SIZE
    captured = run_case(os.path.join(arguments.out, "run_short_of_end"), i, q, {lead}, [(0, base_config(), False)])
    require("run_short_of_end",
            all(symbol.cp.tau == 64 and not symbol.cp.decisive and symbol.tracker.end == symbol.tracker.length - 1
                and symbol.tracker.best - symbol.tracker.total >= 4 * symbol.tracker.threshold
                for symbol in captured), "a reading of 4 with the margin but not decisive")
    names.append("run_short_of_end")

    # receiver noise over the first three symbols, reference symbol 0 among them, then a carrier 6
    # samples late with tracking on. No noise symbol matches or has a coherent S_A, so the carrier's
    # first symbol is taken with the grid start's turn and match class.
    generator = np.random.default_rng(47)
    lead = 20
    i, q = ofdm_signal(generator, 12, 3000, 6, 0.0, lead)
    noise = lead + 6 + sum(frontend.cp_length(s % 7) + fft.SIZE for s in range(3))
    i[:noise] = np.round(generator.normal(0, 400, noise))
    q[:noise] = np.round(generator.normal(0, 400, noise))
    captured = run_case(os.path.join(arguments.out, "noise_then_carrier"), i, q, {lead},
                        [(0, base_config(track=True), False)])
    require("noise_then_carrier",
            all(not symbol.tracker.matches() and not symbol.tracker.coherent() and symbol.tracker.power >= 1 << 10
                for symbol in captured[:3]), "three loud symbols of noise that neither match nor are coherent")
    carrier = captured[3]
    require("noise_then_carrier",
            carrier.tracker.matches() and carrier.tracker.rotation == (frontend.ROTATION_UNITY, 0)
            and carrier.tracker.match_class == frontend.MATCH_CLASS_START
            and frontend.cordic_rotate(captured[2].cp.frequency) != (frontend.ROTATION_UNITY, 0)
            and frontend.next_class(captured[2].tracker.noise, captured[2].tracker.matched_count,
                                    captured[2].tracker.mean) != frontend.MATCH_CLASS_START,
            "a matching carrier symbol with the start's turn and class after the noise")
    names.append("noise_then_carrier")

    # a carrier 7 samples late at 0.9 LSB rms for eight symbols, then at full level. The quiet
    # reference symbols read 7 decisively but do not match (W below 2^10), so they move nothing,
    # and the grid moves only after the loud carrier's first reference symbol.
    generator = np.random.default_rng(48)
    lead = 20
    i, q = ofdm_signal(generator, 15, 3000, 7, 0.0, lead)
    quiet_i, quiet_q = ofdm_signal(generator, 15, 0.9, 7, 0.0, lead)
    quiet = lead + 7 + sum(frontend.cp_length(s % 7) + fft.SIZE for s in range(8))
    i[:quiet] = quiet_i[:quiet]
    q[:quiet] = quiet_q[:quiet]
    captured = run_case(os.path.join(arguments.out, "quiet_late_carrier"), i, q, {lead},
                        [(0, base_config(track=True), False)])
    require("quiet_late_carrier",
            captured[0].cp.tau == 7 * 16 and captured[0].cp.decisive and not captured[0].cp.matches
            and not any(symbol.tracker.matches() or symbol.tracker.coherent() for symbol in captured[:8]),
            "a decisive reading of 7 on a quiet reference symbol that does not match")
    require("quiet_late_carrier",
            [symbol.descriptor.move for symbol in captured] == [0] * 14 + [7],
            "one move of 7, at the reference symbol after the loud carrier's first")
    names.append("quiet_late_carrier")

    # the grid's first symbol of a carrier with 1 kHz of residual offset matches too few products
    # but has a coherent S_A, so it still passes its turn on, and the next symbol's f is not kept
    captured = carrier_case(arguments.out, "offset1k_first", 0, 0.05, frequency=1000.0, symbols=8, seed=49)
    first, second = captured[:2]
    require("offset1k_first",
            not first.tracker.matches() and first.tracker.coherent()
            and second.tracker.rotation == frontend.cordic_rotate(first.cp.frequency)
            and second.tracker.rotation != (frontend.ROTATION_UNITY, 0) and not second.cp.kept,
            "a first symbol that does not match but passes its turn on, and a second that is not kept")
    names.append("offset1k_first")

    with open(os.path.join(arguments.out, "cases.txt"), "w") as f:
        f.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
