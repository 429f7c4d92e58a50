=======================
Ogallala-EVM block plan
=======================

Ogallala-EVM measures one 5 MHz LTE or NR downlink carrier for the small-cell
production test set. It takes complex baseband samples at 15.36 Msps from the
digital down-converter, removes the carrier offset, finds the symbol timing and
frequency error from the cyclic prefix, transforms each OFDM symbol with a
1,024-point radix-4 FFT, and then equalizes, slices and measures it. The results
are error-vector power per subcarrier and per symbol, and the power of the
carrier and both adjacent channels through the measurement filter. The chip
carries two copies, one per receive port, so the block is closed as one hard
macro, ``ogallala_evm``, on sky130hd.

The block is one flat level of about 38,000 cells and ten SRAM macros. The core
clock ``clk`` runs at 76.8 MHz (13.02 ns), five cycles per sample, and the APB
slave runs on its own 50 MHz clock ``pclk``. Ports, registers and result words
are specified in the interface document (Ogallala-EVM interface). This document
gives the function with every number that the reference model and the RTL must
share, then the clocking, the memories and their schedule, the unit interfaces
and the floorplan.

Signal processing
=================

Conventions
-----------

Samples and bins are complex words of two 16-bit two's-complement halves, I in
bits 15:0 and Q in bits 31:16. ``>>`` is an arithmetic shift right (a floor
division by a power of two). ``sat16(x)`` clamps to -32768..32767. ``round``
means ``floor(x + 0.5)``. A turn is split into 1,024 steps for the twiddle
table and into 65,536 steps for measured angles.

Two tables are used everywhere:

* the twiddle table, ``C[e] = round(32767 cos(2 pi e / 1024))`` and
  ``S[e] = round(32767 sin(2 pi e / 1024))`` for e = 0..1023. ``W[e]`` denotes
  the rotation by ``-2 pi e / 1024``, applied to a word (I, Q) as
  ``I' = sat16((I C[e] + Q S[e] + 2^14) >> 15)`` and
  ``Q' = sat16((Q C[e] - I S[e] + 2^14) >> 15)``, except that e = 0 passes the
  word unchanged. ``W*[e]`` is the rotation by ``+2 pi e / 1024`` (S negated),
  with the same rounding and the same bypass.
* the sine table of the NCO, ``Q[i] = round(32767 sin(pi i / 1024))`` for
  i = 0..512, a quarter wave of 2,048 steps a turn.

Frame and symbol grid
---------------------

A 10 ms frame holds 153,600 samples in 20 slots of 7,680. Each slot holds seven
symbols: symbol 0 has a cyclic prefix (CP) of L = 80 samples and symbols 1 to 6
have L = 72, each followed by the 1,024-sample body. ``smp_frame`` marks the
first sample of a frame.

The symbol grid starts at the first ``smp_frame`` after the core has accepted a
configuration with ``CTRL.run`` set while it was stopped. An ``APPLY`` without
``CTRL.run`` that the core takes before that strobe cancels the start. The
grid's first CP starts ``FRAME.offset`` samples after that sample (the sample
with ``smp_frame`` is sample 0). From there symbols follow back to back,
counting slot s = 0..19 and symbol l = 0..6. Later ``smp_frame`` pulses are
ignored while running. Clearing ``CTRL.run`` stops the grid at the next symbol
boundary.

Timing correction moves the grid. A reference symbol's correction is its
timing error in whole samples, clamped to -16..+16 (CP correlation), and it is
applied at the start of a later reference symbol when ``CTRL.track`` is set.
A positive correction (signal late) delays that symbol's CP start by the
correction: the samples in between are not captured. A negative correction
starts the symbol's capture at CP sample n0 = -correction instead of 0: the
first n0 CP samples are not captured and their CP products are left out. The
grid then continues from the moved symbol. A move is applied only at a
reference symbol, so that a reference symbol and the data symbols equalized
with its estimate share one alignment.

A reference symbol's reading tau_s is taken up when the next symbol starts,
and is dropped if that symbol itself started with a move (it was measured
before the move) or if it does not match (CP correlation), since a reading of
noise says nothing of the carrier. A decisive reading (CP correlation), which is always one of
two samples or more, then becomes pending as its correction, tau_s clamped to
-16..+16. Any other becomes pending only if one of the last two readings before
it, with no move since, has the same sign, and then the one of smaller
magnitude, clamped (the later reading when both have the same sign). Otherwise 0
becomes pending, and a correction of 0 counts as no move. A move and the grid
start clear the readings that are kept. The pending correction is applied and
cleared at the next reference symbol when ``CTRL.track`` is set; with tracking
off the latest value is kept.

A symbol start takes these steps in order. A grid start first clears the
kept readings, the pending correction and a reading not yet taken up. Then a
pending correction is applied, and then the previous reference symbol's
reading is taken up. The reading of the old grid's last symbol is therefore
never carried onto a new grid, even when that symbol is a reference symbol.

This rule keeps a lone misreading from moving the grid, such as the one sample
that 7 in 100 first symbols of a grid read for an aligned carrier at 5% EVM, or
an overestimate by two samples of a carrier one sample off, which would take
the grid further away. Over 50 seeds per offset (0, +-1, +-2, +-3, +-8 and +-16
samples, 0.5%, 2% and 5% EVM, LTE and NR, 30 symbols), and at 2% EVM with
residual offsets of 300 Hz, 1 kHz and 3 kHz, no move took the grid further from
the carrier, and the grid stood at the carrier's timing from the fifth
reference symbol on (the sixth at 1 kHz and more).

Every configuration field, the NCO step included, is taken where a symbol
begins on the grid: at the sample after the previous symbol's last sample (for
the grid's first symbol, at its CP start). With a positive correction that
sample begins the gap. After an early move it is the symbol's first captured
sample (CP sample n0), because the symbol's CP starts n0 samples earlier,
inside the previous symbol. The sample there is turned with the old phase,
then P adds the new step, which the samples of a gap therefore already use.
The symbol number counts every symbol from 0 at
the grid start and wraps at 16 bits. delta, the number of samples between the
last reference symbol's window start (CP start + L - d) and this symbol's,
saturates at 16,383 and is 0 before the grid's first reference symbol.

NCO and derotation
------------------

The 28-bit phase accumulator P is cleared at the sample that starts the grid
and adds ``NCO_STEP`` once per valid sample after rotating it. The step is the
carrier offset to remove, ``step = round(2^28 f / 15.36 MHz)`` as a signed
28-bit number. The sample is turned by ``-2 pi P / 2^28``. The phase index is
p = P[27:17] (2,048 steps), quadrant q = p[10:9] and r = p[8:0]:

=====  ===========  ===========
q      sin          cos
=====  ===========  ===========
0      Q[r]         Q[512 - r]
1      Q[512 - r]   -Q[r]
2      -Q[r]        -Q[512 - r]
3      -Q[512 - r]  Q[r]
=====  ===========  ===========

The derotated sample is ``I' = sat16((I cos + Q sin + 2^14) >> 15)`` and
``Q' = sat16((Q cos - I sin + 2^14) >> 15)``. The output saturates because a
45 degree turn of a full-scale word needs 1.41 times the range.

Capture
-------

Capture starts at the symbol's first CP sample (n = 0, or n0 after an early
move). Sample n of the symbol, counted from its CP start, is written to buffer
location ``(n - L + d) mod 1024``, where d is ``WINDOW.advance`` (0 to 16) as
it stood where the symbol began on the grid. Writing stops after the window's
last sample, n = L - d + 1023. The samples L - d + 1024 .. L + 1023 (the last
d of the body) are read for the CP correlation only. The buffer then holds the
FFT window, the body advanced by exactly d samples, whatever the CP length.

Location n (ten bits, five base-4 digits) lives in bank ``(n4 + n3 + n2 + n1 +
n0) mod 4`` at address ``n[9:2]``. A word holds I in bits 15:0 and Q in bits
31:16.

The capture also finds M0, the largest ``|I|`` or ``|Q|`` over the window
samples (n = L - d .. L - d + 1023), for the FFT's first shift.

From the sample port to the SRAM write the front end takes exactly seven
cycles: the input register takes the sample at clock edge 0, and the bank
macro writes it at edge 7. The stages are the input register, two multiply
stages, add with saturating round, the capture address stage, the bank
multiplexer and the SRAM pin register.

CP correlation
--------------

A CP sample equals its copy 1,024 samples later only where both belong to the
same symbol. A carrier T samples late against the grid therefore leaves the
first T products of the CP unmatched, since they pair the previous symbol's
tail with this symbol's body, and a carrier T samples early leaves the last T.
The CP synchronizer decides for every product whether it matches, finds the
run of matched products, and reads the timing error from the products outside
that run and the frequency error from the matched products.

While samples n = 512..1023 of the symbol arrive, which every capture
includes, the synchronizer sums their power ``W = sum (x_I^2 + x_Q^2)`` (41
bits). W sets the shift ``k = max(-10, b(W) - 20)``, with b(W) the number of
bits of W (the position of its leading one plus one, 0 for W = 0), and the
scaled mean power ``P' = W >> (9 + k)``, which lies in 1,024..2,047 for any W
of 2^10 or more. Here and below a shift right by a negative amount is a shift
left.

For every CP sample c = n0..L-1, when its copy n = c + 1024 arrives, the
derotated sample x = x[c + 1024] and the stored y = x[c] (read on port 1 from
the same location before the copy may overwrite it) form

    p_I = x_I y_I + x_Q y_Q,    p_Q = x_Q y_I - x_I y_Q,    P = x_I^2 + x_Q^2 + y_I^2 + y_Q^2

at full precision. Every product adds into S_A, and its match error is

    e = min(P >> k, 2^17 - 1) - 2 ((u C_f + v S_f) >> 14),    u = sat16(p_I >> k),
                                                             v = sat16(p_Q >> k)

that is ``|x - y exp(i theta)|^2`` in units of 2^k, where (C_f, S_f), about
16384 (cos theta, sin theta), turns the stored sample by the frequency error
theta of the symbol before (see below). With the threshold ``th = (lambda P')
>> 5`` of the symbol's match class lambda = 1..4, the product matches when
e < th, and it scores ``w = th - min(max(e, 0), 2 th)``, from -th to th. A
matched product adds into S_M, the count m and the noise sum
``N = sum max(e, 0)``. S_A and S_M are 40-bit accumulators for I and Q.

e is a 19-bit signed number. P >> k saturates because at k = -10 a loud tail
of the previous symbol against a quiet window would reach 2^42. The second
term stays under 93,000, which leaves a saturated e over 38,000, far above the
largest 2 th of 510, and the saturation changes no decision.

In CP order the synchronizer keeps the run of products with the greatest
score. It holds a running sum r with its start a, the best sum B with its run
[s, t), and the total score Q. All start at 0, with a = s = t = n0. For each
product Q adds w. If r < 0, r restarts at 0 with a = c. Then r adds w, and if
r > 0 and r >= B, B takes r with s = a and t = c + 1. A run restarts only on a
negative sum, and a later end replaces an equal sum. Within one run a tie
therefore keeps the longer run, and of two separate runs with equal sums the
later one is kept. At the symbol end the synchronizer finds:

* the timing error in whole samples, ``tau_s = s' - (L - t)`` with s' = s when
  the run starts after the first formed product (s > n0) and s' = 0
  otherwise, or 0 when ``B = 0`` or ``B < th (L >> 2)``, a run worth less than
  a quarter of the CP. A late signal gives a positive tau_s. The record's tau
  is ``16 tau_s``, in sixteenths of a sample, and the correction is tau_s
  clamped to -16..+16;
* whether tau_s is decisive: ``|tau_s| >= 2``, the run reaches one end of the
  formed products (s = n0 or t = L, because a carrier cannot be both late and
  early), and every product left out of the run scores a full threshold
  against it, ``B - Q >= |tau_s| th``;
* whether the late side is unknown, which holds after an early move when the
  run covers every formed product (n0 > 0, s = n0 and t = L);
* whether tau_s is trusted: decisive, or within one sample of the latest
  reading kept with no move since (Frame and symbol grid), and never when the
  late side is unknown;
* the frequency error f, the angle of S_M when at least ``L >> 2`` products
  matched, and otherwise of the coherent segment (below) or, without one, of
  S_A, in 65,536ths of a turn per 1,024 samples
  (signed 16 bits). The smallest shift that brings both parts of the sum
  within -2^22..2^22 - 1 is applied, and the CORDIC below gives the angle, or
  f = 0 for a sum of 0. A residual offset f_r gives
  ``65536 f_r 1024 / 15.36 MHz``;
* whether the symbol matches: at least ``L >> 2`` products matched and
  ``W >= 2^10`` (k above -10). Only a symbol that matches gives a reading
  (Frame and symbol grid) or a valid estimate (Channel estimate);
* whether the symbol is coherent, for a symbol with fewer than ``L >> 2``
  matched products and ``W >= 2^10``: ``2 M >= P_S >> j``, with M the
  CORDIC's magnitude of the sum after its scaling shift j (M = 0 and j = 0 for
  a sum of 0) and P_S the sum of P over the same products. The sum is that of
  the coherent segment, or S_A over the formed products without one;
* whether f is kept for the frequency average: the symbol matches, and so did
  the symbol whose f gave its turn. The grid's first symbol counts as turned
  by a symbol that matched;
* whether a kept f is exact: every product formed for the symbol matched;
* whether the symbol was turned: its products were turned by the f of the
  symbol before, not by the unity turn that the grid start and a symbol of
  noise leave;
* the next symbol's match class: lambda = 4 when m = 0, else 1 plus the number
  of steps q of 3, 7 and 11 for which ``512 N >= q m P'``;
* the next symbol's turn (C_f, S_f), by the CORDIC in rotating mode from f.

The synchronizer also keeps two segments of 24 products: the head, the first
24 formed products, and the tail, the products c = L - 24..L - 1. Each holds
its own sums S and P. A segment is coherent when its P is not 0 and
``2 (max(|S_I|, |S_Q|) + (min(|S_I|, |S_Q|) >> 1)) >= P - (P >> 3)``. For a
symbol with fewer than ``L >> 2`` matched products the head, when coherent,
or else the tail, when coherent, is the coherent segment.

The grid's first symbol is taken with lambda = 2 and (C_f, S_f) = (16384, 0),
and so is every symbol after one that neither matches nor is coherent.
Such a symbol counts as turned by a symbol that matched.

The CORDIC (vectoring mode, 16 iterations) takes a 24-bit (x, y). If x < 0 it
starts from (-x, -y) with z = 32768, else with z = 0. Iteration i = 0..15 uses
the old x and y: if y >= 0, ``x += y >> i``, ``y -= x >> i``, ``z += A[i]``;
else ``x -= y >> i``, ``y += x >> i``, ``z -= A[i]``, with
``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0``.
The magnitude is the final x (1.6468 times the true one, up to 9.8 million, so
x and y are kept in 26 bits) and the angle is z as a signed 16-bit number. In
rotating mode it starts from x = 9949 (2^14 over the CORDIC gain), y = 0 and
z = f, or, when ``|f| > 16384``, from x = -9949 with z = f - 32768 for a positive
f and z = f + 32768 for a negative one. Iteration i then goes by the sign of z:
if z >= 0, ``x -= y >> i``, ``y += x >> i``, ``z -= A[i]``; else
``x += y >> i``, ``y -= x >> i``, ``z += A[i]``. C_f and S_f are the final x
and y, within 11 of 16384 cos f and 16384 sin f (10.54 at f = 155).

We decide on every product because a sum of CP products measures a share of
power, not a number of samples. With 300 of 1,024 subcarriers the samples are
correlated over about 3.4 samples, so half a CP holds only about 11
independent ones, and the share of power carried by one to three samples
varies severalfold. Normalizing each product by its own power first still
leaves about 1.2 samples rms at 2 samples off and 3.9 at 16, because the
products of a few unmatched samples add up almost coherently. The threshold follows the mean power rather than each product's
own, so that a weak matched product, which noise dominates, still matches.
The class follows the noise: N over m estimates twice the noise power, and
the steps choose a threshold of about four to six times that, class 1 for a
carrier up to about 2.9% EVM, class 2 up to 4.5% and class 3 up to 5.6%. The
turn matters because a residual offset turns every matched product, by 7
degrees at 300 Hz, which lifts e of the strongest samples over the threshold.
S_A stands in for S_M when few products match, as on the grid's first symbol
with a large residual offset, so that the next symbol's turn is still right.
Such a symbol does not match, and its f is not kept for the frequency average
(Common phase error). The symbol after it is not kept either, because under a
wrong turn the products that still match are mostly those whose noise lies
along it, so S_M leans toward the turn. The cost is one symbol of delay: after
a grid start with about 1 kHz of residual offset, where the first symbol does
not match, the second is not kept, and a data symbol between them is predicted
from an empty F_avg.

A carrier T samples early keeps only its first L - T products coherent, and
one T samples late its last L - T. Over all the formed products S_A then holds
(L - T) / L of ``P_S / 2``, which falls under the 0.61 of the test below once
T passes 28 at L = 72. Under the unity turn with 1.2 to 1.5 kHz of residual
offset its products turn by 28 to 36 degrees and few of them match, so a
carrier 45 to 48 samples early with such an offset never matched, gave no
reading and left the estimate invalid. The shortest CP keeps 24 coherent
products at the range's 48 samples, so the head of a carrier up to 48 samples
early and the tail of one up to 48 samples late are coherent, and their angle
is the carrier's own, while the unmatched products pull the angle of S_A
away from it. The magnitude estimate ``max + min / 2`` lies between |S| and
1.118 |S|, so a segment passes at |S| of 0.78 to 0.88 of ``P / 2``. A carrier
keeps about ``1 / (1 + EVM^2)`` of it, above 0.99 up to 10% EVM.

Receiver noise without a carrier also matches few products, but its products
have random angles, so its S_A is not coherent. In the model ``|S_A|`` is on
average a tenth of ``P_S / 2`` for white noise and a fifth for noise of the
carrier's bandwidth (at most 0.46 over 60 symbols), while the unturned first
symbol of a carrier at 1 or 3 kHz keeps all of it. The test asks for 0.61
(2 M against P_S, with the CORDIC gain of 1.65). Over 24 products noise comes
closer, and the segment test asks for more. In the model's check of segments
(``segment_noise``) no head or tail of white noise passed in 3,000 symbols,
and 5 and 7 in 3,000 of noise of the carrier's bandwidth did. A
symbol of noise therefore rarely passes its random turn or the loose match
class of its few matches to the next symbol, which may be the carrier's first.
Taken with them, the first reference symbol of a carrier 16 samples late after
noise misread its delay by up to ten samples in 5 of 48 model runs. An input
quieter than ``W = 2^10`` (a mean power of 2, about 1 LSB rms on I and on Q)
can match well, since zeros match zeros, but its sums are too small for the
CORDIC. One LSB every 64 samples gives ``S_M = (1, 0)`` and an angle of
-1,798, so such a symbol neither matches nor counts as coherent.

A late carrier leaves every product before its own start unmatched, formed or
not, which is why a run that starts after the first formed product reads s and
not s - n0. After an early move of 16, a carrier 20 samples late against the
moved grid thus reads 20 from 4 unmatched products. With so few of them left
out such a reading is never decisive, and it has to be confirmed before it
moves the grid. A carrier up to n0 samples late leaves no formed product
unmatched and reads 0 with its late side unknown, and the back end then takes
the stored delay carried over the move (Back-end input scaling). A silent
input has W = 0, th = 0 and B = 0, and reads 0 without a decision, as does any
input quiet enough that ``lambda P' < 32``.

Two cases still misread, and no threshold removes them. Unmatched products
whose two samples both lie in a deep fade of the OFDM envelope score as
matched ones, and at 5% EVM the noise of a matched product at the run's end
now and then passes the threshold. Over 50 seeds per offset (every offset
from -20 to +20 samples and every fourth out to +-36), two reference symbols
each (symbols 0 and 4), in LTE and NR mode and from QPSK to 256-QAM, the model
reads:

=========  ==============================  ============================
EVM        more than one sample off        of them on the grid's first
                                           symbol
=========  ==============================  ============================
0.5%       34 of 9,800 (0.35%)             29
2%         36 of 9,800 (0.37%)             27
5%         157 of 9,800 (1.6%)             73
=========  ==============================  ============================

An aligned carrier reads 0 on every reference symbol at 0.5% and 2% EVM. At
5% EVM, 7 of 100 first symbols of a grid read it one sample off, which the
rule for small moves (Frame and symbol grid) keeps from moving the grid. The
grid's first symbol misreads most because its class is not yet fitted to the
noise and it has no turn. At 2% EVM it holds up to a residual offset of about
150 Hz (0.4% of first symbols more than one sample off), misreads 4.4% at
300 Hz and gives no estimate (0) at 1 kHz, while the later symbols stay at
0.1% at 1 and 3 kHz. The range extends to +-48 samples (0.8% off at 0.5% and
2% EVM). Beyond that the run grows too short.

FFT
---

The transform is an in-place radix-4 decimation-in-frequency FFT of five stages
of 256 butterflies. Stage s = 0..4 works on digit p = 4 - s. Its butterflies
take the four locations ``b 4^(p+1) + j + k 4^p`` (k = 0..3) for block b =
0..4^s - 1 and j = 0..4^p - 1. With inputs x0..x3:

====  ==========================  ==========================
k     I                           Q
====  ==========================  ==========================
0     x0I + x1I + x2I + x3I       x0Q + x1Q + x2Q + x3Q
1     x0I + x1Q - x2I - x3Q       x0Q - x1I - x2Q + x3I
2     x0I - x1I + x2I - x3I       x0Q - x1Q + x2Q - x3Q
3     x0I - x1Q - x2I + x3Q       x0Q + x1I - x2Q - x3I
====  ==========================  ==========================

Output k is then multiplied by the twiddle with index e = (j k 4^s) mod 1024:
``P_I = X_I C[e] + X_Q S[e]`` and ``P_Q = X_Q C[e] - X_I S[e]``; for e = 0,
P = X 2^15 exactly. The result is ``sat16((P + 2^(14 + sh)) >> (15 + sh))``,
written back to the location that point k came from.

Block floating point sets the shift sh of each stage from M, the largest
``|I|`` or ``|Q|`` at the stage's input: M0 from the capture for stage 0, and
for later stages the largest over all outputs written by the stage before.
sh = 0 if M < 4096, 1 if M < 8192, 2 if M < 16384, else 3. A radix-4 stage can
grow a component by 4 times the square root of 2, so sh = 3 keeps every case in
range. The symbol's exponent E is the sum of the five shifts (0 to 15): bin
values times 2^E equal the unscaled DFT.

Every bank has one read and one write per cycle, and the four points of a
butterfly always lie in four different banks. The order of butterflies within
a stage is free. A stage starts only after the last write of the stage before.
After the fifth stage, bin k lies at location ``digitrev(k)`` (the five base-4
digits reversed), in bank (digit sum of k) mod 4 at address
``digitrev(k)[9:2]``. The bins 4m to 4m+3 always lie in four different banks.

``TWIDDLE_MULTIPLIERS`` (1 to 3) sets the number of complex twiddle
multipliers. With 3 a butterfly issues every cycle (1,280 cycles a transform);
with 2, two butterflies every three cycles (1,920); with 1, one every three
cycles (3,840). The butterfly pipeline drains at each stage end.

Subcarriers and channels
------------------------

The carrier's 300 subcarriers m = 0..299 run from the lowest frequency up. In
LTE mode (``CTRL.nr_mode`` = 0) the DC bin is skipped: m < 150 maps to bin
k = m - 150 and m >= 150 to k = m - 149. In NR mode k = m - 150. A negative k
is bin k + 1024 of the FFT. The adjacent channels are 300 bins centred 333 bins
(4.995 MHz) below and above: position i = 0..299 is bin ``541 + i`` (lower) and
``183 + i`` (upper). The carrier's position i is subcarrier i.

Element map
-----------

Every symbol takes its row of the symbol table by its place in the subframe,
``t = 7 (s mod 2) + l``. The row gives the symbol type, the modulation order of
its data elements and its comb offset v. With the comb spacing S (1, 2, 3 or
6, the only values that the two-bit code in ``REF`` selects), subcarrier m is
a reference element of a reference symbol if ``m mod S = v mod S``. A data
element is a subcarrier of an allocated resource block (``RB_MASK`` bit
``m div 12``) that is not a reference element, on a symbol of type data or
reference-and-data. All other elements are excluded.

=====  =====================  ====================  ==============
type   name                   reference elements    data elements
=====  =====================  ====================  ==============
0      excluded               none                  none
1      data                   none                  allocated RBs
2      reference and data     comb                  allocated RBs
3      reference only         comb                  none
=====  =====================  ====================  ==============

Modulation orders 0 to 3 are QPSK, 16-QAM, 64-QAM and 256-QAM.

Reference sequence
------------------

The reference elements carry the LTE cell-specific QPSK sequence. The Gold
sequence c(n) = x1(n + 1600) xor x2(n + 1600) has
``x1(n+31) = x1(n+3) xor x1(n)`` with x1 starting at 1 (bit 0 set) and
``x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)`` starting at
``cinit = (2^10 (7 (s + 1) + l + 1) (2 N + 1) + 2 N + 1) mod 2^31``, with N
the cell identity (``REF.cell_id``). Reference element j of the symbol
(counted from the lowest subcarrier) carries
``r_j = ((1 - 2 c(2(j + m0))) + i (1 - 2 c(2(j + m0) + 1))) / sqrt 2``, where m0
is ``REF.start`` (85 for the LTE cell-specific reference signal at 25
resource blocks).

Back-end input scaling
----------------------

Every in-band bin Y of a symbol is first turned back by the window's known
ramp and by the carrier's delay: ``Y_r = W*[(k (d + D)) mod 1024] Y`` with k
the signed bin, d the symbol's window advance and D the carrier's delay in
whole samples. Every symbol without reference elements takes D_H, the delay
of the stored estimate. A reference symbol takes its own timing error tau_s
(CP correlation) or the prediction ``D_p = D_H - mv``, the stored delay
carried over the move mv applied at the symbol's start. The table compares
tau_s with D_p as it is, and D_p is limited to -60..60 where it is taken:

=========================================================  ==========
reference symbol                                           D
=========================================================  ==========
estimate not valid                                         tau_s
D_H unconfirmed and ``|tau_s - D_p| > 1``                  tau_s
late side unknown                                          D_p
tau_s trusted, or ``|tau_s - D_p| <= 1``                   tau_s
any other reading                                          D_p
=========================================================  ==========

A window that starts d + D samples before the carrier's body multiplies bin k
by ``exp(-2 pi i k (d + D) / 1024)``, and the turn removes it. Stored
estimates are kept in this delay-free form.

D_H is unconfirmed when the reference symbol that stored it took tau_s with
no valid estimate and a reading that was not trusted, and such a symbol
restarts the estimate when its reading lies more than a sample from D_p
(Channel estimate). The first reading after a grid start or after noise is
such a reading. An aligned carrier that switches on inside a reference
symbol's CP makes that symbol read the switch-on point as a delay, and the
next reference symbol's own reading then replaces it instead of losing to
the prediction.

A reading off by delta samples leaves a slope of delta samples in the new
estimate, which smoothing bears only in part: at comb spacing 6 the mean of
nine references keeps 0.96 of the magnitude at delta = 3 and 0.89 at 5. A
reading that neither the prediction nor the previous reading confirms
therefore gives way to the prediction. When the prediction is the one that is
wrong, as after a move that overshot, the next reading that agrees with its
predecessor is trusted, so a wrong prediction stands for at most two
reference symbols.

The channel memory keeps the estimate's exponent E_H. A bin of a symbol with
exponent E is brought to that scale by ``align(Y, E - E_H)``: a shift left by a
positive difference (saturating to 16 bits) or right by a negative one with
rounding, ``(Y + 2^(n-1)) >> n`` then ``sat16``.

Channel estimate
----------------

A reference symbol gives one raw estimate per reference element j at
subcarrier m_j. With sign bits a = c(2(j+m0)) and b = c(2(j+m0)+1) (1 for -1),
``u = +-Y_I +- Y_Q`` and ``v = +-Y_Q -+ Y_I`` form Y times the conjugate of
(+-1 +- i) and ``h_j = sat16((u 23170 + 2^14) >> 15)`` (likewise v), so that
h_j = Y conj(r_j) for Y = Y_r at the symbol's own exponent.

The N raw estimates are smoothed over nine neighbours. Reference j takes the
nine references centred on ``g = min(max(j, 4), N - 5)``:

    hs_j = sat16((D9 sum_{n=g-4}^{g+4} h_n
                  + 546 (j - g) sum_{n=g-4}^{g+4} (n - g) h_n + 2^14) >> 15)

with ``D9 = round(32768 / 9) = 3641`` and ``546 = round(32768 / 60)``, 60 being
the sum of (n - g)^2. Away from the band edges g = j and hs_j is the mean of
its nine neighbours. Within four references of either edge, hs_j lies on the
least-squares line through the nine references at that edge. That line keeps
a residual phase slope, a delay of part of a sample, from turning the edge
estimates, whereas a mean of the references that exist there would take the
phase of their centroid, up to two references away. The lower edge needs the
first nine raw estimates before its first smoothed one.

Smoothing keeps the estimation noise of a single reference symbol low enough
that even the first reference symbol of a measurement adds under 10% to a
measured EVM at comb spacing 6. Over 50 seeds at 3% EVM a single reference
symbol reads 7.7% high with nine neighbours, 9.0% with seven and 11.1% with
five (each with its own edge line). The cost is a bias on a strongly
frequency-selective channel, which a conducted test connection does not
have.

Subcarriers between references are interpolated linearly. For m between the
references at m_a and m_b = m_a + S, with t = m - m_a,
``H_new = hs_a + ((hs_b - hs_a) F[S][t] + 2^14) >> 15`` and
``F[S][t] = round(32768 t / S)``. Subcarriers below the first reference or
above the last take the nearest reference's value.

The estimates are averaged over the reference symbols of a measurement. Before
the average, the stored estimate is turned onto the new symbol: by the grid
move mv applied at this symbol's start, by the change of delay from D_H to the
symbol's D, and by the common phase error phi measured against it in the
pilot pass, ``H_old' = W*[(k (mv + D - D_H) + phi_1024) mod 1024] H_st`` with
``phi_1024 = ((phi + 32) >> 6) mod 1024``, and it is brought to the new
symbol's exponent, ``align(H_old', E_H - E)``. The n-th reference symbol since
the average restarted then stores
``H_st = H_old' + (((H_new - H_old') G[min(n, 16)] + 2^14) >> 15)`` with
``G[n] = round(32768 / n)``; the first (n = 1) stores H_new. The new exponent
E_H is the symbol's E and the new delay D_H its D. The average restarts at the
start of a measurement, at a core reset and when the grid starts, and n
saturates at 16. Word 450 of the channel memory holds E_H in bits 3:0, n in
bits 15:8, the valid flag in bit 16 and D_H in bits 31:24 (signed). A core
reset and a grid start make the estimate invalid, and the passes of the next
reference symbol that matches (CP correlation) make it valid. A reference
symbol that does not match, such as one of receiver noise before the carrier,
stores its estimate but leaves it invalid (bit 16 of word 450 reads 0), and the
next reference symbol restarts the average and takes D = tau_s. A reference
symbol whose window shift k (CP correlation) lies 4 or more above that of the
reference symbol before it is taken as if the estimate were invalid: it takes
D = tau_s, has no pilot pass and restarts the average. A DC offset or a spur
matches like a carrier, and a carrier that appears over it has nothing to do
with its estimate or delay. A reference symbol whose stored delay D_H is
unconfirmed (Back-end input scaling) and whose reading lies more than a
sample from D_p is taken the same way. A fall of k does not count, because the first
reference symbol of a carrier that steps down by 12 dB can misread its delay,
which the estimate's prediction then rightly overrules. The back end reads E_H and D_H
from word 450 at every hand-off. n and the valid flag there
are only copies, and writing them changes nothing.

The back end takes a grid start with the grid's first symbol, in symbol order:
that symbol's passes restart the average and clear the valid flag before they
begin. The passes of the old grid's last symbol can still run after the new
grid has started (an estimate pass ends up to about 4,450 cycles after the
symbol), and they finish as the old grid's. The new grid's first reference
symbol then has no pilot pass and reports phi = 0, stores its own estimate
(n = 1) and takes D = tau_s, because the jump of the grid is not part of mv.
Data symbols of the new grid before it are equalized with the memory as it
stands, and their records show the estimate invalid.

Because each estimate is taken at its own delay and the turn carries the
difference exactly, a timing error that is off by a sample or changes from one
reference symbol to the next leaves only a residual slope for smoothing to
bear. With tracking off, a 16-QAM carrier at 2% EVM measured over 14 symbols
(50 seeds per offset) reads as follows against the noise alone:

=========================  ==========================  ========================
carrier against the grid   measured / true EVM (rms)   worst single measurement
=========================  ==========================  ========================
on the grid                1.065                       1.207
1 to 3 samples late        1.057 to 1.063              1.199
1 to 3 samples early       1.068 to 1.071              1.194
5 and 8 samples late       1.063, 1.060                1.168
5 and 8 samples early      1.069, 1.068                1.218
=========================  ==========================  ========================

What remains is the estimation noise of the measurement's first reference
symbols, the same on and off the grid.

Common phase error
------------------

On a reference symbol with a valid stored estimate, the pilot pass takes the
common phase error phi (65,536ths of a turn) as the angle of
``Z = sum_j h_j conj(H_st'(m_j))`` over the used pilots, where H_st' is the
stored estimate turned by the move and the change of delay,
``W*[(k (mv + D - D_H)) mod 1024] H_st``. It uses every reference element at
comb spacing 3 or 6, every second at spacing 2 and every third at spacing 1
(j mod q = 0), so at most 100. Z is scaled into 24 bits like the matched CP
sum and its angle is taken by the CORDIC. The data elements of a reference
symbol are equalized with the updated estimate and are not turned further.

A symbol without reference elements has no pilots. Its phase is predicted from
the averaged CP frequency error F_avg: ``phi = (F_avg delta) >> 10``, with
delta the number of samples from the last reference symbol's window start to
this symbol's. F_avg averages only the CP frequency errors that are kept (CP
correlation), so that symbols of noise before the carrier appears, or between
its bursts, leave it alone. The grid start empties F_avg and sets it to 0. The
first kept f after that loads it, and so does a kept f whose symbol's window
shift k (CP correlation) lies above the level L_F, the highest k of the kept f
since F_avg was last loaded. A load sets L_F to the symbol's k. The next two
kept f add ``(f - F_avg) >> 1`` and ``(f - F_avg) >> 2``, and every later one
``(f - F_avg) >> 3``, each before that symbol's prediction, and each raises
L_F to its k if that is higher. The first four kept f after a load are so
weighted 0.33, 0.33, 0.22 and 0.12 rather than 0.67, 0.10, 0.11 and 0.12,
and a fresh average settles within a few symbols. A symbol whose f is not
kept leaves F_avg as it stands. Until the first kept f the predicted phase is
0.

A measurement's first symbol, a reference symbol of the carrier it measures,
also loads F_avg when its kept f is exact (every CP product formed for it
matched) and ``RB_MASK`` allocates 12 or more resource blocks, or when the f
lies 1,024 (about 234 Hz) or more from F_avg and the symbol's products were
turned by the f of the symbol before it.

A DC offset or a spur matches its CP like a carrier, so its f (0 for DC, or
for a tone at a multiple of 15 kHz, and whatever the tone's offset otherwise)
is kept. A carrier that takes over from it need not be much louder. With a
reload only at a rise of k by 2 and eighths throughout, a carrier 2 to 4 dB
above a DC offset or a spur before it read 1.2 times its true EVM after DC and
10 times after a spur at -100 or +20 kHz, measured from symbol 11 (model check
``near_level_carrier`` under ``--break``). Such a carrier raises k by 1, or,
where the offset's window shift reached the carrier's, not at all. A rise of 1
now reloads F_avg, and where no level rose, the measurement's first symbol
does. A clean carrier's f is exact, and after a spur a noisier carrier's f
lies far from F_avg. The f of a carrier with few resource blocks scatters by
hundreds from symbol to symbol (about 500, or 115 Hz, with one block), exact
or not, so its long average is worth more than the first symbol's f. A
reload at every measurement's first symbol took a carrier with one block at
5% EVM from 1.33 to 1.51 times its ideal EVM, and a reload from an exact f
took one at 2% EVM from 1.31 to 1.76, and carriers with 3 to 8 blocks from
1.07 to 1.16 to 1.11 to 1.31. With 12 blocks the exact reload reads 1.08,
with 20 blocks 1.06, at 2% EVM. The count cannot tell a narrow carrier from a
measurement of a few blocks of a full one, so there a DC offset at the
carrier's window shift still reaches the measurement (Ogallala-EVM design
review, row J10). A carrier that resumes after a symbol of noise is taken with
the unity turn, and at 1 kHz or more of offset its f falls well short of the
offset when some of its products fail to match (2,832 against 4,369 at 1 kHz),
so only a turned f counts as far off. Reloads from such an f read 1.15 times the EVM of a 5%
carrier at 1 kHz measured from the symbol after the gap. A carrier at -20 dBFS over
18.5 LSB of DC offset raises k by about 15, while a steady carrier's window
power varies by a few percent from symbol to symbol. Only a rise above the
highest level counts. A partly allocated carrier, whose data symbols can be
far quieter than its reference and control symbols, then loads F_avg once,
from a loud symbol, or once more where its window power first crosses to a
higher k. Measured against the last kept f instead, a carrier with one
resource block reloaded F_avg from a single reference symbol at each of them,
and a fall in level followed by a rise would reload it from the noisy f of a
weak symbol. F_avg is a signed 16-bit
angle, and the difference f - F_avg wraps to 16 bits before the shift, so that an average
near half a turn follows f across the wrap (F_avg = 32,700 and f = -32,700
give 32,717). The predicted phi wraps to 16 bits. Its data elements are turned
by ``W[phi_1024]`` after equalization. A reference symbol without a valid
estimate reports phi = 0. Since f counts only matched products, a carrier
off the grid leaves F_avg and the predicted phase where they are on the grid.

Equalizer, slicer and error power
---------------------------------

Each data element of the data pass goes through these steps, with Y the bin
after ramp removal and ``align(Y_r, E - E_H)``, and H the stored estimate:

1. ``Z = Y conj(H)`` (``Z_I = Y_I H_I + Y_Q H_Q``, ``Z_Q = Y_Q H_I - Y_I H_Q``)
   and ``P = H_I^2 + H_Q^2``.
2. Reciprocal: b is the position of P's leading one (P = 0 makes the
   equalized element 0), ``mf = (P << (31 - b)) >> 16`` (32768..65535) and
   ``rm = floor(2^30 / mf)``.
3. Order gain: ``K = (rm G_M) >> 15`` with G_M = 5793, 12953, 26545, 53405 for
   QPSK, 16-, 64- and 256-QAM (4096 times the square root of 2, 10, 42, 170).
4. ``Z' = sat18(Z >> max(0, b - 12))`` and the equalized element
   ``X = sat16((Z' K + 2^(h-1)) >> h)`` with ``h = 4 + min(b, 12)``. The
   constellation points then lie on odd multiples of 256.
5. On a symbol without reference elements, ``X = W[phi_1024] X``.
6. Slicer, per axis: ``d = clamp(2 (X >> 9) + 1, -(R - 1), R - 1)`` with R = 2,
   4, 8, 16 levels, and the ideal point is ``256 d``.
7. ``err = ((e_I^2 + e_Q^2) A_M) >> 8`` with e = X - 256 d, and
   ``ref = ((d_I^2 + d_Q^2) A_M) << 8``, with A_M = 32768, 6554, 1560, 386.
   Both are in 2^-24 of the constellation's mean power. A coarser unit
   (2^-16) read errors below 0.4% as 0.

The symbol's error power ERR and reference power REF are the sums over its
data elements (48 bits), 0 on a symbol without data elements. Per-symbol EVM is ``sqrt(ERR / REF)``. The
block's own arithmetic reads about 0.04% EVM on a clean 256-QAM carrier in
the model (check ``datapath``: 0.035% at -15 dBFS, 0.037% at full scale from
the records), and it adds in quadrature to the carrier's own EVM. During a
measurement, the accumulator of each subcarrier adds the element's err
(saturating at 2^32 - 1). On the measurement's first symbol every subcarrier is
written rather than added (err, saturated the same way, or 0 where the
element is not data), so no clearing
pass is needed and no value from an earlier measurement survives.

Adjacent channel power
----------------------

For each of the 900 bins of the data pass, ``pw = Y_I^2 + Y_Q^2`` of the raw
bin and the weight w_i of its position (16 bits, 65,536ths) give
``(pw w_i) >> 16``, summed per channel into PC (carrier), PL (lower) and PU
(upper), 48 bits each. The powers are in the symbol's own scale, 2^(2E) times
the bin power, and go into the record with E. Weight w_i lies in channel memory
word ``300 + (i >> 1)``, bits 15:0 for even i and 31:16 for odd i.

Measurements
------------

A write of ``APPLY.start`` arms a measurement of ``MEAS_LEN`` symbols (the
length is fixed at that write). It begins with the first reference symbol that
begins on the grid after the arm, at least two symbols after the previous
measurement's last symbol and after that measurement's dump has ended, and
takes that many consecutive symbols. Another ``APPLY.start`` before the
measurement has begun replaces the armed one. A grid start ends the wait of two
symbols but not the wait for the dump. Stopping the grid drops a running
measurement without a dump. Every symbol while running gives a record; those
of a measurement are flagged with their index. After the record of the
measurement's last symbol, the dump sends the 300 subcarrier accumulators, one
word each.

Throughput
==========

A buffer handed to the transform at a symbol end must be free when the symbol
after next starts capturing. That is one symbol later, 1,096 samples or 5,480
cycles for an undisturbed symbol, but a symbol that starts with an early move
of 16 captures only from CP sample 16 and, with L = 72, lasts 1,080 samples.
The budget is therefore 5,400 cycles. It is tightest for two consecutive
reference symbols, the second moved early, as on LTE's cell-specific
reference symbols 0 and 1 with four antenna ports.

=========================================  ===========  ===========  ==========
step                                       3 multipl.   2 multipl.   1 multipl.
=========================================  ===========  ===========  ==========
FFT with stage drains                      1,380        2,020        3,940
pilot pass and angle (at most 100 pilots)  150          150          150
estimate pass                              350          350          350
data pass                                  900          900          900
total, of 5,400                            2,780        3,420        5,340
=========================================  ===========  ===========  ==========

The bench reports ``FIGURE symbol_cycles N``, the longest time over its
workload from a symbol's last sample at the port to the last word of its record
at the result port. It must be at most 5,400, and the workload must include two
consecutive reference symbols of which the second starts with an early move
of 16.

Size
====

Synthesis counts the cells per unit (flat mapping at ss_100C_1v60, each unit
kept as a module for counting). The table gives the first synthesis (run 2 in
runs/), revision 0x0E7A0300 at commit c2793ef, the RTL of run 28,
revision 0x0E7A0500 at commit 99cd548, the RTL of run 30, and revision
0x0E7A0600 at commit e89709a, the RTL of run 32, with its flip-flops.

=====================  =======================  =========  ===========  ==========  ==========  ==========  ===========
unit                   module                   planned    first        0x0E7A0300  0x0E7A0500  0x0E7A0600  flip-flops
=====================  =======================  =========  ===========  ==========  ==========  ==========  ===========
front end              ``evm_frontend``         5,000      9,802        10,981      10,984      10,984      1,148
CP synchronizer        ``evm_cp_sync``          2,500      8,624        10,377      13,307      13,331      1,789
symbol buffer          ``evm_symbol_buffer``    2,500      3,581        3,484       3,484       3,484       1,304
FFT, 1 multiplier      ``evm_fft``              7,500      11,053       11,446      11,446      11,446      1,389
back end with ACLR     ``evm_backend``          13,500     60,518       66,920      66,784      67,136      7,655
results                ``evm_results``          3,500      6,010        4,838       4,838       4,838       1,296
control                ``evm_apb_regs``         2,000      3,048        2,315       2,834       2,424       880
total                                           36,500     101,045      110,797     113,713     113,732     15,353
=====================  =======================  =========  ===========  ==========  ==========  ==========  ===========

The first count included the buffers that ABC adds for fanout. Global
placement removes every buffer before it places, so synthesis now maps without
ABC's buffering step, and the later count holds only logic and flip-flops
(6,581 buffers fewer on the same RTL). The total is the flat netlist's, so it
differs slightly from the sum of the units.

At three multipliers the FFT is 24,300 cells and the block 115,400, at two about
107,000 (first synthesis). Cutting every multiplier's second operand into three
slices for timing (runs/README.rst, run 3) brought the block at one multiplier
to 107,954 cells. The slices are as even as the width allows (6, 6 and 5 bits
of a 17-bit operand), since a 19 x 7 top slice missed setup by 0.57 ns after
global route (run records, Run 27). ``TWIDDLE_MULTIPLIERS`` is 1, the value
nearest the planned 38,000 cells. The plan's estimate left out the cost of multipliers in
sky130hd: a 16x16 product is about 1,700 cells in the sliced form (12,000 um2),
and the design holds 29 multipliers of 16 to 21 bits. The channel estimate
alone holds 14 of them, because it writes one subcarrier a cycle and turns both
the new and the stored estimate. Running it at two cycles a subcarrier would
save several thousand cells but add 300 cycles to every reference symbol, which
needs two FFT multipliers (another 6,000 cells), so the estimate pass stays as
it is.

Clocks, resets and modes
========================

``clk`` (13.02 ns) clocks everything but the APB slave, and ``pclk`` (20 ns)
the APB slave and its register copies. The two are asynchronous.

``rst_n`` enters through ``evm_reset_sync``. Both its assertion and its release
pass a two-flop synchronizer. The synchronizer's output first resets the SRAM
pin registers, synchronously, so that every macro is deselected at one clock
edge. The rest of the core is cleared one cycle later. An asynchronous
assertion straight into the core could land a half-cleared address with an
active write enable on a macro, which no simulation or timing check shows.
``presetn`` uses the same synchronizer in the ``pclk`` domain. In test mode the
synchronizers are bypassed and the reset ports act directly.

A reset of one domain leaves the other running. While the core is in reset,
``smp_valid`` is ignored, ``res_valid`` is low, and an APB access that needs the
core completes with ``apb_pslverr`` and no effect. While the APB side is in
reset, the core keeps measuring with the configuration it last received. The
held data across the boundary and each side's handshake level are never
cleared by the other side's reset. Each crossing is a four-phase handshake of
request and acknowledge levels, each cleared only by its own side's reset: a
source drops its request when the other side shows that it is in reset, and a
destination leaving reset ignores a request that is already up and never
acknowledges a request that fell while it was served. Two-phase toggles were
rejected, because a toggle cleared by its own side's reset looks like a new
request to the other side. No request is seen twice or lost.

``func`` holds ``scan_en`` and ``test_mode`` at 0. ``shift`` holds both at 1
with both clocks at 25 MHz. In test mode every SRAM is deselected, the clock
gates are forced open by ``scan_en`` and the reset synchronizers are bypassed.

Clock gates (``evm_clock_gate``, sky130_fd_sc_hd__sdlclkp) sit on the clock pins
of each SRAM, enabled only for a cycle in which that macro has an access, and
on the CP, error and ACLR accumulator registers. All flip-flops are scanned in
eight chains stitched by placement.

Memories and schedule
=====================

========================  ================================================  =====================================
macro                     contents                                          access
========================  ================================================  =====================================
buffer A, banks 0-3       captured window, then FFT in place                port 0 writes, port 1 reads
buffer B, banks 0-3       the same, alternating with A                      port 0 writes, port 1 reads
channel memory (512x32)   0-299 estimate, 300-449 weights, 450 E_H, D_H     port 1 reads, port 0 writes
accumulator memory        0-299 error power per subcarrier                  port 0 only, port 1 tied off
========================  ================================================  =====================================

The capturing buffer takes capture writes on port 0 and CP reads on port 1. A
CP read of a location always comes at an earlier edge than the capture write of
the same location. The transforming buffer takes the FFT's four writes and four
reads a cycle, then the back end's reads. The roles swap at every symbol end.

Back-end passes
---------------

APB accesses to the channel memory use port 0 at all times. The pilot and data
passes read it on port 1 only, so an APB access there waits at most one cycle
(when port 1 reads the same word). The estimate pass holds both ports once per
reference symbol, from its first read of the stored estimate to the write of
word 450, for at most 360 cycles, and an APB access then waits for its end. The accumulator memory serves the data pass
first (two cycles in three), then the dump (one word every four cycles or
more), then APB.

================  ====================================  ============================  ==========================
pass              symbol buffer                         channel memory                accumulator memory
================  ====================================  ============================  ==========================
pilot             one pilot bin a cycle                 port 1 reads, port 0 for APB  not used
estimate          reference bins, ahead of the writes   port 1 reads, port 0 writes   not used
data              in-band, lower, upper bin per triple  port 1 reads, port 0 for APB  read, write 5 cycles later,
                                                                                      one cycle in three free
dump              not used                              not used                      one read, then free cycles
================  ====================================  ============================  ==========================

An APB memory access therefore waits at most about 360 core cycles plus the
crossing, and never for ``res_ready``. A memory request is answered three core
cycles after it is granted.

Every symbol gets a data pass, excluded and reference-only symbols too, so
every record carries ACLR powers. The pilot pass runs whenever the estimate is
valid, on a measurement's first reference symbol too, where it only gives the
reported phase. The pilot sum is brought into 24 bits in one cycle. The
CORDIC's last arctangent is 0, so its angle is final 31 cycles after its
start, two before its done pulse, and the phase is taken there. The estimate
pass first needs the phase when it turns its first stored estimate, and it
must have it the interpolation delay less the offset less 4 cycles after its
start (25 to 47 cycles). It therefore starts while the CORDIC still runs, as
soon as the angle will arrive in time. The data pass starts two reads before
the estimate pass's last read of the channel memory, so that its own first
read follows directly, and the record follows the accumulator's done pulse
without a wait.

On a reference symbol the passes, the edge line included, must end within
1,400 cycles, and they take 1,397 at most (the back-end unit bench's budget
check). The pilot pass and angle take 70 to 126 cycles up to the estimate
start, the estimate pass 322 to 344 up to the data start, and the data pass
with the equalizer's tail 948. The worst case is comb spacing 3 at offset 0.
Its 100 pilot products are summed by cycle 118, the CORDIC and the estimate
pass start at 120, the data pass starts at 449 and the record follows at
1,397. Nine-neighbour smoothing needs five references of look-ahead at comb
spacing 6.

The line at the lower band edge needs the first nine raw estimates before
hs_0, four references more than a plain mean. Read at one reference every S
cycles they would arrive 4 S cycles late (24 at spacing 6). The estimate pass
therefore reads references 0 to 8 on its first nine cycles and reference
j >= 9 at cycle j S + G, with G = 5, 1, 0 and 0 at spacings 1, 2, 3 and 6.
The lower window's sum and slope B are complete by cycle 23, and hs_0 to hs_4
leave the smoothing on the cycles that a stream without the burst would give
them. The interpolation delay grows by G as well, so the phase is needed G
cycles later and the estimate pass starts G cycles earlier against the
CORDIC. The line adds no cycle to a reference symbol with a pilot pass. Without
a valid estimate there is no pilot pass, and the estimate pass is then up to 5
cycles longer.

Each edge estimate takes the shared multiplier pair once, for 546 (j - g) B,
and the rounding adds D9 times the window sum, kept from the slot of the
window's centre. These are the slots that a regular stream would give hs_0 to
hs_4 and the last four estimates, so they never meet an interpolation
product. The lower window's D9 product takes one more slot, at cycle 23,
before the interpolation starts. B gains one term (n - g) h_n per arrival.
With 1,400 cycles on a reference symbol the one-multiplier symbol time stays
within the 5,400 cycles of Throughput.

Unit interfaces
===============

The top ``ogallala_evm`` instantiates the reset synchronizers, ``u_apb``
(``evm_apb_regs``), ``u_frontend`` (``evm_frontend``), ``u_cp_sync``,
``u_symbol_buffer``, ``u_fft``, ``u_backend`` (which holds ``u_aclr``,
``u_chan_mem`` and ``u_acc_mem``) and ``u_results``. The symbol buffer holds the
bank wrappers ``u_bank_a0`` to ``u_bank_a3`` and ``u_bank_b0`` to
``u_bank_b3``. Every SRAM wrapper calls its macro ``u_sram``.

SRAM wrappers
-------------

``evm_sram_256x32`` and ``evm_sram_512x32`` take ``clk``, ``srst_n`` (the early,
synchronous reset of their pin registers), ``test_mode``, ``scan_en``, and per
port an enable, address and (port 0) write enable and write data. A request at
clock edge T is registered into the pin registers at T, the macro acts at
T + 1, and read data is registered at T + 2 by the wrapper's read register, so
read data is valid for the cycle after edge T + 2. The wrapper gates the macro's
clock with its own ``evm_clock_gate`` when neither port is enabled. In test
mode the macro is deselected.

Internal buses
--------------

======================  ==========================================================  ==========================================
from - to               signals                                                     protocol
======================  ==========================================================  ==========================================
front end - buffer      ``cap_we``, ``cap_bank[1:0]``, ``cap_addr[7:0]``,           one capture write a cycle into the
                        ``cap_data[31:0]``                                          capturing buffer
CP sync - buffer        ``cp_re``, ``cp_bank``, ``cp_addr``, ``cp_rdata``           read of the capturing buffer, data
                                                                                    right after edge E + 4
front end - buffer      ``capture_sel`` (0: A captures)                             swaps at the hand-off
front end - CP sync     ``corr_request``, ``corr_bank``, ``corr_addr``,             a CP copy's read of its stored sample,
                        ``corr_window``, ``corr_valid``, ``corr_sample[31:0]``      one edge after the request, and the
                                                                                    derotated copy or window sample two
                                                                                    edges later
front end - CP sync     ``corr_end`` (pulse), ``corr_handed``, ``corr_long``,       at the symbol's last sample: handed to
                        ``corr_first[4:0]``, ``corr_kept``, ``corr_reading[6:0]``   the FFT or not, CP of 80, the first
                                                                                    formed product n0 and the last reading
                                                                                    kept without a move since
CP sync - front end,    ``cp_valid`` (pulse), ``cp_timing``, ``cp_freq``,           the symbol's readings, before its
back end                ``cp_decisive``, ``cp_late_unknown``, ``cp_trusted``,       transform ends
                        ``cp_freq_kept``
FFT - buffer            ``fft_rd_en[3:0]``, ``fft_rd_addr[31:0]``,                  index = bank; data right after
                        ``fft_rd_data[127:0]``, ``fft_wr_en[3:0]``,                 edge E + 4
                        ``fft_wr_addr[31:0]``, ``fft_wr_data[127:0]``
back end - buffer       ``be_rd_en``, ``be_rd_bank[1:0]``, ``be_rd_addr[7:0]``,     reads of the transforming buffer when
                        ``be_rd_data[31:0]``                                        the FFT is idle
front end - FFT         ``hand_valid`` (pulse), ``sym_max``                         starts the transform; ``fft_busy`` back
FFT - back end          ``fft_done`` (pulse), ``fft_exponent``                      starts the passes
front end - back end    the symbol's descriptor                                     captured at ``hand_valid``
back end - results      record fields with ``rec_valid``; ``dump_valid``,           record taken whole or dropped; dump word
                        ``dump_ready``, ``dump_index``, ``dump_value``              moves when both are high
back end - front end    ``dump_busy`` (level), ``meas_recorded`` (pulse)            dump from the last symbol's capture end
                                                                                    to its last word; the last symbol's record
control - core          configuration fields, ``cfg_update``, ``cmd_start``;        core-domain copies; the memory request is
                        ``mem_req``, ``mem_sel``, ``mem_we``, ``mem_addr``,         held until ``mem_ack``
                        ``mem_wdata``, ``mem_ack``, ``mem_rdata``; status
======================  ==========================================================  ==========================================

The symbol buffer samples every request at edge E with its multiplexer
register; the wrapper's pin registers take it at E + 1 and the macro acts at
E + 2. Read data leaves the wrapper's read register at E + 3 and the buffer's
output register at E + 4. A CP read is made at edge 6 of its copy's path, one
edge before the capture write of the same location at edge 7.

The FFT's ``busy`` rises at the edge that samples ``start``, which is ignored
while busy. ``done`` is a one-cycle pulse one edge after the last write leaves
the FFT, and the exponent is final from ``done`` until the next ``start``.
``start_max`` is an unsigned magnitude (0 to 32,768). Butterflies go in
ascending order within a stage; with one or two multipliers they issue in the
first one or two cycles of every three.

The equalizer takes one element every three cycles (or a multiple of three),
and its settings with the pass's first element. It has 35 cycles of latency
and the slicer one.

The symbol descriptor carries slot, symbol, symbol number, CP length, window
advance, the applied move tau, delta, M0, the symbol-table row, the comb
spacing, ``REF.start``, ``REF.cell_id``, ``RB_MASK``, ``CTRL.nr_mode``, the
measurement flags and the flag of the grid's first symbol, all as they stood
where the symbol began on the grid. The CP synchronizer takes samples 512 to
1023 of every symbol for its window power besides the CP copies, and its
results (tau, the decisive, trusted and late-unknown flags, the frequency
error and whether it is kept) follow before the transform ends.

Floorplan
=========

Outline
-------

The block is a rectangle 1.6 times as wide as it is tall, with the core 10 um
inside the die on every side. Starting utilization is the standard-cell area of
the synthesized netlist, with every flip-flop counted as its scan twin, plus the
footprints of the ten macros (2.095 mm2), over the core area. Taps, repair
buffers and the clock tree come later and are not counted, so sign-off's
``utilisation_pct``, which counts them, reads a few points higher. The
outline aims at 45%. It comes from solving ``(1.6 h - 20)(h - 20) = (cells +
macros) / 0.45`` for the die height h, rounded up to 5 um. The frozen netlist
gives:

=================================================  =================
cells with scan twins                              977,427 um2
macros, 8 x 479.78 x 397.5 + 2 x 683.1 x 416.54    2,094,777 um2
core target, (977,427 + 2,094,777) / 0.45          6,827,120 um2
die, height 2,081.9 rounded up to 5 um             3,336 x 2,085 um
core                                               3,316 x 2,065 um
starting utilization                               44.9%
=================================================  =================

Rounding the height up makes the core a little larger than the target, so the
utilization starts just under 45%. The rows snap the core to the 0.46 um site
and the 2.72 um row, so the placeable core runs from (10.12, 10.88) to
(3,325.80, 2,072.64) um, 3,315.68 um wide. ``make check-floorplan`` reads the
two areas back from the database and holds the utilization within one point of
45% and the die at 1.6:1.

The die was fixed at the RTL freeze from the frozen netlist's area (977,427 um2
of cells with scan twins). It stands in ``flow(die_size)`` in
``flow/ogallala_evm/setup.tcl``, set in the RTL freeze commit named in the
README, and the stage takes the die from there and derives nothing. The earlier
runs (runs 1 to 8 in runs/README.rst) used outlines derived from their own
netlists, for example 3,320 x 2,075 um in runs 6 and 7.

One RTL change came after the freeze, for a failing test: the back-end unit
bench's cycle-budget check stood at 1,436 of 1,400 cycles, and commits 14c90b0
to 1611e78 overlap the back end's passes to bring it to 1,397. Commit ae3ab7c
corrects that change's pilot-sum shift, which the new CPE unit bench showed
one bit short of the model for sums of 2^22 and more. Unit synthesis gives the
back end 226 more cells (68,685 against 68,459, 0.67% more area), less than a
tenth of a point of starting utilization, so the outline stands. Run 11 was
started before this change and uses the frozen RTL.

Macro rows
----------

Every OpenRAM macro has port 0 on its south and west edges and port 1 on its
north, east and south edges, and no signal can cross a macro. Each row of four
banks therefore stands away from its core edge, so that a band of cells outside
it can hold the port-1 read registers, while port 0 faces the centre band. The
rows must fit the core width (design review, R14):

=====================================  ==========
west channel                           80
four banks, 4 x 479.78                 1,919.12
three bank gaps, 3 x 60                180
channel to the 512x32 macro            80
512x32 macro                           683.1
inset from the east edge               20
row                                    2,962.22
core width                             3,315.68
spare                                  353.46
=====================================  ==========

The floorplan stage prints the same check ("a row needs 2962.22 um of core
width, the core has 3315.68 um"). The banks are placed from the west and the
512x32 macros against the east edge, so the spare 353 um widens the channel
between bank 3 and the 512x32 macros to 433 um. That is where the back end,
ACLR and results sit, by the result pins. On an outline derived from the area,
the rows fit as long as the cells with scan twins exceed about 0.35 mm2, the
area at which the die reaches a height of 1,865 um. Below that the stage turns
the 512x32 macros on end into an east column (see below).

=====================  ======  =============================  ========================
macros                 orient  rule                           lower left (um)
=====================  ======  =============================  ========================
buffer A, banks a0-a3  R0      north row, port 0 down         x 89.70, 629.74,
                                                              1,169.32, 1,709.36;
                                                              y 1,569.80
buffer B, banks b0-b3  MX      south row, port 0 up           same x; y 113.90
channel memory         R0      north-east, 100 um band        (2,622.46, 1,550.76)
accumulator memory     MX      south-east, 20 um from the     (2,622.46, 32.76)
                               south and east edges
=====================  ======  =============================  ========================

Macro x positions lie on the site grid. Each macro's top edge sits 0.8 um above
a multiple of 6.9 um, which routed the macro pins best, so a row moves to the
nearest such place outward from its nominal inset. Buffer A's top edge is
therefore 105.3 um below the core top and buffer B's bottom edge 103.0 um above
the core bottom. The centre band between the rows is 1,058.4 um tall
(y = 511.40 to 1,569.80 um) and holds the front end at its west end by the
sample pins, the FFT in the middle, and the bank multiplexers. The APB slave
lies in the south band by its pins.

Every macro has a 10 um halo that keeps cells off its pin edges. The 60 um gaps
between banks carry under 100 wires against about 190 vertical tracks. Each gap
has a soft placement blockage between the halos over the height of the row, so
global placement leaves it to wires and repair buffers.

If a netlist gives a core narrower than the row, the 512x32 macros stand on end
in an east column, 416.54 um wide and 20 um in from the east edge. The channel
memory is turned MXR90 with its top 100 um below the core top and the
accumulator memory R270 from 20 um above the core bottom, so that port 0 of
both faces west into the centre. Their met4 supply pins then run east-west,
parallel to met5, so each macro is moved to where a VGND strap lies on its
lowest ground pin (see the power grid below).

Narrow strips
-------------

The accumulator memory stands 20 um in from the south and east edges, so that
its unused port-1 pins can be tied (design review, M3), and the channel memory
20 um from the east edge. A row left between such a macro's halo and the core
edge is shorter than the 14 um tap distance and gets no tap, so a cell placed
there would be farther than sign-off's 15 um from any tap. Wherever a macro
stands closer to a core edge than the halo plus the tap distance (24 um), the
floorplan cuts the rows out of the strip, with the ends of the halo, before the
taps go in. Run 5 blocked these strips instead, which left 763 taps under the
blockages, and its placement check failed on them (runs/README.rst). On the
frozen outline three strips are cut:

====================================  =====================  =====================  ====
strip                                 x (um)                 y (um)                 rows
====================================  =====================  =====================  ====
east of the channel memory            3,305.56 to 3,325.80   1,540.76 to 1,977.30   161
east of the accumulator memory        3,305.56 to 3,325.80   22.76 to 459.30        161
south of the accumulator memory       2,622.46 to 3,325.80   10.88 to 32.76         9
====================================  =====================  =====================  ====

Runs 6 and 8 went through placement repair with the rows cut, and the
placement check passed in both.

Pins
----

Each group of pins runs in data-flow order along its edge, evenly spaced on the
routing tracks, on the layer whose tracks cross that edge. The north edge has
no pins.

.. list-table::
   :header-rows: 1
   :widths: 8 8 6 50 28

   * - edge
     - layer
     - pins
     - ports, in order
     - span (um)
   * - west
     - met3
     - 36
     - ``smp_i[15:0]``, ``smp_q[15:0]``, ``smp_valid``, ``smp_frame``,
       ``clk``, ``rst_n``, from south to north
     - y 526 to 1,555, the centre band
   * - east
     - met3
     - 66
     - ``res_ready``, ``res_valid``, ``res_data[63:0]``, from south to north
     - y 457 to 1,542, between the 512x32 macros
   * - south
     - met2
     - 103
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``pclk``, ``presetn``,
       ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[13:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``, ``scan_out[7:0]``, from west to east
     - x 1,117 to 2,218, the middle third

Power grid
----------

=====  ==================================================  ==========  ==========  ===========
layer  use                                                 width (um)  pitch (um)  offset (um)
=====  ==================================================  ==========  ==========  ===========
met1   rails along the cell rows                           0.48        2.72        on the rows
met4   vertical straps, VPWR and VGND                      1.6         27.6        13.8
met5   horizontal straps, VPWR and VGND, the block's pins  1.6         27.56       13.78
=====  ==================================================  ==========  ==========  ===========

Within each pitch one VPWR and one VGND strap alternate, half a pitch apart,
counted from the core's west edge for met4 and from its south edge for met5.
The met5 straps run the whole width of the die to its west and east edges and
are the block's supply pins, so a chip met5 grid on the same pitch continues
them. Vias join met1 to met4 and met4 to met5.
Over each macro, met5 straps tie to the macro's met4 supply pins.

The met5 pitch of 27.56 um is chosen for the east-column floorplan. It makes
24.5 pitches of the 675.24 um between the outer ground pin and the far power pin
of a 512x32 turned on end, so when a VGND strap lies on the one, a VPWR strap
lies on the other. On the frozen outline there are 75 VGND and 74 VPWR straps,
the first VGND at y = 24.66 um.

Static IR drop must stay within 3% per rail with 6 mW added for each SRAM macro
(Ogallala-EVM requirements, Targets). The drop is analysed with the supply fed
only at the ends of the met5 straps, where the chip's grid joins them, so that
the block's own met5 counts (design review, R15). The kit's met5 runs east-west,
so the ends lie on the west and east edges (x = 0.8 and 3,335.2 um), not on the
north and south edges first planned (design review, T4). The feed points stand
in the ``[power]`` table of ``signoff/ogallala_evm.toml``, written by
``scripts/power_sources.py``, and ``make check-power-sources`` compares them
with the final DEF. Run 9 gives the first analysis (runs/README.rst).

Timing budgets
==============

Setup is timed at ss, 1.60 V, 100 C and hold at ff, -40 C, 1.95 V, both with the
derates below (Ogallala-EVM requirements, Targets). Every figure that passes
through a macro is an estimate, because the SRAMs have only a typical view
(TT, 1.8 V, 25 C), which serves at both corners under a 10% derate.

Paths
-----

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - path
     - budget
     - derivation
   * - sample ports to input register
     - 4.16 ns
     - 13.02 - 8.46 - 0.4, input buffer and wire only
   * - ``res_ready`` to FIFO state
     - 4.16 ns
     - 13.02 - 8.46 - 0.4
   * - result registers to ports
     - 7.42 ns
     - 13.02 - 5.2 - 0.4
   * - APB inputs to register
     - 10.6 ns
     - 20 - 9 - 0.4
   * - register to APB outputs
     - 10.6 ns
     - 20 - 9 - 0.4
   * - SRAM read data to the wrapper's read register (estimate)
     - 5.5 ns
     - 6.51 - 0.4, less the typical clock-to-data of 0.48 ns (256x32) or
       0.53 ns (512x32) plus 10%
   * - register to SRAM pins (estimate)
     - 12.5 ns
     - 13.02 - 0.4, less the macro's 0.103 ns setup plus 10%
   * - NCO phase accumulator
     - 1 cycle
     - 28-bit add and select, parallel-prefix adder
   * - 16x16 multiply
     - 2 cycles
     - partial products in three slices, summed in the second stage
   * - ``scan_in`` and ``scan_out`` (func)
     - 7.41 ns
     - 13.02 - 5.208 - 0.4, 40% of the period for the tester each way

The SRAMs drive their read data after the falling edge of their clock, so a
read leaves half a period to the wrapper's read register. Each macro's clock
comes through its own clock gate. Its edges therefore lag those of the
registers around it by the gate and its branch, which comes off the read budget
and adds to the budget of the paths into the macro. The SRAM views ask for a
0.04 ns transition at their address and mask pins, which no sky130hd cell can
drive. The kit setup drops that figure from the flow's copy of the views, the
design-wide limit of 0.75 ns holds there instead, and the sign-off
configuration lists those pins with that reason.

Derates, uncertainty and boundary
---------------------------------

========================  =====  =====  =====================
objects                   early  late   setup and hold checks
========================  =====  =====  =====================
standard cells            0.95   1.05   as in Liberty
nets                      0.95   1.05   -
SRAM instances            0.90   1.10   late 1.10
========================  =====  =====  =====================

The setup uncertainty is 0.4 ns and the hold uncertainty 50 ps, on both clocks
in both modes. Once the tree is built the clocks are propagated, and the
uncertainty comes on top of the real skew.

=====================  =============================================================
ports                  driver or load
=====================  =============================================================
``clk``, ``pclk``      driven by sky130_fd_sc_hd__clkbuf_8
every other input      driven by sky130_fd_sc_hd__buf_4
every output           20 fF, about 150 um of wire and one buffer input
=====================  =============================================================

Port delays count from the mean clock arrival at the block's registers, not
from the clock port. The SDCs give every port delay with ``at_mean_arrival``
from the sign-off command's ``sdc.tcl``. Before the tree this is the ideal
clock edge. Once ``clock_tree_built`` is set it adds as reference pin the
register clock pin nearest the mean arrival at every corner. Clock gates and
macros are not counted in the mean. The reference is chosen when the SDC is
read, so the clock-tree stage reads it again after building the tree and the
global-route stage again once its guides' parasitics exist, and their repairs
see the budgets that sign-off sees. Read only before any parasitics, as in
run 11's global route, it counted the ``clk`` ports from a register 0.10 ns
away from the one chosen on the guides. For example, a result register whose
clock arrives 0.3 ns after the mean launches 0.3 ns late and has 7.12 ns to
its port, while an input register 0.3 ns late gains 0.3 ns.

Shift mode
----------

In ``shift`` the tester drives ``clk`` and ``pclk`` with one 25 MHz (40 ns)
waveform, and both clocks are timed together, so the lockup latches where a
chain passes from ``pclk`` flops to ``clk`` flops get setup and hold checks. The
functional crossings between the two clocks are bounded as in ``func``: one
period with no hold check, the hold exception starting only from ``pclk``'s
edge-triggered registers so that the lockup latch keeps its own. Timed as
synchronous they missed hold by up to 2.58 ns in run 9, because the ``pclk``
tree is 3.7 ns shorter than the ``clk`` tree, although a scan flop does not
capture its functional input while shifting. The functional ports keep their
functional delays.

Dropping hold from ``clk`` to ``pclk`` is safe only because no chain shifts
from a ``clk`` element into a ``pclk`` one. Stitching puts every chain's
``pclk`` flops first, so the only step between the clocks runs from ``pclk``
to ``clk`` through a lockup latch. Run 11 has four such chains (``pclk`` 47,
290, 205 and 4 flops ahead of their latch) and no step the other way.
``scripts/check_scan_domains.tcl`` (``make check-scan-domains``) traces every
chain on the database from ``scan_out`` back to ``scan_in`` and fails on a
step from ``clk`` into ``pclk``, on a step from a ``pclk`` flop into a ``clk``
flop without its latch, and on a flop whose scan enable does not come from
``scan_en``. CI runs it on the stitched database and ``make signoff`` on the
final one. ``make check-scan-domains-bad`` shows it failing on a copy of the
stitched database in which chain 3's last ``clk`` flop is moved ahead of its
``pclk`` flops.

===========================================  =============  ===========
ports                                        delay          budget
===========================================  =============  ===========
``scan_in``, ``scan_en``, ``test_mode``      input 16 ns    23.6 ns
``scan_out``                                 output 16 ns   23.6 ns
samples, ``res_ready``                       input 8.46 ns  31.14 ns
``res_data``, ``res_valid``                  output 5.2 ns  34.4 ns
APB inputs and outputs                       9 ns           30.6 ns
===========================================  =============  ===========

Exceptions
----------

These are all the timing exceptions in ``constraints/func.sdc`` and
``constraints/shift.sdc``. There are no multicycle paths, clock groups or
disabled arcs.

.. list-table::
   :header-rows: 1
   :widths: 42 8 50

   * - exception
     - mode
     - reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - func
     - The functional mode holds both test inputs low. Only sign-off sets it,
       so that repair in the flow also sees the shift paths.
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - shift
     - The shift mode holds both high. Only sign-off sets it.
   * - ``set_max_delay 13.02 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - func
     - The resets are asynchronous. Each enters a two-flop reset synchronizer
       and the test bypass, so its wire is bounded to one core period with no
       hold check.
   * - ``set_max_delay 40 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - shift
     - Test mode bypasses the synchronizers, and the tester holds both resets
       static while shifting.
   * - ``set_max_delay 13.02 -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``clk`` and ``pclk``, both ways
     - func
     - ``clk`` and ``pclk`` are asynchronous. Every crossing is a synchronizer
       or a word held behind one, so the data path gets one core period and
       no hold check.
   * - ``set_max_delay 40 -ignore_clock_latency`` between ``clk`` and
       ``pclk`` both ways; ``set_false_path -hold`` from ``clk`` to ``pclk``,
       and from ``pclk``'s edge-triggered registers to ``clk``
     - shift
     - The same crossings as in ``func``. Every flop shifts, and no chain
       steps from ``clk`` into ``pclk`` (checked on the database, Shift mode).
       The chain's step from ``pclk`` to ``clk`` starts at its lockup latch,
       not at a ``pclk`` flop, so it keeps its hold check.

Implementation flow
===================

The flow is the project's own Tcl for Yosys and OpenROAD, in a small library
(``flow/lib``) with the block's settings, floorplan, scan, clock and ECO files
and its layer RC table in ``flow/ogallala_evm``, driven by make. Every stage
reads the database of the stage before it from ``build/flow`` and writes its
own. A stage runs again only
when the SHA-1 sums of its scripts and inputs, or the block settings it reads,
change. Run 9 took the frozen RTL through every stage to the GDS, and the
measured figures of each run are in runs/README.rst.

Kit setup
---------

``make kit`` runs ``flow/lib/kit.tcl``, which reads the installed sky130hd kit
and writes ``build/flow/kit``. It only takes cells away or tightens a limit,
with the one exception of the SRAM transition figure above.

* Don't-use list: the platform's own list, the cells that the kit's OpenLane
  setup keeps out for DRC reasons, and the enable flops ``edfxtp_1`` and
  ``edfxbp_1``, which have no scan twin of useful speed.
  Synthesis also leaves the clock buffers and inverters and the delay cells to
  the clock tree and hold repair.
* Clock-tree cells: ``clkbuf_8``, ``clkbuf_4`` and ``clkbuf_2``, with
  ``clkbuf_16`` at the root, from the kit's OpenLane setup.
* Hold buffers: ``dlygate4sd1_1``, ``dlygate4sd2_1``, ``dlygate4sd3_1``,
  ``buf_1`` and ``buf_2``. Hold repair may use nothing else, so it never grows a
  path with a strong driver.
* Routing layers: signals on met1 to met4 and clocks on met3 and met4. met5 is
  left to the power grid.
* Per-layer R and C, from the OpenRCX rules that sign-off extracts with at the
  slow corner (``rules.openrcx.sky130A.max.calibre``). A wire is taken over the
  layer below at minimum pitch from one neighbour, as ground and fringe
  capacitance plus one coupling term. Via resistance comes from the platform.
  Placement's wire RC is the mean of met1 and met3 horizontally and of met2 and
  met4 vertically. The clock's is met3 and met4.
* SRAM views: the Liberty copy drops the 0.04 ns transition limit, and the LEF
  copy gives every input pin a gate area, so that the router protects the nets
  into the macro against antenna damage.

With the installed kit the signal layers come out as:

=====  ===========  ===========
layer  R (ohm/um)   C (fF/um)
=====  ===========  ===========
met1   0.832        0.118
met2   0.832        0.112
met3   0.116        0.131
met4   0.116        0.115
=====  ===========  ===========

Stages
------

========================  ===============  ========================================================
stage                     make target      writes (under ``build/flow``)
========================  ===============  ========================================================
kit setup                 ``kit``          ``kit/kit.tcl``, ``kit/layer_rc.tcl``, SRAM views
synthesis                 ``synth``        ``1_synth.v``, ``reports/synth_cells.txt``
floorplan                 ``floorplan``    ``2_floorplan.odb``
scan replacement          ``scan``         ``3_scan.odb``, ``reports/scan_replace.txt``
global placement          ``global``       ``4_1_global.odb``
scan stitching            ``scan-stitch``  ``4_1_scan.odb``, ``reports/scan_chains.txt``
placement repair          ``place``        ``4_place.odb``, ``4_place.def``, ``reports/place_*``
clock tree                ``cts``          ``5_1_cts.odb``, ``reports/cts_*``
global-route guides       ``guides``       ``5_2_guides.odb``,
                                           ``reports/groute_clock_routes_guides.txt``
global route              ``groute``       ``5_2_groute.odb``, its SPEF per corner,
                                           ``reports/groute_endpoints.txt``
detailed route            ``route``        ``5_3_route.odb``, ``reports/route_drc.rpt``,
                                           ``reports/route_antenna.txt``
ECO, extracted            ``eco``          ``5_4_eco.odb``, ``eco/`` (SPEF per round),
                                           ``reports/eco_*``
final and fill            ``final``        ``6_final.odb``, ``6_final.def``, ``6_final.v``
GDS                       ``final``        ``6_final.gds``, ``reports/final.png``
views                     ``views``        ``views/``, ``6_final.spef``, ``6_final_min.spef``
view checks               ``check-views``  ``views_check/``
sign-off and own checks   ``signoff``      ``build/signoff``, ``logs/``
========================  ===============  ========================================================

Synthesis maps carry chains as Han-Carlson trees and leaves multipliers to the
ordinary mapping, then maps to cells with ABC for a delay of 8 ns. ABC relaxes
every path that it maps up to the slowest path that it cannot speed up, and in
one run over the whole design that is an equalizer multiplier at about 10 ns,
so every adder was allowed about 10 ns without wires. The input cones of the
registers in the ACLR, error-power, CP synchronizer and results units
(``flow(abc_groups)``) are therefore mapped first, each unit's in an ABC run of
its own, and the rest of the design after them. Each run uses Yosys's own
script for a delay target without its buffering step, because global placement
removes every buffer before it places. A second pass keeps each unit as a
module for counting. The scan stage replaces every flip-flop by its scan
twin, which shifts its own output until the chains are stitched. Global
placement is wirelength-driven at a density of 0.55, with every cell padded by
two sites on each side, and is legalized, so that the CI checks can judge
keep-outs on it. The padding adds most to the smallest cells, so gate-dense
logic such as the CP synchronizer's adder operand multiplexers is spread
further than the register banks, and the repair buffers of the placement stage
find room beside it. Stitching cuts the flops into eight
chains by location, as serpentines of 20 um stripes, with the ``pclk`` flops
first and a lockup latch before the ``clk`` flops. Placement repair first splits
every signal net of over 200 loads into groups of 32 nearby loads behind a
buffer, buffers every port with ``buf_4``, and repairs with ideal clocks of
0.15 ns transition, aiming 20% under the slew limit. The clock-tree stage
builds the tree and repairs on it (Clock tree, below).

The guides stage routes the clock trunk nets alone and then every other net
around them, and stops on overflow. It holds back part of each layer's tracks
for detailed routing: 60% of met1, which the cell pins need, 45% of met2, 20%
of met3 and 15% of met4, so that the wires go up to met3 and met4. The
global-route stage reads those guides back, repairs slew, setup and hold on
their parasitics inside an incremental route, and adds antenna diodes with a
ratio margin of 30%. Nothing is repaired after the diodes, because the
incremental route that followed them ended in congestion (GRT-0116) in runs 12
and 13. The slew that the diodes add waits for the ECO stage. Detailed routing
uses met1 to met4, and then gives the nets that still break an antenna rule
diodes on their routed wires and routes them again, up to two rounds (run 9
left 100 such nets).

The ECO stage times the routed database on its own OpenRCX extraction, max RC
at the slow corner and min RC at the fast one as sign-off does. While an
endpoint fails or a pin is over a slew or capacitance limit, it runs a round:

1. The nets on SRAM pins lose their wires. The round routes them again anyway,
   because the detailed router cannot read back its own access to the channel
   memory's off-track pins (DRT-1010). With the design no longer fully routed,
   repair stays on placement estimates. On a fully routed database read from
   disk it would build its buffer trees from global routes that miss pins
   (RSZ-0074), so the stage stops if the design is still fully routed here.
2. Incremental global routing opens, so that it takes up every net that the
   repair creates or changes.
3. Repair fixes slew and capacitance, setup to 0.0 ns and hold to 0.03 ns. It
   estimates the nets it changes from placement and keeps the extraction of
   the others. It removes no buffer, because the global router would have to
   join the two nets' routes at the buffer's pins, and on a database read from
   disk it finds no route segment there (GRT-0703).
   A net that the extraction still puts over a slew or capacitance limit,
   and that this repair left as it was, then gets one buffer after its
   driver: a buf_8 halfway between the driver and its loads' centroid, or a
   buf_4 beside an SRAM output over its capacitance limit. repair_design finds
   such a net on the extraction but sizes its buffering on the placement
   estimate, which put run 20's two long test-input nets and one SRAM output
   under their limits. Besides the timer's violator report, the net of every
   SRAM output is checked on its own, since that report left out the one SRAM
   output over its limit on run 21.
4. Only the new and resized cells are legalized, and every net whose pins
   changed or whose cells changed or moved loses its wires. Closing the
   incremental route gives every new and changed net its guides.
5. The detailed route connects them, and antenna diodes follow on its wires,
   in up to two rounds as in the detailed-route stage. Diodes go in only after
   the detailed route, because ``repair_antennas`` sets the global router up
   afresh on a routed database and would drop the nets taken up inside the
   open incremental route.
6. A changed net left without wires stops the stage. Otherwise the round
   ends with a new extraction.

``make check-eco-routes-bad`` shows the check of step 6 failing on a buffer put
into a routed net outside the incremental route. At most ``flow(eco_rounds)``
rounds run (three), and none after a round that leaves no fewer failures and no
better worst slack. The final stage adds fill cells and writes the
database, DEF and netlist that the GDS, the views and sign-off read.

``make signoff`` builds the views and then runs ``signoff run
signoff/ogallala_evm.toml`` on the final database and GDS, which also compares
the committed abstract and Liberty views with the new ones. While it runs, the project's
own checks (``make own-checks``) read the same database: the scan shift
simulation through every chain, the four-state check, the floorplan check, the
feed-point table against the final DEF, the RC correlation, the stage margins,
the read-back of every view and the scan chain domains. Each of them is also
shown failing on its bad case (the feed-point table on a die 20 um wider than
its met5 straps), and so is the ECO
stage's check for nets without wires (``make check-eco-routes-bad``). CI
(``make -j3 ci``) runs the flow through scan stitching only, with the floorplan
and scan chain domain checks and their bad cases.

Stage margins
-------------

Each stage repairs setup at the slow corner to its own margin, and the margin
is zero at sign-off. A stage's margin has to cover what its endpoints still
lose between that stage's timing and extracted sign-off, once every later
repair has run. The target is that no endpoint which meets its global-route
margin fails extracted sign-off (Ogallala-EVM requirements, Targets). Hold is
repaired at ff to 0.1 ns at the clock tree and global route and to 0.03 ns in
the ECO stage, for the change from estimated to extracted wires.

Placement, clock tree and global route each write every endpoint's slack
(``reports/place_endpoints.txt``, ``cts_endpoints.txt`` and
``groute_endpoints.txt``) with the delay of its worst path from the launching
pin. ``scripts/stage_margins.tcl`` (``make stage-margins``) times the final
database on the extracted SPEFs as sign-off does, in ``func`` with propagated
clocks and OCV, and compares. An endpoint counts when it is within 1 ns of
failing at either end. Where its worst path keeps its start, the change of that
path's delay is the data part of the slack change, and the rest is the clock
part (launch and capture latency, the pessimism removed, and the register that
the port budgets count from). The script fails on every endpoint that met the
route margin at global route and fails extracted, and ``make
check-margins-bad`` shows it failing on an extraction with ten times the wire
RC. ``scripts/stage_endpoints.tcl`` writes the same endpoint files from a stage
database, for runs whose stages did not.

Run 11 gave these changes from each stage to extracted, in ns (runs/README.rst,
Stage margins measured on run 11). The parts cover the endpoints whose worst
path kept its start. The others lost less, at worst 1.191, 0.893 and
0.270 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 22 11 14 11 26

   * - stage
     - part (endpoints)
     - median
     - 1st percentile
     - worst
     - margin (run 11's)
   * - placement
     - all (1,215)
     - -0.272
     - -1.123
     - -6.043
     -
   * -
     - data (897)
     - +0.090
     - -0.746
     - -1.307
     - 0.75 ns (0.3)
   * -
     - clock (897)
     - -0.260
     - -1.195
     - -5.845
     -
   * - clock tree
     - all (2,117)
     - +0.084
     - -0.872
     - -1.387
     -
   * -
     - data (963)
     - -0.080
     - -0.745
     - -1.374
     - 0.75 ns (0.2)
   * -
     - clock (963)
     - -0.053
     - -0.713
     - -0.760
     -
   * - global route
     - all (2,210)
     - +0.328
     - -0.257
     - -0.365
     -
   * -
     - data (1,188)
     - +0.142
     - -0.189
     - -0.264
     - 0.3 ns (0.1)
   * -
     - clock (1,188)
     - -0.019
     - -0.347
     - -0.533
     -
   * - ECO, extracted
     -
     -
     -
     -
     - 0.0 ns (0.0)

Only the data part sets a margin. Placement and the clock tree estimate data
wires alike, from placement, and lose the same, so they share one margin. For
them the margin is the 1st percentile, 0.75 ns, because the global-route stage still
repairs what they leave: in run 11 it took the endpoints failing on its guides
from 957 (-1.170 ns) to 89 (-0.345 ns). Their worst data-path loss is one path,
``res_ready`` into ``u_results.res_valid``, which the global-route hold repair
lengthened with a 1.36 ns delay cell, so it is no estimate error. The ECO
stage repairs after global route, but only what extraction still shows
failing, and the target allows no exception, so the route margin covers the
worst data-path loss,
0.264 ns, rounded up to 0.3 ns. On run 11's own slacks no endpoint with
0.3 ns at global route fails extracted; the highest that fails had 0.243 ns.
The margins stand in ``flow/ogallala_evm/setup.tcl``, and the ECO stage's in
``flow/ogallala_evm/eco.tcl``.

Run 21 is the first run with these margins to reach sign-off (runs/README.rst,
Run 21; ``make stage-margins``). No endpoint that met its margin at
placement, clock tree or global route fails extracted, and nothing fails
extracted at all. Its changes from global route to extracted, over the 982
endpoints under 1.0 ns at either end, have a median of +0.267 ns, a 1st
percentile of -0.263 ns and a worst of -0.371 ns; the worst data-path part is
-0.353 ns, on ``u_frontend.u_nco.table_cos[7]``, which had +0.875 ns at global
route. That loss exceeds the 0.3 ns route margin by 0.053 ns, so an endpoint on
such a path with between 0.3 and 0.353 ns at global route could still fail
extracted; the stage-margin check would show it, and none did in run 21.

Run 22 estimates global route from the guide capacitance table (Layer RC
table), which is no longer pessimistic on short nets. Over its 838 endpoints
under 1.0 ns the change from global route to extracted has a median of
+0.047 ns, a 1st percentile of -0.193 ns and a worst of -0.263 ns, and the
worst data-path part is -0.289 ns, within the 0.3 ns margin. Again no endpoint
that met a stage's margin fails extracted. The margins were kept, since the
data loss that sets the route margin hardly changed.

The clock part is left out, because a margin is the wrong fix for it: it comes
from clock arrivals that the stage could not see. Repairing data paths against
them would only move slack between paths. In run 11 it has three causes:

- Placement times ideal clocks, so the tree's whole skew is new at sign-off.
  The clock-tree stage sees the tree and repairs against it. The largest
  placement changes (-5.8 ns) are the scan inputs into the first ``pclk``
  flops of chains 2 to 5. Once the tree exists their input delay counts from a
  register about 5.8 ns after the edge, and the bound between the clocks
  ignores clock latency but not that reference. They pass extracted
  (+0.21 ns at worst).
- Global routing detoured ``clknet_1_0_0_clk_regs``, which feeds 4,765 of the
  13,312 registers under the ``clk`` register tree. From the clock-tree stage
  to extracted those registers are clocked 0.36 ns later at the median, and
  the other 8,547 0.09 ns earlier. A path from the first group into the second
  loses up to 0.76 ns that the clock-tree stage never saw, and run 11's worst
  sign-off path is one of them.
- The global-route estimate puts the register tree's mean latency at 6.01 ns,
  against 5.71 ns extracted, and errs unevenly: from global route to extracted
  the detoured group gets 0.20 ns earlier at the median and the other group
  0.36 ns earlier. Paths from the first group into the second lose up to
  0.53 ns after the last repair.

The remedy for the last two is in the clock tree, not in the margins. The
register tree's upper nets need routes as short as the tree builder assumed,
and the global-route estimate of clock wires needs a correlation with
extraction, as the layer RC table gives for signal wires. Neither is done yet.
Until then an endpoint with a large clock loss can meet the route margin and
still fail extracted, and the check reports it.

Layer RC table
--------------

The block's layer RC table, ``flow/ogallala_evm/layer_rc.tcl``, is written by
``scripts/rc_correlation.tcl`` from this block's routed database: ``make
rc-correlation`` writes the corrected table into the run's reports, and ``make
layer-rc-table`` takes it into the block's settings, after which every stage
from placement runs again. The script compares each net's wire capacitance in
the global-route SPEF (the net's total, which holds the pin stubs that OpenROAD
leaves out of the SPEF's capacitance section) with OpenRCX extraction of the
final database, and counts a net for a layer that holds 70% or more of its
routed length. The target is a median ratio within 5% on each of met1 to met4,
and 90% of nets over 100 um within 15%. It then writes a factor per layer that
scales the layer's capacitance, while resistance keeps the rules' value. The
factors are fitted on nets over 100 um only, and a layer with fewer than 20 of
them keeps its factor. Below that length the estimate is set by the 6.9 um
gcells: the global route joins every pin at its gcell's centre, so in run 11 a
net under 10 um came out at 2.7 times its routed length at the median, against
1.07 times over 100 um. A table fitted to all nets would undo that error on met1
and met2, where most nets are that short, and estimate every long net low.
Placement, clock tree, both global-route stages and the ECO stage's repair
read the table over the kit setup's values, and their stamps include it, so a
new table runs them again. ``make check-rc-bad`` shows the check failing on a
global-route SPEF with 30% more capacitance. Run 9 gave the first correlation, and the committed table comes
from run 11's, fitted on its nets over 100 um (runs/README.rst, rc2), and
run 11's correlation is kept with the flow library records (Flow library, Flow
library records).

A per-layer value cannot meet the target on this block. With exact routed
lengths it leaves only 83% of the long nets within 15%, because extraction
gives a wire between 0.15 and 0.23 fF/um depending on how many neighbours it
has, and the gcell centres set the length of every net shorter than a gcell
or two. The global-route stage therefore brings each net to the block's guide
capacitance table, ``flow/ogallala_evm/guide_rc.tcl``
(``flow/lib/groute_estimate.tcl``). From the guides it takes each net's length
on met1 to met4 (a guide's extent along the layer's direction less one gcell)
and the track occupancy of the gcells under it (nets whose guides cover the
gcell, over the tracks that cross it). Per layer the table gives a capacitance
per micron and its growth with occupancy, plus a term per pin. A net with
less than two and a half gcells of guide length takes its pins' span in x
and y instead. OpenROAD's estimate is written as SPEF, every capacitance of a
net is scaled to the table's figure, and the SPEF is read back for each
corner. The half pin stubs that OpenROAD lumps on pin nodes but leaves out of
the SPEF are put back on those nodes first, so the SPEF read back unscaled
times exactly as the estimate did. The stage repairs on these parasitics and
writes its reports and endpoint slacks from them. The resizer estimates the
nets that it changes with the layer RC table, so every net is scaled again
before the reports. OpenROAD's own estimate is kept beside the scaled SPEF,
and the layer factors are fitted on it, since placement, the clock tree and
the resizer use them. ``make rc-correlation`` also fits the guide table by
least squares on the relative error (the per-layer terms on nets over 100 um,
the pin-span terms on the short nets), from the features that the
global-route stage writes, and ``make layer-rc-table`` takes both tables. The
committed guide table was fitted on run 21's guides and extraction
(runs/README.rst, rc5).

Clock tree
----------

``clk`` enters on the west edge beside the samples, at y = 1,525 um, and
reaches 13,862 flip-flops, the 20 SRAM clock pins and 19 clock gates. Ten
gates sit one per SRAM, with the macro's ``clk0`` and ``clk1`` pins behind
them. The other nine gate the accumulator registers, five in the CP
synchronizer (S_A, S_M and W), three in the ACLR unit and one on the symbol's
error and reference power sums. ``pclk`` enters on the south edge and reaches the 550
flops of the APB slave and its register copies in the south band.

The registers fill the middle band between the two macro rows, about 3.0 by
1.4 mm, and the bands of port-1 read registers beside each row. The root of
the register tree therefore stands at the registers' centre of mass, near the
middle of the die, and a trunk of root buffers runs to it from the port. The
tree builder then spreads an H-tree from the root over the band to clusters of
16 sinks within 60 um, each driven by a clkbuf_16. Every stage uses the kit
setup's root buffer (clkbuf_16) or its largest tree buffer (clkbuf_8). The
tree builder hangs the clock gates on a small tree of their own, placed beside
the SRAM pins and the accumulators, and builds a subtree behind each gate.
It also leaves a few registers on trunk nets, which drive two or more clock
buffers where a leaf net drives at most one. Such a register is clocked one
leaf stage early and can lie far from its driver. In run 12 the accumulator
memory's read register sat on one and saw 166 ps of clock slew at tt (the
limit is given below). The stage therefore gives every register left on a
trunk net a clkbuf_16 leaf buffer of its own beside it, before the balancing.
After the tree, ``flow/lib/clock_balance.tcl`` puts delay cells, beside the
driver they feed, ahead of every clock gate whose registers arrive more than
0.1 ns before the free flip-flops' mean at the slow corner, ahead of every
leaf buffer whose registers arrive more than 0.2 ns early, and ahead of each
core port register still more than 0.3 ns early (``reports/cts_balance.txt``).
The stage then fixes every cell of the tree in place, so that the repairs and
legalisation of later stages never move one and the global router never takes
a clock net up again.

The insertion delay follows from the stage count. From the port to the root
is 2.2 mm, two clkbuf_16 stages at most 1,200 um apart plus the root buffer.
From the root, the H-tree needs about six levels to reach 870 clusters, and
the leaf buffer is one more. Ten stages of a clkbuf_16 or clkbuf_8 driving
0.1 to 0.25 pF take 0.4 to 0.55 ns each at the slow corner, so the insertion
comes to about 4.5 to 5 ns there, and 0.37 times that at the fast corner.
Run 11's tree of clkbuf_8 stages, with port buffers every 800 um and 12 sinks
a cluster, took 5.61 ns. A lower insertion also lowers the OCV penalty, which
is 5% of the clock path after the point where launch and capture part, on
each side.

The spread of arrival over the flip-flops sets the skew that a path between
two of them can meet. The balancing holds the clusters to 0.2 ns of the mean,
and what remains is the wire inside clusters and the H-tree's own imbalance.
The plan holds it to 0.9 ns at the slow corner, 7% of the period, and 0.35 ns at the
fast corner, where the hold repair covers it. The SRAM clock pins are held to
a window from 0.3 ns before to 1.0 ns after the flip-flops' mean. A macro
clocked late only moves time from its read data to its address and write
data, which have most of a period to spare, and the accumulator memory's
``clk1`` pin (its unused port) lies 790 um from ``clk0`` on the die's south
edge.

========  ======  ===================  =================
clock     corner  insertion (mean)     spread, flip-flops
========  ======  ===================  =================
``clk``   ss      at most 5.0 ns       at most 0.9 ns
``clk``   ff      at most 2.0 ns       at most 0.35 ns
``pclk``  ss      at most 2.5 ns       at most 0.2 ns
``pclk``  ff      at most 1.0 ns       at most 0.1 ns
========  ======  ===================  =================

The clock report (``flow/lib/clock_report.tcl``, ``reports/cts_clocks.txt``)
gives, for each clock and corner, the insertion delay over all its register
pins and over the flip-flops alone, each target with its verdict, each SRAM
clock pin's offset from the flip-flops' mean, and how far each port group's
registers (samples, ``res_ready``, results, APB inputs and outputs) lie from
that mean, which sign-off's ``clocks`` check limits. On run 11's placement the
new tree gave 4.86 ns and 0.85 ns at ss, 1.78 ns and 0.30 ns at ff, against
5.61 ns and 0.82 ns before (trial t5, runs/README.rst). Clock-pin slew at the
typical corner must stay within 150 ps, which only sign-off measures.

The global router does not keep the trunk nets (clock nets that drive only
tree cells) on met3 and met4, whatever the clock layer range says, and it
detours them under congestion. In run 11 it took ``clknet_1_0_0_clk_regs``,
462 um between its pins, over met1 and met2 up to 250 um off its line, at
180 fF where a straight route has about 100, and half of one subtree launched
late. The trunk nets are therefore routed ahead of the signals. The guides
stage (``flow/lib/global_route_guides.tcl``) routes them alone, then marks them
special, which the router skips, while it routes every other net, and the
global-route stage reads all guides back from the database. The stage reports
every trunk net against its pins' span (``reports/groute_clock_routes*.txt``)
and marks a net detoured when it covers over 1.5 times its span (2 times with
more than three pins) with over a quarter of its gcells on li1 to met2.
