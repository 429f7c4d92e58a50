"""Front end: NCO and derotator, symbol grid, capture, CP correlation and M0."""

from dataclasses import dataclass

import numpy as np

from .fft import SIZE, address, bank
from .registers import Config
from .tables import CORDIC_ATAN, NCO_SINE, sat

SAMPLE_RATE = 15.36e6
PHASE_BITS = 28
PHASE_MASK = (1 << PHASE_BITS) - 1
FRAME_SAMPLES = 153600
LONG_CP = 80
SHORT_CP = 72
MAX_MOVE = 16
MAX_DELTA = (1 << 14) - 1
SINE = np.array(NCO_SINE, dtype=np.int64)


def sat16(x):
    """Clamp an integer or array to -32768..32767."""
    return np.clip(x, -32768, 32767)


def cp_length(symbol):
    """CP length L of symbol l of a slot."""
    return LONG_CP if symbol == 0 else SHORT_CP


def nco_step(frequency):
    """NCO_STEP register value (28-bit two's complement) that removes a carrier offset in Hz."""
    return int(np.floor((1 << PHASE_BITS) * frequency / SAMPLE_RATE + 0.5)) & PHASE_MASK


# NCO and derotation

def nco_sincos(phase):
    """Sine and cosine of the 28-bit phase P from the quarter-wave table (works on arrays)."""
    phase = np.asarray(phase, dtype=np.int64) & PHASE_MASK
    index = phase >> 17
    quadrant = index >> 9
    r = index & 511
    low = SINE[r]
    high = SINE[512 - r]
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [low, high, -low], -high)
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [high, -low, -high], low)
    if sine.ndim == 0:
        return int(sine), int(cosine)
    return sine, cosine


def derotate_sample(i, q, phase):
    """derotate() of one sample given as Python integers."""
    index = (phase & PHASE_MASK) >> 17
    quadrant = index >> 9
    r = index & 511
    low = NCO_SINE[r]
    high = NCO_SINE[512 - r]
    sine, cosine = ((low, high), (high, -low), (-low, -high), (-high, low))[quadrant]
    out_i = (i * cosine + q * sine + (1 << 14)) >> 15
    out_q = (q * cosine - i * sine + (1 << 14)) >> 15
    return max(-32768, min(32767, out_i)), max(-32768, min(32767, out_q))


def derotate(i, q, phase):
    """Sample (I, Q) turned by -2 pi P / 2^28 with rounding and saturation (works on arrays)."""
    if isinstance(i, int) and isinstance(q, int) and isinstance(phase, int):
        return derotate_sample(i, q, phase)
    sine, cosine = nco_sincos(phase)
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    out_i = sat16((i * cosine + q * sine + (1 << 14)) >> 15)
    out_q = sat16((q * cosine - i * sine + (1 << 14)) >> 15)
    if out_i.ndim == 0:
        return int(out_i), int(out_q)
    return out_i, out_q


def nco_phases(step, count, start=0):
    """Phases P of count consecutive samples from a starting phase with a signed step."""
    return (start + step * np.arange(count, dtype=np.int64)) & PHASE_MASK


# buffer locations

def location(n, length, advance):
    """Buffer location (n - L + d) mod 1024 of symbol sample n."""
    return (n - length + advance) % SIZE


def bank_address(n, length, advance):
    """(bank, address) of symbol sample n."""
    loc = location(n, length, advance)
    return bank(loc), address(loc)


def last_written(length, advance):
    """Last symbol sample that is written, L - d + 1023."""
    return length - advance + SIZE - 1


# CP correlation

POWER_FIRST = 512
POWER_SHIFT = 9
POWER_BITS = 20
POWER_SHIFT_LOW = -10
ROTATION_START = 9949
ROTATION_UNITY = 16384
MATCH_CLASS_START = 2
MATCH_CLASS_TOP = 4
NOISE_STEPS = (3, 7, 11)
CONFIRM_DEPTH = 2
POWER_LIMIT = (1 << 17) - 1
SEGMENT = 24


def cp_product(x_i, x_q, y_i, y_q):
    """CP product x conj(y) of the later copy x and the stored sample y, full precision."""
    return x_i * y_i + x_q * y_q, x_q * y_i - x_i * y_q


def cp_power(x_i, x_q, y_i, y_q):
    """Power term |x|^2 + |y|^2 of one CP product's two samples."""
    return x_i * x_i + x_q * x_q + y_i * y_i + y_q * y_q


def scale24(values):
    """Smallest shift k that brings every value within -2^22..2^22-1; returns (k, shifted values)."""
    k = 0
    while any(not (-(1 << 22) <= (v >> k) < (1 << 22)) for v in values):
        k += 1
    return k, [v >> k for v in values]


def cordic(x, y):
    """Vectoring CORDIC of a 24-bit (x, y): (magnitude times 1.6468, angle in 65,536ths signed)."""
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ATAN[i]
    z &= 0xFFFF
    return x, z - 0x10000 if z & 0x8000 else z


def cordic_rotate(angle):
    """Rotating CORDIC: (C, S), about 16384 times the cosine and sine of a signed 16-bit angle."""
    x, y, z = ROTATION_START, 0, angle
    if not -16384 <= z <= 16384:
        x = -x
        z = z - 32768 if z > 0 else z + 32768
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ATAN[i]
    return x, y


def shift_right(value, k):
    """value >> k, or value << -k for a negative k."""
    return value >> k if k >= 0 else value << -k


def window_scale(power):
    """Shift k and scaled mean power P' = W >> (9 + k) of the window power W (n = 512..1023).

    k goes down to -10, so that P' keeps ten bits for a weak carrier.
    """
    k = max(POWER_SHIFT_LOW, power.bit_length() - POWER_BITS)
    return k, shift_right(power, POWER_SHIFT + k)


def match_threshold(mean, match_class):
    """Match threshold (lambda P') >> 5 of match class lambda = 1..4."""
    return (match_class * mean) >> 5


def match_error(p_i, p_q, power, shift, rotation):
    """Scaled |x - y e^(j theta)|^2 of one product: min(P >> k, 2^17 - 1) - 2 ((u C + v S) >> 14).

    P >> k saturates because a loud tail against a quiet window reaches 2^42 at k = -10; a saturated
    error is still far above the largest 2 th, so no decision changes.
    """
    u = sat(shift_right(p_i, shift))
    v = sat(shift_right(p_q, shift))
    return min(shift_right(power, shift), POWER_LIMIT) - 2 * ((u * rotation[0] + v * rotation[1]) >> 14)


def match_score(error, threshold):
    """Score th - min(max(e, 0), 2 th) of one product, in -th..th."""
    return threshold - min(max(error, 0), 2 * threshold)


def next_class(noise, matched, mean):
    """Match class of the next symbol from this symbol's noise sum and matched count."""
    if matched == 0:
        return MATCH_CLASS_TOP
    return 1 + sum(1 for step in NOISE_STEPS if (noise << 9) >= step * matched * mean)


def correction(tau):
    """Grid correction in whole samples, (tau + 8) >> 4 clamped to -16..16."""
    return max(-MAX_MOVE, min(MAX_MOVE, (tau + 8) >> 4))


class CpTracker:
    """CP match detection of one symbol, one product at a time in CP order c = n0..L-1."""

    def __init__(self, length, first, rotation, match_class, turn_kept=True, turned=False):
        self.turn_kept = turn_kept
        self.turned = turned
        self.length = length
        self.first = first
        self.rotation = rotation
        self.match_class = match_class
        self.power = 0
        self.shift = None
        self.mean = 0
        self.threshold = 0
        self.run = 0
        self.run_start = first
        self.total = 0
        self.best = 0
        self.start = first
        self.end = first
        self.product_sum = [0, 0]
        self.matched_sum = [0, 0]
        self.matched_count = 0
        self.formed = 0
        self.noise = 0
        self.power_sum = 0
        self.head = None
        self.lead = ([0, 0], 0)
        self.products = []

    def add_power(self, x_i, x_q):
        self.power += x_i * x_i + x_q * x_q

    def add_product(self, c, x_i, x_q, y_i, y_q):
        if self.shift is None:
            self.shift, self.mean = window_scale(self.power)
            self.threshold = match_threshold(self.mean, self.match_class)
        p_i, p_q = cp_product(x_i, x_q, y_i, y_q)
        self.formed += 1
        self.power_sum += cp_power(x_i, x_q, y_i, y_q)
        self.product_sum[0] += p_i
        self.product_sum[1] += p_q
        error = match_error(p_i, p_q, cp_power(x_i, x_q, y_i, y_q), self.shift, self.rotation)
        matched = error < self.threshold
        if matched:
            self.matched_sum[0] += p_i
            self.matched_sum[1] += p_q
            self.matched_count += 1
            self.noise += max(error, 0)

        # longest run of greatest score
        score = match_score(error, self.threshold)
        self.total += score
        if self.run < 0:
            self.run = 0
            self.run_start = c
        self.run += score
        if self.run > 0 and self.run >= self.best:
            self.best = self.run
            self.start = self.run_start
            self.end = c + 1
        self.products.append((c, p_i, p_q, error, matched))

        # sums up to the end of the first SEGMENT formed products and up to the start of the last SEGMENT
        if len(self.products) == SEGMENT:
            self.head = (list(self.product_sum), self.power_sum)
        if c < self.length - SEGMENT:
            self.lead = (list(self.product_sum), self.power_sum)

    def timing(self):
        """Timing error in whole samples: late by s when the run starts after the first formed product,
        early by the products after it.

        A run of score 0 or worth less than a quarter of the CP's products gives 0.
        """
        if self.best <= 0 or self.best < self.threshold * (self.length >> 2):
            return 0
        late = self.start if self.start > self.first else 0
        return late - (self.length - self.end)

    def late_unknown(self):
        """After an early move a run from the first formed product to the CP end says nothing of a
        carrier up to n0 samples late."""
        return self.first > 0 and self.start == self.first and self.end == self.length

    def decisive(self, samples):
        """Whether an estimate of two samples or more stands alone: the run reaches one end of the formed
        products and every product left out scores a full threshold against it."""
        one_side = self.start == self.first or self.end == self.length
        return abs(samples) >= 2 and one_side and self.best - self.total >= abs(samples) * self.threshold

    def matches(self):
        """Whether the symbol matches like a carrier: at least a quarter of the CP's products matched, and
        the window is loud enough (W of 2^10 or more) for the sums to carry an angle."""
        return self.matched_count >= self.length >> 2 and self.power >= 1 << 10

    def segment(self):
        """Sum and power of the first SEGMENT formed products when they are coherent, else of the last
        SEGMENT products when those are, else None. A carrier up to L - SEGMENT samples early keeps the
        first ones coherent and one up to L - SEGMENT samples late the last ones, whatever the rest hold.
        The test takes max + min / 2 for the magnitude (never below it, at most 1.118 times it) and asks
        for 2 |S| against 7/8 of the power."""
        tail = ([self.product_sum[0] - self.lead[0][0], self.product_sum[1] - self.lead[0][1]],
                self.power_sum - self.lead[1])
        for part in (self.head, tail):
            if part is None:
                continue
            (s_i, s_q), power = part
            a, b = abs(s_i), abs(s_q)
            estimate = max(a, b) + (min(a, b) >> 1)
            if power != 0 and 2 * estimate >= power - (power >> 3):
                return part
        return None

    def coherent_sums(self):
        """(sum, power) that the coherence test and the frequency of a symbol with few matched products
        take: a coherent segment, else S_A and P_S."""
        part = self.segment()
        if part is not None:
            return part
        return self.product_sum, self.power_sum

    def coherent(self):
        """Whether a symbol with few matched products still has a coherent sum, as a carrier with a large
        residual offset does: twice the CORDIC magnitude of the scaled sum reaches its power shifted alike,
        and W is 2^10 or more. Noise, whose products have random angles, does not."""
        if self.matched_count >= self.length >> 2 or self.power < 1 << 10:
            return False
        total, power = self.coherent_sums()
        if total == [0, 0]:
            return power == 0
        shift, (x, y) = scale24(total)
        return 2 * cordic(x, y)[0] >= power >> shift

    def frequency_kept(self):
        """Whether f may enter the frequency average: the symbol matches, and so did the one whose f gave
        its turn (the grid's first symbol counts as turned by a match)."""
        return self.matches() and self.turn_kept

    def frequency_exact(self):
        """Whether a kept f comes from a CP whose every formed product matched."""
        return self.frequency_kept() and self.matched_count == self.formed

    def frequency(self):
        """Angle of the matched products' sum, or, when fewer than a quarter of the CP's products matched,
        of the coherent segment's sum or else of all the products' sum, and 0 for a sum of 0; returns
        (shift, angle)."""
        total = self.matched_sum if self.matched_count >= self.length >> 2 else self.coherent_sums()[0]
        if total == [0, 0]:
            return 0, 0
        shift, (x, y) = scale24(total)
        return shift, cordic(x, y)[1]


def confirmed(samples, decisive, earlier):
    """Correction that becomes pending after a reference symbol that read samples (tau_s).

    A decisive one stands alone. Any other needs one of the last two readings before it, on the same
    grid alignment (earlier, the latest first), to lean the same way, and the one of smaller magnitude
    is taken. The result is clamped to -16..16.
    """
    if decisive:
        return clamp_move(samples)
    for last in earlier:
        if samples * last > 0:
            return clamp_move(samples if abs(samples) <= abs(last) else last)
    return 0


def clamp_move(samples):
    return max(-MAX_MOVE, min(MAX_MOVE, samples))


def trusted(samples, decisive, earlier):
    """Whether a reading stands for the carrier's delay on its own: decisive, or within one sample of the
    latest reading on the same grid alignment."""
    return decisive or (len(earlier) > 0 and abs(samples - earlier[0]) <= 1)


@dataclass
class CpResult:
    """CP synchronizer results of one symbol."""
    shift: int
    tau: int
    frequency: int
    correction: int
    decisive: bool
    match_class: int
    start: int
    end: int
    matched: int
    late_unknown: bool = False
    trusted: bool = False
    kept: bool = False
    matches: bool = False
    level: int = 0
    exact: bool = False
    turned: bool = False


def cp_results(tracker, earlier=()):
    """CP results (CpResult) of a symbol's tracker; earlier holds the readings on the same alignment."""
    samples = tracker.timing()
    tau = 16 * samples
    shift, frequency = tracker.frequency()
    decisive = tracker.decisive(samples)
    return CpResult(shift, tau, frequency, correction(tau), decisive, tracker.match_class,
                    tracker.start, tracker.end, tracker.matched_count, tracker.late_unknown(),
                    trusted(samples, decisive, list(earlier)) and not tracker.late_unknown(),
                    tracker.frequency_kept(), tracker.matches(), window_scale(tracker.power)[0],
                    tracker.frequency_exact(), tracker.turned)


# symbol grid and capture

@dataclass
class Descriptor:
    """Symbol descriptor, fixed at the symbol's capture start."""
    slot: int
    symbol: int
    number: int
    cp_long: bool
    window: int
    move: int
    delta: int
    grid_first: bool
    type: int
    mod: int
    comb_offset: int
    comb_code: int
    ref_start: int
    cell_id: int
    rb_mask: int
    nr_mode: bool
    meas: bool
    meas_first: bool
    meas_last: bool
    meas_index: int
    cp_start: int
    first: int

    @property
    def length(self):
        return LONG_CP if self.cp_long else SHORT_CP

    @property
    def reference(self):
        return self.type in (2, 3)

    @property
    def window_start(self):
        """Absolute sample index of the window's first sample (n = L - d)."""
        return self.cp_start + self.length - self.window


@dataclass
class CapturedSymbol:
    """A symbol at its hand-off: descriptor, buffer contents in location order, M0 and CP results."""
    descriptor: Descriptor
    buffer: int
    re: np.ndarray
    im: np.ndarray
    peak: int
    tracker: CpTracker
    cp: CpResult
    samples_i: np.ndarray
    samples_q: np.ndarray


class Frontend:
    """Sample-by-sample front end: grid, NCO, capture into buffers A and B, CP synchronizer.

    push() takes one valid sample and returns the symbol handed to the transform at it,
    or None. A measurement may begin only two symbols after the last one ended, which
    is where the model places the end of its dump.
    """

    def __init__(self):
        self.buffers = [(np.zeros(SIZE, dtype=np.int64), np.zeros(SIZE, dtype=np.int64)) for _ in range(2)]
        self.reset()

    def reset(self):
        """Core reset: the grid stops and the configuration returns to its reset values."""
        self.config = Config()
        self.start_request = False
        self.running = False
        self.phase = 0
        self.step = 0
        self.count = 0
        self.capture_sel = 0
        self.current = None
        self.next_boundary = None
        self.slot = 0
        self.symbol = 0
        self.number = 0
        self.grid_first = False
        self.pending_move = None
        self.arriving = None
        self.earlier = []
        self.last_reference_window = None
        self.armed = False
        self.armed_length = 1
        self.measurement = None
        self.free_from = 0
        self.rotation = (ROTATION_UNITY, 0)
        self.turn_kept = True
        self.turned = False
        self.match_class = MATCH_CLASS_START

    @property
    def measuring(self):
        """STATUS.running: from the measurement's first symbol start to its last symbol's record.

        The model makes the record at the hand-off, so a symbol still in capture counts.
        """
        if self.measurement is not None:
            return True
        return self.current is not None and self.current["descriptor"].meas_last

    def accept(self, config, start=False):
        """The core takes a new configuration (and arms a measurement when start is set)."""
        self.config = config
        if start:
            self.armed = True
            self.armed_length = config.measurement_length
        if config.run and not self.running:
            self.start_request = True
        if not config.run:
            self.start_request = False

    def push(self, i, q, frame=False):
        """One valid sample; returns a CapturedSymbol at a hand-off, else None."""
        now = self.count
        self.count += 1
        if not self.running and self.start_request and frame:
            self.start_grid(now)
        if self.running and now == self.next_boundary:
            self.begin_symbol(now)

        x_i, x_q = derotate(i, q, self.phase)
        self.phase = (self.phase + self.step) & PHASE_MASK

        handed = None
        if self.current is not None:
            handed = self.capture(now, x_i, x_q)
        return handed

    def start_grid(self, now):
        """The grid starts at a frame strobe: P clears and the first CP is FRAME.offset samples on."""
        self.running = True
        self.start_request = False
        self.phase = 0
        self.step = self.config.step
        self.next_boundary = now + self.config.frame_offset
        self.slot = 0
        self.symbol = 0
        self.number = 0
        self.grid_first = True
        self.pending_move = None
        self.arriving = None
        self.earlier = []
        self.last_reference_window = None
        self.measurement = None
        self.free_from = 0
        self.rotation = (ROTATION_UNITY, 0)
        self.turn_kept = True
        self.turned = False
        self.match_class = MATCH_CLASS_START

    def begin_symbol(self, now):
        """Symbol boundary: take the configuration, apply a pending move, set the descriptor."""
        config = self.config
        if not config.run:
            self.running = False
            self.next_boundary = None
            self.measurement = None
            return
        self.step = config.step
        row = config.symtab[7 * (self.slot % 2) + self.symbol]
        length = cp_length(self.symbol)
        advance = config.advance

        # grid move at a reference symbol
        move = 0
        if row.reference and config.track and self.pending_move is not None:
            move = self.pending_move
            self.pending_move = None
        if move != 0:
            self.earlier = []
        if self.arriving is not None:
            if move == 0:
                samples, decisive = self.arriving
                self.pending_move = confirmed(samples, decisive, self.earlier)
                self.earlier = [samples] + self.earlier[:CONFIRM_DEPTH - 1]
            self.arriving = None
        cp_start = now + move
        first = -move if move < 0 else 0

        # measurement sequencing
        if self.measurement is None and self.armed and row.reference and self.number >= self.free_from:
            self.armed = False
            self.measurement = [self.armed_length, 0]
        meas = self.measurement is not None
        meas_index = self.measurement[1] if meas else 0
        meas_first = meas and meas_index == 0
        meas_last = meas and meas_index == self.measurement[0] - 1
        if meas:
            self.measurement[1] += 1
            if meas_last:
                self.measurement = None
                self.free_from = self.number + 2

        window_start = cp_start + length - advance
        if row.reference:
            delta = 0
            self.last_reference_window = window_start
        elif self.last_reference_window is None:
            delta = 0
        else:
            delta = min(window_start - self.last_reference_window, MAX_DELTA)

        descriptor = Descriptor(slot=self.slot, symbol=self.symbol, number=self.number & 0xFFFF,
                                cp_long=length == LONG_CP, window=advance, move=move, delta=delta,
                                grid_first=self.grid_first, type=row.type, mod=row.mod,
                                comb_offset=row.offset, comb_code=config.comb_code,
                                ref_start=config.ref_start, cell_id=config.cell_id,
                                rb_mask=config.rb_mask, nr_mode=config.nr_mode, meas=meas,
                                meas_first=meas_first, meas_last=meas_last, meas_index=meas_index,
                                cp_start=cp_start, first=first)
        self.current = {
            "descriptor": descriptor,
            "samples_i": np.zeros(length + SIZE, dtype=np.int64),
            "samples_q": np.zeros(length + SIZE, dtype=np.int64),
            "tracker": CpTracker(length, first, self.rotation, self.match_class, self.turn_kept, self.turned),
            "peak": 0,
        }
        self.grid_first = False
        self.next_boundary = cp_start + length + SIZE
        self.number += 1
        self.symbol += 1
        if self.symbol == 7:
            self.symbol = 0
            self.slot = (self.slot + 1) % 20

    def capture(self, now, x_i, x_q):
        """Write a derotated sample to its location after forming its CP product."""
        symbol = self.current
        descriptor = symbol["descriptor"]
        n = now - descriptor.cp_start
        if n < descriptor.first:
            return None
        length = descriptor.length
        advance = descriptor.window
        re, im = self.buffers[self.capture_sel]
        loc = location(n, length, advance)
        symbol["samples_i"][n] = x_i
        symbol["samples_q"][n] = x_q

        # window power ahead of the products, then the CP read ahead of the write
        tracker = symbol["tracker"]
        if POWER_FIRST <= n < SIZE:
            tracker.add_power(x_i, x_q)
        c = n - SIZE
        if c >= descriptor.first:
            tracker.add_product(c, x_i, x_q, int(re[loc]), int(im[loc]))

        if n <= last_written(length, advance):
            re[loc] = x_i
            im[loc] = x_q
        if n >= length - advance and n <= last_written(length, advance):
            symbol["peak"] = max(symbol["peak"], abs(x_i), abs(x_q))

        if n < length + SIZE - 1:
            return None
        return self.hand_off(symbol)

    def hand_off(self, symbol):
        """Symbol end: CP results, the next symbol's match settings, the buffer to the transform, swap buffers."""
        descriptor = symbol["descriptor"]
        tracker = symbol["tracker"]
        result = cp_results(tracker, self.earlier)
        if tracker.matches() or tracker.coherent():
            self.rotation = cordic_rotate(result.frequency)
            self.turn_kept = tracker.matches()
            self.turned = True
            self.match_class = next_class(tracker.noise, tracker.matched_count, tracker.mean)
        else:
            # noise or a near-silent input says nothing of a carrier: the next symbol starts like the grid's first
            self.rotation = (ROTATION_UNITY, 0)
            self.turn_kept = True
            self.turned = False
            self.match_class = MATCH_CLASS_START
        if descriptor.reference and result.matches:
            self.arriving = (result.tau >> 4, result.decisive)
        re, im = self.buffers[self.capture_sel]
        captured = CapturedSymbol(descriptor=descriptor, buffer=self.capture_sel, re=re.copy(), im=im.copy(),
                                  peak=symbol["peak"], tracker=tracker, cp=result,
                                  samples_i=symbol["samples_i"], samples_q=symbol["samples_q"])
        self.capture_sel ^= 1
        self.current = None
        return captured
