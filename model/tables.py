"""Constant tables shared by the reference model (Ogallala-EVM block plan, Conventions)."""

import math


def rnd(x):
    return math.floor(x + 0.5)


# twiddle table: W[e] turns by -2 pi e / 1024
TWIDDLE_COS = [rnd(32767 * math.cos(2 * math.pi * e / 1024)) for e in range(1024)]
TWIDDLE_SIN = [rnd(32767 * math.sin(2 * math.pi * e / 1024)) for e in range(1024)]

# NCO quarter-wave sine, 2,048 steps a turn
NCO_SINE = [rnd(32767 * math.sin(math.pi * i / 1024)) for i in range(513)]

# CORDIC arctangents in 65,536ths of a turn
CORDIC_ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

# smoothing divisors D[cnt] = round(32768 / cnt) for 1 to 9 estimates
SMOOTH_DIV = {n: rnd(32768 / n) for n in range(1, 10)}

# averaging weights G[n] = round(32768 / n)
AVERAGE_WEIGHT = [0] + [rnd(32768 / n) for n in range(1, 17)]

# interpolation fractions F[S][t] = round(32768 t / S)
INTERP_FRACTION = {s: [rnd(32768 * t / s) for t in range(s)] for s in (1, 2, 3, 6)}

COMB_SPACING = [1, 2, 3, 6]

# per modulation order: levels per axis, equalizer gain G_M, power scale A_M
LEVELS = [2, 4, 8, 16]
ORDER_GAIN = [5793, 12953, 26545, 53405]
POWER_SCALE = [32768, 6554, 1560, 386]

SQRT_HALF = 23170


def sat(x, bits=16):
    lo = -(1 << (bits - 1))
    hi = (1 << (bits - 1)) - 1
    return max(lo, min(hi, x))
