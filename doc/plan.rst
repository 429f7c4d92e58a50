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
configuration with ``CTRL.run`` set while it was stopped. The grid's first CP
starts ``FRAME.offset`` samples after that sample (the sample with
``smp_frame`` is sample 0). From there symbols follow back to back, counting
slot s = 0..19 and symbol l = 0..6. Later ``smp_frame`` pulses are ignored
while running. Clearing ``CTRL.run`` stops the grid at the next symbol
boundary.

Timing correction moves the grid. The timing error measured on a reference
symbol (see below) is rounded to whole samples, clamped to -16..+16 and
applied at the start of the next reference symbol, when ``CTRL.track`` is set.
A positive correction (signal late) delays that symbol's CP start by the
correction: the samples in between are not captured. A negative correction
starts the symbol's capture at CP sample n0 = -correction instead of 0: the
first n0 CP samples are not captured and their CP products are left out. The
grid then continues from the moved symbol. A move is applied only at a
reference symbol, so that a reference symbol and the data symbols equalized
with its estimate share one alignment.

A reference symbol's correction becomes pending when the next symbol starts,
and is dropped if that symbol itself started with a move (it was measured
before the move). The pending correction is applied and cleared at the next
reference symbol when ``CTRL.track`` is set; with tracking off the latest value
is kept. Every configuration field, the NCO step included, is taken at a
symbol's capture start: the first sample of the symbol is turned with the old
phase, then P adds the new step. The symbol number counts every symbol from 0
at the grid start and wraps at 16 bits. delta, the number of samples between
the last reference symbol's window start (CP start + L - d) and this symbol's,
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
it stood at the symbol's capture start. Writing stops after the window's last
sample, n = L - d + 1023. The samples L - d + 1024 .. L + 1023 (the last d of
the body) are read for the CP correlation only. The buffer then holds the FFT
window, the body advanced by exactly d samples, whatever the CP length.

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

For every CP sample c = n0..L-1, when its copy n = c + 1024 arrives, the
derotated sample x = x[c + 1024] and the stored y = x[c] (read on port 1 from
the same location before the copy may overwrite it) form

    p_I = x_I y_I + x_Q y_Q,    p_Q = x_Q y_I - x_I y_Q

at full precision, together with the power term ``|x|^2 + |y|^2``. The
products with c < L/2 add into the early sum S_E and the rest into the late sum
S_L (40-bit accumulators), and the power terms into P_E and P_L. At the symbol
end the CP synchronizer finds:

* k, the smallest shift that brings all of S_E, S_L and S = S_E + S_L within
  -2^22..2^22 - 1 after ``>> k``, and applies it to all three;
* the magnitudes of S_E and S_L and the angle of S by the CORDIC below;
* each half's normalized correlation ``rho = min(65535, floor((m << (k + 16))
  / P))`` with ``m = (magnitude 19898) >> 15`` (the CORDIC gain taken out), and
  rho = 0 when P = 0. A half whose samples all match gives 32,768;
* the timing error in sixteenths of a sample, ``tau = (L (rho_L - rho_E)) >>
  12``. A late signal gives a positive tau. The correction in samples is
  ``(tau + 8) >> 4``, clamped to -16..+16;
* the frequency error, the angle of S in 65,536ths of a turn per 1,024
  samples (signed 16 bits). A residual offset f gives ``65536 f 1024 / 15.36
  MHz``.

Each half is normalized by its own power because an OFDM signal's power
differs between the two halves of a CP. Comparing bare magnitudes gave about
10 samples rms of timing noise on a clean, aligned signal, and tracking then
moved the grid at random.

The CORDIC (vectoring mode, 16 iterations) takes a 24-bit (x, y). If x < 0 it
starts from (-x, -y) with z = 32768, else with z = 0. Iteration i = 0..15 uses
the old x and y: if y >= 0, ``x += y >> i``, ``y -= x >> i``, ``z += A[i]``;
else ``x -= y >> i``, ``y += x >> i``, ``z -= A[i]``, with
``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0``.
The magnitude is the final x (1.6468 times the true one, up to 9.8 million, so
x and y are kept in 26 bits) and the angle is z as a signed 16-bit number.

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
6), subcarrier m is a reference element of a reference symbol if
``m mod S = v mod S``. A data element is a subcarrier of an allocated resource
block (``RB_MASK`` bit ``m div 12``) that is not a reference element, on a
symbol of type data or reference-and-data. All other elements are excluded.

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
ramp: ``Y_r = W*[(k d) mod 1024] Y`` with k the signed bin and d the symbol's
window advance. The window starts d samples early, which multiplies bin k by
``exp(-2 pi i k d / 1024)``; the turn removes it. Stored estimates are kept in
this window-free form.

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

The raw estimates are smoothed over nine neighbours:
``hs_j = sat16((sum_{j' = j-4}^{j+4} h_j' D[cnt] + 2^14) >> 15)``, summing
only the estimates that exist, with cnt their number and
``D[cnt] = round(32768 / cnt)``. Smoothing keeps the estimation noise of a
single reference symbol low enough that even the first reference symbol of a
measurement adds under 10% to a measured EVM at comb spacing 6. Five
neighbours were not enough: the overlapping windows left about 0.19 of the
raw noise after interpolation, and a single reference symbol read 11.7% high
at 3% EVM; seven read 10.0% high and nine 8.5%. The cost is a bias on a
strongly frequency-selective channel, which a conducted test connection does
not have.

Subcarriers between references are interpolated linearly. For m between the
references at m_a and m_b = m_a + S, with t = m - m_a,
``H_new = hs_a + ((hs_b - hs_a) F[S][t] + 2^14) >> 15`` and
``F[S][t] = round(32768 t / S)``. Subcarriers below the first reference or
above the last take the nearest reference's value.

The estimates are averaged over the reference symbols of a measurement. Before
the average, the stored estimate is turned onto the new symbol: by the window
move tau applied at this symbol's start and by the common phase error phi
measured against it in the pilot pass, ``H_old' = W*[(k tau + phi_1024) mod
1024] H_st`` with ``phi_1024 = ((phi + 32) >> 6) mod 1024``, and it is brought
to the new symbol's exponent, ``align(H_old', E_H - E)``. The n-th reference
symbol since the average restarted then stores
``H_st = H_old' + (((H_new - H_old') G[min(n, 16)] + 2^14) >> 15)`` with
``G[n] = round(32768 / n)``; the first (n = 1) stores H_new. The new exponent
E_H is the symbol's E. The average restarts at the start of a measurement, at
a core reset and when the grid starts, and n saturates at 16. Word 450 of the
channel memory holds E_H in bits 3:0, n in bits 15:8 and the valid flag in bit
16. Only a core reset makes the estimate invalid.

Common phase error
------------------

On a reference symbol with a valid stored estimate, the pilot pass takes the
common phase error phi (65,536ths of a turn) as the angle of
``Z = sum_j h_j conj(H_st'(m_j))`` over the used pilots, where H_st' is the
stored estimate turned by the window move, ``W*[(k tau) mod 1024] H_st``. It
uses every reference element at comb spacing 3 or 6, every second at spacing 2
and every third at spacing 1 (j mod q = 0), so at most 100. Z is scaled into
24 bits like the CP sums and its angle is taken by the CORDIC. The data
elements of a reference symbol are equalized with the updated estimate and are
not turned further.

A symbol without reference elements has no pilots. Its phase is predicted from
the averaged CP frequency error F_avg: ``phi = (F_avg delta) >> 10``, with
delta the number of samples from the last reference symbol's window start to
this symbol's. F_avg takes the first symbol's CP frequency error after the
grid starts and then ``F_avg += (f - F_avg) >> 3`` on every symbol, before
that symbol's prediction. The predicted phi wraps to 16 bits. Its data
elements are turned by ``W[phi_1024]`` after equalization. A reference symbol
without a valid estimate reports phi = 0.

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
data elements (48 bits), 0 on a symbol without data elements. Per-symbol EVM is ``sqrt(ERR / REF)``. During a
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
length is fixed at that write). It begins with the first reference symbol whose
capture starts after the arm, at least two symbols after the previous
measurement's last symbol and after that measurement's dump has ended, and
takes that many consecutive symbols. A grid start drops a running measurement
without a dump. Every
symbol while running gives a record; those of a measurement are flagged with
their index. After the record of the measurement's last symbol, the dump sends
the 300 subcarrier accumulators, one word each.

Throughput
==========

A buffer handed to the transform at a symbol end must be free when the symbol
after next starts capturing, 1,096 samples or 5,480 cycles later.

=========================================  ===========  ===========  ==========
step                                       3 multipl.   2 multipl.   1 multipl.
=========================================  ===========  ===========  ==========
FFT with stage drains                      1,380        2,020        3,940
pilot pass and angle (at most 100 pilots)  150          150          150
estimate pass                              350          350          350
data pass                                  900          900          900
total, of 5,480                            2,780        3,420        5,340
=========================================  ===========  ===========  ==========

The bench reports ``FIGURE symbol_cycles N``, the longest time over its
workload from a symbol's last sample at the port to the last word of its record
at the result port. It must be at most 5,480.

Size
====

The first synthesis counted the cells per unit (flat mapping at ss_100C_1v60,
each unit kept as a module for counting; run 2 in runs/).

=====================  =======================  =========  =======  ===========
unit                   module                   planned    cells    flip-flops
=====================  =======================  =========  =======  ===========
front end              ``evm_frontend``         5,000      9,802    1,040
CP synchronizer        ``evm_cp_sync``          2,500      8,624    1,238
symbol buffer          ``evm_symbol_buffer``    2,500      3,581    1,304
FFT, 1 multiplier      ``evm_fft``              7,500      11,053   1,331
back end with ACLR     ``evm_backend``          13,500     60,518   6,919
results                ``evm_results``          3,500      6,010    1,294
control                ``evm_apb_regs``         2,000      3,048    880
total                                           36,500     101,045  13,909
=====================  =======================  =========  =======  ===========

At three multipliers the FFT is 24,300 cells and the block 115,400, at two about
107,000. Cutting every multiplier's second operand into three slices for
timing (runs/README.rst, run 3) brought the block at one multiplier to 107,954
cells. ``TWIDDLE_MULTIPLIERS`` is therefore 1, the value nearest the planned
38,000 cells; its throughput figure is 5,332 of 5,480 cycles. The plan's
estimate left out the cost of multipliers in sky130hd: a 16x16 product is about
1,200 cells (11,000 um2) even Booth-encoded, and the elaborated design holds
66 partial-product multipliers, about 33 full products. The channel estimate
alone holds 30 of the partial products, because it writes one subcarrier a
cycle. Running it at two cycles a subcarrier would save about
8,000 cells but add 300 cycles to every reference symbol, which needs two FFT
multipliers (another 6,000 cells), so the estimate pass stays as it is.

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

========================  ==========================================  =====================================
macro                     contents                                    access
========================  ==========================================  =====================================
buffer A, banks 0-3       captured window, then FFT in place          port 0 writes, port 1 reads
buffer B, banks 0-3       the same, alternating with A                port 0 writes, port 1 reads
channel memory (512x32)   0-299 estimate, 300-449 weights, 450 E_H    port 1 reads, port 0 writes
accumulator memory        0-299 error power per subcarrier            port 0 only, port 1 tied off
========================  ==========================================  =====================================

The capturing buffer takes capture writes on port 0 and CP reads on port 1. A
CP read of a location always comes at an earlier edge than the capture write of
the same location. The transforming buffer takes the FFT's four writes and four
reads a cycle, then the back end's reads. The roles swap at every symbol end.

Back-end passes
---------------

APB accesses to the channel memory use port 0 at all times. The pilot and data
passes read it on port 1 only, so an APB access there waits at most one cycle
(when port 1 reads the same word). The estimate pass holds both ports for
about 320 to 360 cycles once per reference symbol, word 450 included, and an
APB access then waits for its end. The accumulator memory serves the data pass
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
reported phase. The data pass starts at the estimate pass's last read. On a
reference symbol the passes take 1,436 cycles at most (pilot pass and angle
160, estimate pass 333 to 360, data pass with the equalizer's tail 949),
36 over the 1,400 planned. The CORDIC takes 32 cycles, and nine-neighbour
smoothing needs five references of look-ahead at comb spacing 6.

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
spacing, ``REF.start``, ``REF.cell_id``, ``RB_MASK``, ``CTRL.nr_mode`` and the
measurement flags, all as they stood at the symbol's capture start. The CP
results (tau, frequency error) follow from the CP synchronizer before the
transform ends.
