"""Front end: NCO and derotator, symbol grid, capture, CP correlation and M0."""

from dataclasses import dataclass

import numpy as np

from .fft import SIZE, address, bank
from .registers import Config
from .tables import CORDIC_ATAN, NCO_SINE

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

def cp_product(x_i, x_q, y_i, y_q):
    """CP product x conj(y) of the later copy x and the stored sample y, full precision."""
    return x_i * y_i + x_q * y_q, x_q * y_i - x_i * y_q


def cp_power(x_i, x_q, y_i, y_q):
    """Power term |x|^2 + |y|^2 of one CP product's two samples."""
    return x_i * x_i + x_q * x_q + y_i * y_i + y_q * y_q


def cp_sums(samples_i, samples_q, length, first=0):
    """Early and late CP sums of one symbol's derotated samples n = 0..L+1023 (first = n0).

    Returns ((early_i, early_q), (late_i, late_q), product count, (early power, late power)).
    """
    early_i = early_q = late_i = late_q = 0
    early_power = late_power = 0
    count = 0
    for c in range(first, length):
        x_i, x_q = int(samples_i[c + SIZE]), int(samples_q[c + SIZE])
        y_i, y_q = int(samples_i[c]), int(samples_q[c])
        p_i, p_q = cp_product(x_i, x_q, y_i, y_q)
        if c < length // 2:
            early_i += p_i
            early_q += p_q
            early_power += cp_power(x_i, x_q, y_i, y_q)
        else:
            late_i += p_i
            late_q += p_q
            late_power += cp_power(x_i, x_q, y_i, y_q)
        count += 1
    return (early_i, early_q), (late_i, late_q), count, (early_power, late_power)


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


CORDIC_GAIN_INVERSE = 19898


def correlation(magnitude, shift, power):
    """Normalized correlation rho = floor(m 2^(k+16) / P), m the gain-corrected magnitude; 32,768 for a full match."""
    if power <= 0:
        return 0
    m = (magnitude * CORDIC_GAIN_INVERSE) >> 15
    return min(65535, (m << (shift + 16)) // power)


def timing_error(early_rho, late_rho, length):
    """Timing error tau in sixteenths of a sample from the two halves' normalized correlations."""
    return (length * (late_rho - early_rho)) >> 12


def correction(tau):
    """Grid correction in whole samples, (tau + 8) >> 4 clamped to -16..16."""
    return max(-MAX_MOVE, min(MAX_MOVE, (tau + 8) >> 4))


@dataclass
class CpResult:
    """CP synchronizer results of one symbol."""
    shift: int
    early_magnitude: int
    late_magnitude: int
    tau: int
    frequency: int
    correction: int


def cp_results(early, late, length, powers):
    """CP results (CpResult) from the early and late sums (each (I, Q)) and powers of a symbol."""
    total = (early[0] + late[0], early[1] + late[1])
    shift, (e_i, e_q, l_i, l_q, s_i, s_q) = scale24([*early, *late, *total])
    early_magnitude = cordic(e_i, e_q)[0]
    late_magnitude = cordic(l_i, l_q)[0]
    frequency = cordic(s_i, s_q)[1]
    early_rho = correlation(early_magnitude, shift, powers[0])
    late_rho = correlation(late_magnitude, shift, powers[1])
    tau = timing_error(early_rho, late_rho, length)
    return CpResult(shift, early_magnitude, late_magnitude, tau, frequency, correction(tau))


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
    early: tuple
    late: tuple
    products: int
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
        self.last_reference_window = None
        self.armed = False
        self.armed_length = 1
        self.measurement = None
        self.free_from = 0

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
        self.last_reference_window = None
        self.measurement = None

    def begin_symbol(self, now):
        """Symbol boundary: take the configuration, apply a pending move, set the descriptor."""
        config = self.config
        if not config.run:
            self.running = False
            self.next_boundary = None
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
        if self.arriving is not None:
            if move == 0:
                self.pending_move = self.arriving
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
            "early": [0, 0, 0],
            "late": [0, 0, 0],
            "products": 0,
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

        # CP read ahead of the write; products of CP samples before n0 are left out
        c = n - SIZE
        if c >= descriptor.first:
            p_i, p_q = cp_product(x_i, x_q, int(re[loc]), int(im[loc]))
            half = symbol["early"] if c < length // 2 else symbol["late"]
            half[0] += p_i
            half[1] += p_q
            half[2] += cp_power(x_i, x_q, int(re[loc]), int(im[loc]))
            symbol["products"] += 1

        if n <= last_written(length, advance):
            re[loc] = x_i
            im[loc] = x_q
        if n >= length - advance and n <= last_written(length, advance):
            symbol["peak"] = max(symbol["peak"], abs(x_i), abs(x_q))

        if n < length + SIZE - 1:
            return None
        return self.hand_off(symbol)

    def hand_off(self, symbol):
        """Symbol end: CP results, the buffer to the transform, swap buffers."""
        descriptor = symbol["descriptor"]
        early = tuple(symbol["early"][:2])
        late = tuple(symbol["late"][:2])
        powers = (symbol["early"][2], symbol["late"][2])
        result = cp_results(early, late, descriptor.length, powers)
        if descriptor.reference:
            self.arriving = result.correction
        re, im = self.buffers[self.capture_sel]
        captured = CapturedSymbol(descriptor=descriptor, buffer=self.capture_sel, re=re.copy(), im=im.copy(),
                                  peak=symbol["peak"], early=early, late=late, products=symbol["products"],
                                  cp=result, samples_i=symbol["samples_i"], samples_q=symbol["samples_q"])
        self.capture_sel ^= 1
        self.current = None
        return captured
