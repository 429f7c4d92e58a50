=============
Design review
=============

The plan was reviewed before design work by reading only the requirements and
the plan, and working concrete cases through it. A second reading of the plan
added five cases (S1 to S5), and writing the reference model and the RTL from
the specification added the rows marked T. Work after the RTL freeze that
changed the architecture has rows of its own at the end. Each row gives the
failing case, the fix now in the specification (or the reason for none), and
the test or run that covers it. Where that coverage is partial, the row says
what is left out.

Bench runs are named by their plusargs (``test=...``) as listed in
``design.json``. Every bench run compares the result stream word for word with
the reference model, so a bench run shows that the RTL does what the model
does, and the model checks (``model/check_model.py``, each of which can also be
run broken with ``--break``) show that the model meets the figure. The model
figures quoted below come from ``python3 -m model.check_model`` on the model
as it stands since commit 1b969c9. Unit benches run with ``make unit``. Run
figures are run 11's (commit 537b6d8, the frozen RTL) unless another run is
named.

Serious
=======

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - id
     - failing case
     - fix
     - covered by
   * - R1
     - The CP correlation saw only the 72 - d CP samples after a window that
       started d into the CP. At d = 36 a symbol up to 36 samples late gave
       equal early and late sums, a timing error of 0.
     - Capture starts at the CP start and writes sample n at (n - L + d) mod
       1024. Each location is read on port 1 before its copy overwrites it, so
       all L products are formed.
     - ``test=offsets`` (signal 20 samples late, tracking on);
       ``test=backpressure,case=early`` (12 samples early, negative moves);
       CP sums and timing error per symbol in the front-end unit bench. No
       model sweep of the timing error over offsets was written.
   * - R2
     - A window at a fixed offset into the CP shifted 80-sample-CP symbols by
       8 samples against 72-sample ones, leaving a phase slope of 0.049 rad per
       subcarrier on symbols equalized with symbol 0's estimate.
     - The window advance d counts back from the body start, the same for both
       CP lengths.
     - ``test=resets,case=cp_mix`` (reference only on the 80-sample symbol,
       data on the 72-sample ones, played in full after the reset checks).
   * - R3
     - The window advance puts a ramp of 2 pi k d / 1024 into the estimates.
       At d = 36 and comb spacing 6, linear interpolation left 15% rms error on
       a perfect signal.
     - Every bin is turned back by the known ramp before estimation and
       equalization, so estimates are stored ramp-free; d is limited to 16 and
       the window moves only at a reference symbol.
     - model check ``window_ramp`` (d = 16, spacing 6); ``test=apb,case=nr``
       (d = 16 on the bench, spacing 2); ``test=offsets`` (moves at reference
       symbols). No bench run combines d = 16 with spacing 6.
   * - R4
     - Each symbol has its own FFT exponent, but estimates were stored as
       plain values, so a data symbol one exponent step from its reference was
       equalized at half or twice the scale.
     - The channel memory keeps the estimate's exponent, and bins are aligned
       by the difference before equalization.
     - model check ``exponent_step``; ``test=level_step`` (data symbols 0.8 dB
       above the reference symbols, several at another exponent).
   * - R5
     - Shifts of 0 to 2 cannot hold a radix-4 stage's growth of 4 times root 2.
       30,000 x (1+j, -1+j, -1-j, 1-j) reached 42,426 after a 2-bit shift. The
       derotator overflowed the same way on a 45 degree turn.
     - Shifts of 0 to 3 from the largest I or Q magnitude, and the derotator
       saturates.
     - model check ``datapath``; the four-point pattern in the FFT unit bench;
       ``test=fullscale`` (the pattern as two windows, then turned by the
       NCO so that the derotator saturates).
   * - R6
     - All 300 in-band bins were sliced, so QPSK reference elements sliced as
       256-QAM gave 0.97% EVM on a perfect signal.
     - A per-symbol element map (reference, excluded, data with its order),
       and error power over data elements only.
     - ``test=map`` (comb spacing 3 with offsets, a reference-only symbol, two
       excluded symbols, unallocated resource blocks, mixed orders).
   * - R7
     - Each reference symbol's estimate replaced the last one. At comb spacing
       6 a true 3.0% EVM read 3.9%.
     - Estimates are averaged over the measurement's reference symbols and
       smoothed first (S4).
     - model check ``estimation_noise``: measured against true EVM, 1.027
       with eight reference symbols averaged, and 1.085 rms over six
       measurements with a single reference symbol, of which the worst alone
       reads 1.162. ``test=workload`` runs the averaging over four reference
       symbols bit-exactly. The 10% figure rests on the model check alone.
   * - R8
     - The core copied live APB registers at a symbol boundary, so a later
       write could reach it half old, half new, and symbols already captured
       got new settings.
     - APPLY loads a frozen shadow with a pending bit until the core takes it.
       Every field is taken at the capture start and travels with the symbol.
     - ``test=config_change`` (new settings applied during symbol 5 of a
       measurement; a second APPLY while pending fails, and register writes
       while pending do not reach the shadow); APPLY while pending in the
       control unit bench.
   * - R9
     - Either reset cleared both sides of every crossing, so a lone reset could
       land a half-reset value or address, and a core reset could change SRAM
       pins in mid-cycle.
     - Held crossing data and handshake levels are never cleared by the other
       side's reset, and a side leaving reset realigns to the other (T6). SRAM
       pin registers take the reset synchronously (S3).
     - ``test=resets,case=cp_mix``: ``rst_n`` alone in mid-traffic with a
       memory read in flight, a sample with a frame strobe in the first cycle
       after the release, then ``presetn`` alone with a write in its first
       ``pclk`` cycle. Control unit bench (``tb_apb_regs``): ``presetn``
       during a held memory write and during a memory read, with an apply
       pending, both resets together, and an access in the first cycle after
       each reset. Partial: the bench's ``presetn`` comes while no APB access
       is in flight, and only the unit bench asserts it during one.
   * - R10
     - Only a dump cleared the accumulators, so a reset in mid-measurement left
       old partial sums: the next measurement read 1.18 times too high.
     - The first symbol of a measurement writes instead of adding (T1). A
       measurement starts on a reference symbol, and the estimate is invalid
       after a core reset.
     - model check ``partial_measurement``; ``test=resets,case=cp_mix`` (core
       reset a third of the way into a measurement, then the whole case again,
       dump included, against the model).
   * - R11
     - Dump words filled all 64 bits and records could land between them. A
       slow consumer let the dump fill the FIFO and records were lost.
     - Every word carries its type. A dump word enters only while a whole
       record fits behind it.
     - ``test=backpressure,case=early`` (``res_ready`` low for three and a
       half symbol periods, then high one cycle in eight across the dump with
       a stall of 6,000 cycles in it; the run fails unless a record is
       dropped); control unit bench (``tb_results``).
   * - R12
     - The APB wait bound left out the dump and the pilot pass, so an access
       could wait as long as ``res_ready`` stayed low.
     - Every pass but the estimate pass leaves one cycle in three of each
       512x32 macro free. The dump only reads and never holds the port.
     - Back-end unit bench: APB memory accesses in every pass, failing above 8
       cycles outside the estimate pass and 380 in it. ``test=backpressure,
       case=early``: accumulator reads while the dump is stalled, which fail
       if the stall ends first. ``test=apb,case=nr`` makes memory accesses
       through every pass and prints the longest wait, but sets no bound.
   * - R13
     - Only one and three multipliers were scheduled, and the results unit was
       under-counted.
     - A two-multiplier schedule, results re-estimated, and the back end's
       1,400 cycles as a hard budget.
     - trial synthesis per unit (run 2, block plan, Size); ``bench_symbol_cycles``
       from ``test=workload`` at one multiplier (5,332 of 5,480 on the frozen
       RTL, 5,292 on the current RTL); the back-end unit bench's budget check
       (1,397 cycles at most on the current RTL, 1,436 on the frozen RTL; see
       B1 below).
   * - R14
     - A row of four banks and a 512x32 did not fit the core width below about
       38,150 cells.
     - 60 um bank gaps, a row sum of 2,962 um held against the outline, and an
       east column for the 512x32 macros if needed.
     - Outline derivation at the RTL freeze (block plan, Floorplan), where the
       row needs 2,962.22 um of the core's 3,315.68 um. The floorplan stage
       prints that sum but fails on nothing, and the floorplan check
       (``make check-floorplan``, in CI) holds the orientations of a row or a
       column, not the width. See B3 for the column.
   * - R15
     - Fed over whole met5 straps, the IR analysis treats met5 as ideal.
     - Feed points only at the met5 strap ends on the block's edges, which are
       the west and east edges (T4).
     - sign-off ``ir`` with ``power.sources`` at the 148 ``VPWR`` and 150
       ``VGND`` strap ends (0.48% on each rail); ``make check-power-sources``
       holds the sign-off table to the final DEF.
   * - S1
     - Averaging estimates without aligning their phase: ten reference symbols
       with a 100 Hz residual offset averaged to magnitude 0.64, and a window
       move of one sample left 53 degrees between estimates at subcarrier 150.
     - Before each average the stored estimate is turned by the window move
       and by the common phase error measured against it in the pilot pass.
     - model check ``residual_offset``; ``test=offsets`` (100 Hz left after
       the NCO, moves at reference symbols).
   * - S2
     - A data symbol has no pilots, so its common phase error was the angle of
       a zero sum. 7.7 degrees of drift at 100 Hz broke 256-QAM.
     - On a symbol without pilots the phase is predicted from the averaged CP
       frequency error and the time since the last reference symbol.
     - model check ``phase_prediction``; ``test=offsets``.
   * - S3
     - An asynchronous reset assertion into the SRAM pin registers could
       capture a half-cleared address with the write enable still active.
     - The reset's assertion is synchronized too. The SRAM pin registers take
       it first, synchronously, and the rest of the core one cycle later.
     - control unit bench (``tb_reset_sync``: the edges from the reset input
       to the early and the late reset); ``test=resets,case=cp_mix``. Partial:
       no test looks at the SRAM pins during the reset edge, and a mutant
       that leaves a symbol-buffer request register without reset
       (``g_request[6].write_enable_q``) survives in run 11.
   * - S4
     - A measurement's first reference symbol has no earlier estimates, so at
       comb spacing 6 EVM read up to 29% high.
     - Raw estimates are smoothed over nine neighbouring reference elements
       before interpolation (five were planned; five and seven still read 11.7%
       and 10.0% high).
     - model check ``estimation_noise`` (single reference symbol, 1.085 rms
       over six measurements, the worst 1.162; see R7).
   * - S5
     - Moving the window earlier made two symbols need the same samples.
     - An early move shortens the moved symbol's CP capture, the missing
       products are left out of both halves, and each move is at most 16
       samples.
     - model check ``early_move``; ``test=backpressure,case=early``.
   * - T1
     - On a measurement's first symbol only data elements were written, so
       subcarriers that are reference elements of that (reference) symbol kept
       an earlier measurement's sums.
     - The first symbol writes every subcarrier, 0 where the element is not
       data.
     - model check ``partial_measurement`` (the whole dump against a fresh
       block); ``test=resets,case=cp_mix``.
   * - T2
     - At comb spacing 1 the pilot pass needed 300 pilots, 450 cycles with the
       APB slots, which breaks the one-multiplier schedule.
     - The pilot pass uses at most 100 pilots (every second or third reference
       element at spacing 2 or 1).
     - back-end unit bench (pass cycle counts and the budget check, spacing 1
       with pilots at 1,396 cycles).
   * - T5
     - The timing error 8 L (abs(S_L) - abs(S_E)) / max compared bare
       correlation magnitudes, which follow the OFDM signal's power in each
       CP half: about 10 samples rms of noise on a clean, aligned signal, so
       tracking moved the grid at random and the offset cases read 14 to 65%
       EVM.
     - Each half's correlation is normalized by its own power before the
       difference.
     - ``test=offsets``; front-end unit bench (CP results).
   * - T6
     - The handshake toggles of the plan, cleared by their own side's reset,
       look like a new request to the other side, so a request could be seen
       twice after a lone reset.
     - Four-phase request and acknowledge levels, each cleared only by its
       own side's reset. A side leaving reset ignores a request already up.
     - control unit bench (``tb_apb_regs`` counts every request the core model
       serves, so one served twice or lost fails it);
       ``test=resets,case=cp_mix``.
   * - T7
     - Error power in 2^-16 of the mean power per element read errors below
       0.4% as zero, so records read 0.21% for a true 0.3%.
     - Error and reference power in 2^-24 units.
     - model check ``datapath`` (record EVM against datapath EVM).

Minor
=====

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - id
     - case
     - fix
     - covered by
   * - M1
     - The plan's utilization left out taps but claimed to count as the
       sign-off tool does, and the die was 1.595:1.
     - Utilization defined explicitly (cells before taps plus macros, over the
       core), and the die is 1.6:1.
     - ``make check-floorplan`` holds the starting utilization within a point
       of 45% (44.9%) and the die at 1.6:1, in CI and on run 11's final
       database.
   * - M2
     - "Four consecutive bins lie in four banks" fails for bins 3 to 6.
     - Bins 4m to 4m+3, and bin k at digitrev(k).
     - FFT unit bench (bank images against the model, and no address read and
       written at one macro edge). The four-bank property of bins 4m to 4m+3 is
       not checked on its own. The back end reads one bin a cycle and does not
       rely on it.
   * - M3
     - The accumulator memory's unused port-1 pins faced an edge flush with the
       core.
     - It stands 20 um in, and the channel memory has a 100 um band.
     - Not checked by a script. The floorplan stage places the accumulator
       memory 20.24 um from the east edge and 21.88 um from the south edge of
       the core, and run 11's placement, routing and LVS checks pass with its
       port-1 pins tied off.
   * - T4
     - The plan put the met5 feed points on the north and south edges, but
       met5 runs east-west in the kit.
     - Feed points at the strap ends on the west and east edges.
     - sign-off ``ir`` (run 11, feed points at x = 0.8 and 3,335.2 um);
       ``make check-power-sources``.

Changes after the review
========================

These changed the architecture or the floorplan after the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - id
     - case
     - fix or decision
     - covered by
   * - B1
     - After the RTL freeze the back-end unit bench's budget check read 1,436
       cycles on a reference symbol, against the hard budget of 1,400.
     - The back end's passes overlap (commits 14c90b0 to 1611e78): the
       estimate pass starts while the CORDIC runs, the data pass starts two
       reads before the estimate pass's last, and the record follows the done
       pulses. Commit ae3ab7c corrects the pilot-sum shift of that change.
       Unit synthesis gives 226 more cells, and the outline stands.
     - back-end unit bench budget check (1,397 cycles at most, comb spacing 3
       at offset 0); estimate unit bench (``est_tb_cpe``, pilot sums around the
       24-bit scaling bounds, bit-exact); ``test=low_level`` (pilot sums small
       enough to need no shift). Partial: run 12 laid this RTL out through
       the detailed route and ran sign-off's timing and layout checks on it,
       where setup still fails, but no whole ``make signoff`` has taken it, so
       its DRC, LVS, IR drop and netlist simulation are unchecked.
   * - B2
     - The plan sized the outline for about 0.45 mm2 of cells, but the frozen
       netlist has 113,042 cells and 977,427 um2 with scan twins.
     - The outline was derived from the frozen netlist at the RTL freeze and
       fixed there: die 3,336 x 2,085 um, 44.9% starting utilization
       (``flow(die_size)``).
     - sign-off goal ``die_area_um2`` (at most 6,955,560 um2, run 11 passes);
       ``make check-floorplan``; sign-off ``placement`` and ``macros`` in run
       11.
   * - B3
     - The east column for the 512x32 macros (R14) is needed only if the core
       is narrower than a row.
     - Not taken. The frozen outline leaves 353 um spare in the row, which
       widens the channel between bank 3 and the 512x32 macros.
     - Not covered. The column remains in the floorplan script, but no run
       has placed, routed or timed it, and the floorplan check only accepts
       its orientations.
   * - B4
     - The requirements estimate 38,000 cells, but a 16x16 product costs about
       1,200 cells in sky130hd, and the design holds about 33 full products.
     - ``TWIDDLE_MULTIPLIERS`` is 1, the value nearest the estimate. The
       channel estimate keeps one subcarrier a cycle, because two cycles a
       subcarrier would need a second FFT multiplier (block plan, Size).
     - sign-off ``size`` (113,042 cells within 1.5 times the locked 76,000);
       ``bench_symbol_cycles`` within 5,480 at one multiplier (``test=workload``).
   * - B5
     - After layout the ACLR channel sums failed setup at ss (run 12's sign-off
       -0.308 ns, run 15's global route -0.121 ns): the start bin's clear and
       the channel select fanned out over 144 bits through about 1 ns of
       buffers ahead of the 48-bit adders.
     - Commit 231e088 selects each channel's term as it is registered and
       takes the clear after the adder (``pc_next = start ? term : pc +
       term``). The sums and their timing at the unit's ports do not change.
       It adds 64 flip-flops.
     - ACLR unit bench (``dp_tb_aclr``, 4 passes, bit-exact) and the whole
       bench in CI; run 19 has no failing endpoint at global route. Partial:
       no sign-off run has taken this RTL yet.
