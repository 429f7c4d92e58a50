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
       CP results per symbol in the front-end unit bench; the model check
       ``timing_accuracy`` sweeps the timing error over offsets of -36 to +36
       samples.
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
       Every field is taken where the symbol begins on the grid and travels
       with the symbol.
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
     - Each CP product is judged matched or not against the window's mean
       power, and the timing error is read from the products outside the run
       of matched ones (the plan, CP correlation), so it counts samples instead of comparing
       power.
     - ``test=offsets``; front-end unit bench (CP results); model checks
       ``timing_accuracy`` and ``tracking``.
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
       enough to need no shift). Every check of sign-off, DRC, LVS, IR drop
       and netlist simulation among them, passed on this RTL in run 22's
       ``make signoff`` and in run 23, the run of release 1.2.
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
       bench in CI; run 19 has no failing endpoint at global route, and
       sign-off's slack check passed on this RTL in run 22 and in run 23, the
       run of release 1.2.

Revision 0x0E7A0101
===================

The ECO 1 plan was worked through against the frozen RTL before its patch was
written, and each row gives a case that the plan gets wrong or leaves open,
with the fix or the reason to keep the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - id
     - case
     - fix or decision
     - covered by
   * - E1
     - Serious. The data pass holds a write from the first clk cycle of the
       data state (data cycle 0) to the accumulator's done pulse in data cycle
       947, the same on every symbol. A write whose request reaches the core
       in data cycle 0 is granted in cycle 948, or 949 when an earlier
       measurement's dump reads in 948. Its transfer then lasts 626 pclk
       cycles from the setup phase (12.52 us), against 9 for a free access
       and about 240 for a channel access in the estimate pass. One more
       behind an earlier dump and two more when the write follows another
       memory access give 629. Such a write passes four synchronizer
       crossings, the previous access's request and acknowledge falls and its
       own rises, and with each resolving a cycle late the transfer takes 633
       (12.66 us). Every other access on the APB port waits behind it, a
       ``STATUS`` poll included, and an ``APPLY`` behind it can miss the
       capture start it was meant for. A time-out in the interconnect that
       ends the transfer early leaves ``memory_busy`` high, so the slave
       decides no new access and later raises ``apb_pready`` in whatever
       transfer is then on the bus. A register read then returns
       ``memory_reply`` and a register write is dropped, both without
       ``apb_pslverr``. The plan puts off the exact bound until the patch
       exists, and the integration notes (Port budgets) refer to the
       interface for wait bounds that it does not give.
     - The ECO 1 plan states the bound now, because the bench is written from
       the specification ahead of the patch. The interface gives it for
       revision 0x0E7A0101 (an accumulator write waits at most 949 clk cycles
       for a data pass and completes within 633 pclk cycles, whatever
       ``res_ready`` does, and a channel access keeps its estimate-pass
       bound). It adds that a burst of writes waits at most once per data
       pass, 948 of every 5,480 clk cycles. The interface requires any APB
       time-out to exceed 633 pclk cycles and a ``presetn`` after any
       transfer that a time-out has ended, and the integration notes refer to
       it for the wait bounds. The 360-cycle bound in the block
       plan (Back-end passes) is marked as revision 0x0E7A0100's.
     - Back-end unit bench (``be_tb_backend``): a write requested in data
       cycle 0 waits 952 cycles from ``mem_req`` to ``mem_ack``, no
       accumulator write is granted inside the hold, and every access is
       bounded at 956 cycles. Bench run ``test=acc_wait`` (workload case):
       writes that meet the data passes of measured data symbols complete
       only after the pass, each within 949 core cycles and 12 pclk cycles of
       crossing. Not covered: the port-level wait of a write that reaches the
       core in data cycle 0, a reference symbol's data pass, a burst of
       writes, and late synchronizers, which no simulation resolves. The 633
       is a count of the crossings, not a simulated figure.
   * - E2
     - Serious. On a measurement's last symbol the last write-back is
       requested in data cycle 946 and the done pulse comes in 947. A held
       write is granted in 948, while the back end enters its record state
       only in 948 and starts the dump a cycle later, so the dump reads word 0
       in cycle 949 at the earliest and word w no earlier than 949 + 4w. The
       held write therefore always lands first, and the dump reports the
       written value in place of the measurement's sum. The plan says that the
       dump keeps revision 0x0E7A0100's outcome and takes port 0 ahead of
       APB, yet there such a write could be summed, lost or reported. A write
       that reaches the core after the pass is served in the dump's free
       cycles, so its order against the dump's read of its word is free. One
       to word 0 reaching the core in cycle 949 lands after that read, and
       one to word 10 lands before it.
     - No change to the design. Holding a write until the dump has read its
       word would make the wait depend on ``res_ready``, which R12 rules out.
       The interface's row for APB access and the dump says that a write held
       through a measurement's last data pass lands before the dump, and that
       a later write lands before or after the dump's read of its word (the
       order is free). Software that needs the measurement's sums writes no
       accumulator word below 300 while ``STATUS`` shows a measurement or a
       dump running. The plan's sentence on the dump is corrected.
     - Back-end unit bench hold cases: writes to word 0 requested in data
       cycles 947, 948 and 949 of a measurement's last symbol are granted in
       948, 948 and 950, and dump word 0 carries the written value, the
       written value and the sum. Bench run ``test=acc_wait``: the write held
       through the last measured symbol's data pass must appear in the dump.
       Not covered: a write issued once the dump has begun.
   * - E3
     - Minor. The interface says that an APB access waits for the end of the
       estimate pass and then takes effect, but only channel accesses do
       (``chan_apb`` has the ``estimate_busy`` term and ``acc_apb`` has not).
       At comb spacing 3, offset 0, the estimate pass starts in cycle 120 and
       the data state in cycle 450, while ``estimate_busy`` is still high. An
       accumulator write reaching the core in cycle 300 takes effect at once,
       and one in cycle 451 takes effect in cycle 1,398, long after the
       estimate pass. Read beside the new row, the interface would add both
       passes to an accumulator write's wait (about 1,300 clk cycles).
     - The interface's row for the estimate pass names the channel memory. The
       accumulator row says that accumulator accesses never wait for the
       estimate pass, so that a write in its last cycles waits for the data
       pass instead.
     - Back-end unit bench: its APB agent's accumulator writes are bounded
       by the hold alone, and channel accesses at 380 cycles in the estimate
       pass. No bench run makes accumulator writes on a reference symbol.
   * - E4
     - Minor. A write to word 40 is held from data cycle 100, and ``presetn``
       is low for three pclk cycles from data cycle 200. The core keeps the
       request and grants it in cycle 948, after the APB side has left reset.
       A read of word 40 issued as the slave leaves its reset synchronizer is
       sent at once, but the core takes it only once the held write has been
       served (``take`` needs ``dst_valid`` low). It completes about 490 pclk
       cycles after the release, and up to the bound of E1 in general, where
       the interface says it completes normally after five pclk edges. The
       plan says that the APB side realigns to the crossing, while in the RTL
       it sends at once and the core queues the new request.
     - No change to the design. The interface's row for ``presetn`` alone
       adds that a memory write taken by the core before the reset still takes
       effect, at the end of the data pass if it waits there. The row for the
       first cycle after a reset adds that a memory access then waits for such
       a write, up to the bound of E1, while register accesses do not. The
       plan's sentence is reworded to match.
     - Bench run ``test=acc_wait``: ``presetn`` falls under a held write,
       and the word reads the new value afterwards. Not covered: the
       ``STATUS`` read in the first cycle after the release and a read of the
       same word queued behind the held write.
   * - E5
     - Minor. With a write to word 40 held, ``rst_n`` falls in data cycle
       400. The core enters reset at the third clk edge, which clears the
       taken request (``dst_valid``), and the slave answers with
       ``apb_pslverr`` about five pclk cycles after the fall, once it sees
       ``core_ready`` low. The write has no effect unless the pass ended in
       those three clk cycles, as the plan says. A write now stays in the core
       for up to 948 clk cycles instead of a few, so this becomes the usual
       outcome of a core reset during accumulator writes, and no run covers
       it (R9's run has a read in flight).
     - None to the design or the interface, whose row for ``rst_n`` alone
       already says that a memory access in flight returns ``apb_pslverr``
       and may have taken effect. Software rewrites the word after
       ``STATUS`` stops showing the core in reset if it needs it, although a
       measurement's first symbol writes every word below 300 anyway (T1).
     - Bench run ``test=acc_wait``: ``rst_n`` falls under a held write,
       which completes with ``apb_pslverr`` while the word keeps its old
       value, and a write after the core reset does not wait.
   * - E6
     - Minor. The plan says both that the done pulse ends the pass and that a
       held write is granted in the first cycle after the pass ends, so a
       request reaching the core in data cycle 947 may be granted in 947 or
       948. Both are safe, because the last write-back was requested in 946,
       but the bound and the order against the dump depend on the choice. On
       a measurement's last symbol, writes to word 0 that reach the core in
       cycles 947, 948 and 949 are granted in 948, 948 and 950, because the
       dump's read of word 0 takes cycle 949 ahead of APB. Dump word 0 then
       shows the written value, the written value and the sum.
     - The plan states that the hold covers data cycles 0 to 947, the done
       pulse included, so that a held write is granted in cycle 948 at the
       earliest. Software is told that a write reaching the core after the
       pass is served at once and lands after the pass's last write-back.
     - Back-end unit bench (``be_tb_backend``) driving ``mem_req`` into
       cycles 947, 948 and 949 of a measurement's last symbol and checking
       the grant cycles and dump word 0 as above.
       Bench run ``test=acc_wait``: writes that reach the core 4 and 1 cycles
       before the done pulse, with it, and 1 and 3 cycles after it, each read
       back.
   * - E7
     - Minor. The plan's premise, that software has no safe moment to clear
       accumulator words while the grid runs, does not hold. A symbol outside
       a measurement neither reads nor writes the accumulator memory
       (``acc_en`` stays low), so in revision 0x0E7A0100 a write outside a
       measurement was never lost. A measurement's first symbol writes every
       word below 300 without reading it (T1), so no clearing is needed
       before a measurement. Under the plan such writes still wait up to 948
       clk cycles in every symbol period of 5,480 (17%) while the grid runs,
       for no gain.
     - The hold stays on every data pass. Limiting it to measurement symbols
       would leave the bound that software and integration must allow for
       unchanged and add a case to verify. The plan's premise is corrected,
       since what the ECO fixes is the outcome of a write during a
       measurement. Software is told that a write outside a measurement takes
       effect and stays until a measurement's first symbol writes the word,
       and that it may wait up to the bound while the grid runs but never
       while the grid is stopped.
     - Not covered by a run of its own. The accumulator-wait run writes
       during a measurement only.
   * - E8
     - Minor. The back-end unit bench's APB agent writes accumulator words 300
       to 511 at random and fails an access that waits more than 8 clk
       cycles in the data state, or 380 while ``estimate_busy`` is high. Under
       the plan such a write waits up to 951 cycles from ``mem_req`` to
       ``mem_ack``, and one made in the data state's first cycles is counted
       as an estimate-pass access, so the bench fails on the first write that
       meets a data pass. The plan names only the top-level bench among the
       files that the patch touches.
     - The patch includes the unit bench, which classes an accumulator write
       by the hold instead of by the back end's state and bounds it at 956
       cycles (the 948-cycle hold added to the 8 that the bench allows a free
       access). Reads and channel accesses keep their bounds of 8 and 380.
     - Back-end unit bench (``be_tb_backend``) with the patch and the new
       bound, in ``make unit``.
   * - E9
     - Minor. The slave decides no access while ``memory_busy`` is high, so no
       APB read can wait beside a held write, and the dump (E2) is the only
       reader beside one. Reads are still granted in free cycles during a
       pass, though, so a read-modify-write by software can still drop a
       symbol's error. On a data symbol after a measurement's first, the pass
       reads word 40 in data cycle 164 and writes it back in 169. A software
       read of word 40 granted in cycle 100 returns the sum before this
       symbol, and the write of that value plus a change is held to cycle
       948, where it replaces the symbol's sum.
     - No change. APB has no atomic read-modify-write, and holding reads as
       well would only move the window to a later pass. The interface keeps
       its row for an APB read and a pass (the word before or after the pass's
       write) and adds that a read after a held write returns the written
       value. Software changes accumulator words during a measurement only by
       plain writes.
     - Bench run ``test=acc_wait``: a read of a word outside the
       subcarriers just before each write in a pass must not wait, and reads
       just after the write and after the record return the written value.
       Not covered: the read-modify-write of a measured word with its dump
       word checked.

Revision 0x0E7A0200
===================

This revision replaced the CP correlation's sums with a decision on every CP
product and reads the timing error from the run of greatest score. A move now
needs a decisive reading or a confirmed one, and every reference symbol's
estimate is taken at the carrier's delay and turned by the change of delay
before the average, with least-squares lines at the band edges. The review of
these sections read only the requirements and the plan. Cases marked as
reproduced were run on the model as it stood before the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - id
     - case
     - fix or decision
     - covered by
   * - D1
     - Serious. A silent input gives W = 0, k = -10, P' = 0 and th = 0.
       Every product then scores 0 and B = 0, and the plan's test
       B < th (L >> 2) reads 0 < 0, which is false. With s = t = n0 = 0 the
       reading is tau_s = -72, and B - Q >= 72 th holds, which makes it
       decisive. With tracking on the grid slides 16 samples early at every
       reference symbol and never locks when the carrier appears. Any input
       with lambda P' < 32 does the same. The model already read 0 for B = 0,
       and the fault was in the plan alone.
     - tau_s is 0 when B = 0 or B < th (L >> 2), and a reading of 0 is never
       decisive. The model is unchanged.
     - ``silent_input`` (an all-zero input and one of a single LSB every 64
       samples, each for six symbols before an aligned carrier, tracking on:
       no move, every silent symbol reads 0 and not decisive). Run with
       ``--break`` on the plan's former test it reads -72 and -80 and moves
       the grid. Bench cases ``silent_zero`` and ``silent_lsb`` (the same
       inputs, six symbols each, tracking on): no move, every silent symbol
       reads 0, and the EVM over the whole measurement lies within 10% of
       the injected noise's. The frequency errors of such symbols are kept
       out of the frequency average since revision 0x0E7A0300 (row F1).
   * - D2
     - Serious. After an early move of n0 the reading counted only the formed
       products before the run, so a carrier T samples late against the moved
       grid read 0 for T <= n0 and T - n0 above, and the estimate took that
       reading as its delay. Reproduced: after a move of -16 a carrier 20 late
       read +4 (decisive) with D = 4, one 30 late read +14, and one 14 late
       read 0 with D = 0.
     - tau_s = s - (L - t) when the run starts after the first formed product,
       since a late carrier leaves every product before its start unmatched.
       Such a reading is never decisive. A run over every formed product
       (n0 > 0, s = n0, t = L) leaves the late side unknown, and the
       estimate then takes D = D_H - mv. Forming all L products from the last
       16 samples kept was rejected because it costs 512 flip-flops.
     - ``late_after_early_move`` (carriers 20, 30 and 14 samples late after a
       move of -16 and 4 late after -10, two seeds each: the reading within a
       sample of the carrier when it is later than n0, never decisive, and D
       within a sample of the carrier). All eight cases failed before the fix.
       Front-end unit bench: early-move cases with the late side unknown,
       bit-exact. Bench case ``late_after_early_move`` (a decisive misreading
       of -16 moves reference symbol 3 early against a carrier 4 late: it
       reads 20, and the data symbols after it read 1.040 of the true EVM).
   * - D3
     - Serious. A grid stop and a quick start. Read literally, the old grid's
       last reference symbol's correction is taken up at the new grid's first
       symbol, after the grid start has cleared the memory. Its back end can
       still run after the new grid has started and become the first estimate
       of the new average. The new grid's data symbols before its first
       reference symbol are equalized with the old estimate and D_H, and the
       first reference symbol's pilot pass measures phi against an estimate
       turned without the jump of the grid. Reproduced in part: the model
       already dropped the correction, but the new grid's records before its
       first reference symbol showed the estimate valid, and that symbol
       reported phi = 27,538.
     - The plan gives the order at a symbol start: a grid start clears the
       kept readings, the pending correction and a reading not yet taken up,
       then a pending correction is applied, then the previous reading is
       taken up. A grid start makes the estimate invalid, taken by the back
       end with the grid's first symbol in symbol order, so the old grid's
       last passes finish as the old grid's. The new grid's first reference
       symbol has no pilot pass, reports phi = 0, stores its own estimate
       (n = 1) and takes D = tau_s. The interface states when the valid flag
       is set and cleared.
     - ``grid_restart`` (an untracked grid 10 samples early stops after a
       reference symbol, and a tracked grid starts on the carrier with a data
       symbol first: no move, no record before the first reference symbol
       with the estimate valid, phi = 0 there, readings 0). It failed before
       the fix. Back-end unit bench (a grid start on a data symbol and on a
       reference symbol); bench case ``measurement`` (a grid stop and start,
       phi 0 at the new grid's first reference symbol). Bench case
       ``grid_restart``: a reading that arrives after a grid stop must not
       move the tracked grid that starts 64 samples later. It fails with the
       RTL's drop of that reading removed. Bench case
       ``reading_after_restart``: the old grid stops after its reference
       symbol 1 with a decisive reading of -10 still on its way, the new grid
       starts one sample later with tracking on, the reading reaches the front
       end 51 core cycles after the grid start, and the new grid's reference
       symbol 1 must not move; it fails with ``in_idle`` held at 0 in the logic
       of the stale-reading flag. Every bench case checks that a
       grid's records ahead of its first reference symbol show the estimate
       invalid and that this symbol reports phi = 0.
   * - D4
     - Serious. The lower edge line needs the first nine raw estimates, 3 S +
       v cycles of look-ahead more than the interior smoothing. In the worst
       case (comb spacing 3, offset 0) the estimate pass starts with the
       CORDIC at cycle 120, so the reference symbol's passes grow from 1,397
       to 1,406 cycles, over the budget of 1,400, and the channel memory is
       held longer than the plan's 360 cycles.
     - The estimate pass reads references 0 to 8 on its first nine cycles,
       so the lower window is complete before its first output and the line
       adds no cycle to a symbol with a pilot pass (the plan, Back-end
       passes). The hold of the channel memory lasts at most 360 cycles. The
       budget of 1,400 cycles includes the edge line.
     - Back-end unit bench's budget check: 1,397 cycles at most, estimate
       pass at most 360.
   * - D5
     - Minor. A symbol moved 16 samples early with L = 72 lasts 1,080 samples,
       5,400 cycles, so the buffer handed before it must be free 80 cycles
       sooner than the plan's 5,480 allow. The worst pair is two consecutive
       reference symbols (LTE symbols 0 and 1 with four antenna ports), which
       need about 5,357 cycles.
     - The plan's buffer budget is 5,400 cycles, and the bench's workload must
       include that pair with an early move of 16. The sign-off limit on
       ``bench_symbol_cycles`` stays at 5,480.
     - Bench workload: reference symbols 7 and 8 of the LTE four-port table,
       symbol 8 moved 16 samples early. ``symbol_cycles`` is 5,292 (symbol 7)
       and 5,289 at the moved symbol, and the bench holds it to 5,400.
   * - D6
     - Minor. The estimate took the raw reading as its delay while moves are
       filtered. A misreading by delta leaves a slope of delta samples in the
       new estimate, and at comb spacing 6 the nine-reference mean keeps only
       0.96 of the magnitude at delta = 3 and 0.89 at 5.
     - A reference symbol takes tau_s when the estimate is invalid, when the
       reading is decisive or within a sample of the previous reading on the
       same alignment, or when it is within a sample of D_H - mv. Otherwise it
       takes D_H - mv, limited to -60..60.
     - ``late_after_early_move`` (D from the prediction), ``offgrid_evm``
       (1.057 to 1.071 of the true EVM, as before); back-end unit bench
       (every row of the rule and both limits); bench case ``off_grid``.
   * - D7
     - Minor. "The smaller of the two" is ambiguous for negative corrections
       (between -3 and -1 it could be -3).
     - The plan says the one of smaller magnitude, as the model took it.
     - ``tracking``.
   * - D8
     - Minor. With th = 32, products 0 to 2 scoring -th and the last -th/2,
       tau_s = 2 and B - Q = 3.5 th, so the reading was decisive although a
       carrier cannot be both late and early and one left-out product does not
       score a full threshold. Reproduced.
     - A decisive reading also needs the run to reach one end of the formed
       products (s = n0 or t = L).
     - ``cp_rules`` (the case reads 2, not decisive), ``tracking``,
       ``timing_accuracy``. Bench case ``cp_sides``: a reading of 2 from a
       run that reaches neither end must not move the grid.
   * - D9
     - Minor. "Ties keep the longer run" is false for separate runs: the
       scores 16, 16, 16, 16, -32, -32, -32, 32, 32 keep the later run of two
       products over the earlier one of four with the same sum. Reproduced.
     - The text now says that within one run a tie keeps the longer run and
       that of two separate runs with equal sums the later one is kept. The
       rule is unchanged.
     - ``cp_rules`` (run [7, 9) kept).
   * - D10
     - Minor. The rotating CORDIC is not within 10 of the true values: at
       f = 155, S_f = 254 against 243.5.
     - The plan says within 11 (10.54 at f = 155).
     - ``cp_rules`` (every angle, largest error 10.54).
   * - D11
     - Minor. The width of e was not given. At k = -10 a loud tail of the
       previous symbol against a quiet window gives P up to 2^32, and P >> k
       up to 2^42.
     - P >> k saturates at 2^17 - 1 and e is 19 bits signed. A saturated e
       stays over 38,000, far above 2 th, so no decision changes.
     - ``cp_rules`` (P = 2^32 at k = -10); every other check gives the same
       figures as before.
   * - D12
     - Minor. F_avg near the wrap: with F_avg = 32,700 and f = -32,700 the
       full-width difference gives 24,525 instead of 32,717, and the predicted
       phase is off by about 145 degrees at delta = 3,288. Reproduced.
     - F_avg is a signed 16-bit angle, and f - F_avg wraps to 16 bits before
       the shift.
     - ``cp_rules`` (32,717), ``phase_prediction``.
   * - D13
     - Minor. After an early move the symbol begins on the grid n0 samples
       before its first captured sample, inside the previous symbol, so the
       sample at which configuration and the NCO step are taken was not
       defined.
     - Fields and the NCO step are taken at the sample after the previous
       symbol's last, which after an early move is the first captured sample
       (CP sample n0). The model already did so.
     - Bench workload: an APPLY lands 8 samples before the moved symbol 8's
       first captured sample and sets window 12 and a new NCO step, and the
       carrier's frequency steps at that sample. Taken one symbol later, it
       would change 334 of the case's 398 words.
   * - D14
     - Minor. If the comb spacing field could hold 4 or 5, the pilot step q
       and the interpolation fractions would be undefined.
     - No change to the design. The spacing is a two-bit code that selects
       only 1, 2, 3 or 6, and the plan now says so.
     - None needed.

Revision 0x0E7A0300
===================

This revision keeps the CP frequency errors of symbols without a carrier
out of the frequency average that predicts the phase of data symbols. A
frequency error counts only when its symbol matches like a carrier and so
did the symbol whose error gave its turn. The change was reviewed from the
requirements and the plan alone, twice: once as first proposed (rows F1 to
F8) and once with a second rule for F2 (rows F9 to F12). The figures are
the model's over seeds, with "true" the injected noise's EVM and "ideal" a
receiver that knows the channel and each symbol's phase on the same
windows.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - id
     - case
     - fix or decision
     - covered by
   * - F1
     - Serious. Every symbol fed its CP frequency error into F_avg. Six
       symbols of receiver noise (4.4 LSB rms) before an aligned 16-QAM
       carrier at 2% EVM gave random angles that F_avg kept for twenty
       symbols and more, and a measurement of symbols 11 to 24 read 25.0%
       against 1.977%. One LSB every 64 samples gives -1,798 from a CP sum of
       (1, 0), which turned the data symbols of the measurement that follows
       by 6 and 10 degrees.
     - f is kept when at least ``L >> 2`` products matched and
       ``W >= 2^10``. The grid start empties F_avg, the first kept f loads
       it, and only kept ones update it (the plan, CP correlation and Common
       phase error).
     - Bench case ``noise_before_carrier`` (25.0% before, 2.053% after,
       against 1.977%) and ``silent_lsb``, which now counts the whole
       measurement (10.8% before, 2.145% after, against 2.018%). Model check
       ``noise_before_carrier``: measured over true 1.051 rms for noise of 1,
       3 and 5 LSB, tracking on and off, 10 seeds each, and 11.0 with the
       former rule under ``--break``.
   * - F2
     - Serious. The first carrier symbol after noise is turned by the last
       noise symbol's random f. The products that still match are mostly those
       whose noise lies along that turn, so S_M leans toward it, and that f
       was loaded into F_avg whole. At 5% EVM with a measurement that begins
       on the carrier's first reference symbol, 15 of 100 seed pairs read
       more than 1.1 times the true EVM (rms 1.178, worst 3.04); at 300 Hz
       residual offset one symbol read 20.5%.
     - f is kept only when the symbol whose f gave its turn matched too (the
       grid start counts as a match), so the first carrier symbol after noise
       never enters F_avg and the next one loads it. A first fix, f from S_A
       after such a turn, was withdrawn (row F9).
     - Bench case ``noise_before_carrier_early`` (7.109% with F1's rule
       alone, 5.116% now, against 4.956%). Over the same 100 seed pairs 10
       still read more than 1.1 times the true EVM (rms 1.062, worst 1.20),
       which includes the estimation noise of a measurement's first
       reference symbol (the plan, Channel estimate).
   * - F3
     - Minor. An input of +-1 LSB on both I and Q at random has W = 2^10
       exactly, and pairs that equal y, -y or +-jy match exactly, so 77 of
       200 such symbols are kept with f near 0, +-16,400 or +-32,600. A 2%
       carrier at 300 Hz after it read 15.9% (20.9% before the change)
       against 4.1% ideal. Gaussian noise of 0.7 to 5 LSB rms kept none of
       200 symbols.
     - No change. Such an input is the output of a one-bit quantizer, not a
       down-converter's noise. Listed in the README's known weaknesses.
     - None.
   * - F4
     - Minor, or serious where the down-converter passes a DC offset or a
       spur. A coherent input before the carrier (4 LSB of DC on I and Q
       with 1 LSB rms of noise) matches like a carrier, so every symbol is
       kept with f from -258 to -482. A carrier at 300 Hz after it read 9.67%
       against 4.11% ideal, as before the change.
     - No change in this revision. Revision 0x0E7A0400 reloads the average
       when a louder input takes over (row G3).
     - See row G3.
   * - F5
     - Minor, worse than before the change. QPSK at 30% to 35% EVM keeps only
       a third or less of its symbols, and the average rests on a few biased
       f. At 30% and 100 Hz a measurement read 32.4% (31.3% before) against
       30.0% ideal.
     - No change. Such a carrier is far beyond any modulation's EVM limit.
       Listed in the README's known weaknesses.
     - None.
   * - F6
     - Serious, the same before the change. A carrier at -80 to -87 dBFS
       with a residual offset of 100 or 300 Hz reads f near -8 on almost
       every symbol, because below W of about 2^12 a difference of one LSB
       exceeds the threshold, only exactly equal pairs match and S_M is
       real. At -80 dBFS and 100 Hz a measurement read 10.8% against 6.8%
       ideal, and at -80 to -84 dBFS and 300 Hz 28 to 36 of 80 reference
       symbols read their timing more than one sample off.
     - No change in this revision. Listed in the README's known weaknesses.
     - None. Bench case ``low_level`` runs at 2 kHz, where this does not
       happen.
   * - F7
     - Serious, the same before the change. A carrier off the grid that
       appears after noise takes a wrong delay: the noise symbols' reference
       passes make the estimate valid with D_H = 0, and the carrier's first
       reference symbol, whose reading is not decisive, then takes D_p = 0
       (the plan, Back-end input scaling). With tracking off, 2% EVM and a
       measurement from symbol 11, a carrier 16 samples late reads 21 times
       its true EVM (8 late: 1.08 times); measured from the carrier's first
       reference symbol, one 8 samples late reads 8 times and one 16 late
       101 times (rms over 20 seeds).
     - No change in this revision. Revision 0x0E7A0400 mends it (row G1).
     - See row G1.
   * - F8
     - Minor, the same before the change. At 300 Hz and 5% EVM the grid's
       first symbol can read its timing 8 samples off, and with no valid
       estimate yet that reading is taken as D, so a measurement that starts
       there read 1.47 times the ideal EVM over 50 seeds (worst 29.5% against
       6.2%).
     - No change. The plan gives the first symbol's misreadings (CP
       correlation). Listed in the README's known weaknesses.
     - None.
   * - F9
     - Serious. The first fix for F2 took f from S_A after a turn that was
       not kept. Off the grid, S_A also holds the unmatched products that
       pair this symbol with its neighbours at full power, so a wrong f was
       kept and loaded whole. A carrier 48 samples late after noise read
       f = 3,914 on its second symbol and 521% EVM against 1.96%, and one 30
       samples late that returns after a gap of noise read 166 times its
       EVM (20 seeds, 300 Hz). Over the review's 3,280 runs that rule was
       more than 10% worse than F1's rule alone in 467.
     - Withdrawn. The rule of row F2 keeps S_M and drops the symbol's f from
       the average instead.
     - Model runs of the review: F2's rule is more than 10% worse than F1's
       rule alone in 96 of the 3,280 runs (row F12) and better in 118. No
       bench case plays a carrier off the grid after noise.
   * - F10
     - Minor. With F9's rule the plan's sentence that a carrier off the grid
       leaves F_avg where it is on the grid no longer held.
     - Holds again with F2's rule, since f counts only matched products.
     - None needed.
   * - F11
     - Minor, the same before the change. The grid's first symbol is turned
       by unity, so with a residual offset its S_M leans toward 0 too: at 5%
       EVM its rms error is 289, 802 and 1,490 units at 300 Hz, 600 Hz and
       1 kHz, against 123 for S_A. Counting the unity turn as not kept helps
       on the grid (600 Hz, 5%: 1.306 to 1.048 times the ideal EVM) but not
       off it (300 Hz, 16 samples late: first error 50 to 854 units).
     - No change. The plan gives the first symbol's limits (CP
       correlation).
     - None.
   * - F12
     - Minor, the cost of F2's rule. A carrier switched on 300 to 1,090
       samples into a symbol at 5% EVM and 300 Hz, measured from the next
       reference symbol, reads about 1.49 times the true EVM against 1.30
       with F1's rule alone, in 14 to 19 of 20 seeds (300 Hz alone reads
       about 1.29 times on the grid). A grid start at 1 kHz measured from symbol 0 reads 13.4% against
       13.1% (rms over 15 seeds).
     - Accepted for the gain of F2. The plan states the delay of one symbol
       (CP correlation).
     - None.

Revision 0x0E7A0400
===================

This revision keeps what the block takes from the input before a carrier
away from the carrier. A reference symbol that does not match like a
carrier gives no timing reading and leaves the channel estimate invalid. A
symbol that neither matches nor has a coherent S_A passes neither its turn
nor its match class on. A reference symbol whose window shift k rises by 4
or more restarts the estimate, and a kept f whose k rises that far reloads
the frequency average. A delay taken from a first reading that nothing
confirmed gives way to the next reading that disagrees. Rows G1 to G3 are
the faults that the change set out to mend. The change was then reviewed
from the requirements and the plan alone, twice, once with a focus on the
CP synchronizer and the channel estimate and once on the frequency average,
and rows G4 on are what the reviews showed, with the rules changed where
the row says so. The figures are the model's: "true" is the injected
noise's EVM over the measured records, with the inter-carrier leakage of a
residual offset f, ``(pi f / 15 kHz)^2 / 3`` of the power, added where an
offset is named, and "old" is revision 0x0E7A0300 on the same inputs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - id
     - case
     - fix or decision
     - covered by
   * - G1
     - Serious (row F7). Six symbols of receiver noise (4.4 LSB rms) before
       a 2% carrier 16 samples late, measured from the carrier's first
       reference symbol: the noise reference symbols made the estimate valid
       with D_H = 0, their readings of 0 were kept, and the carrier's first
       reference symbol took D_p = 0. 6 of 8 model runs read 107 to 128 times
       the true EVM.
     - A reference symbol that does not match gives no reading and leaves
       the estimate invalid, and the next restarts the average with
       D = tau_s (the plan, CP correlation, Frame and symbol grid and
       Channel estimate).
     - Bench case ``noise_off_grid_first_reference`` (215.1% at 0x0E7A0300,
       2.178% now, against 2.019%). Model check ``noise_off_grid``: measured over true 1.051 (12
       runs, tracking off), 1.037 (6 runs, tracking on) and 1.046 (8 samples
       early), and 95.7, 102.8 and 6.30 under ``--break``.
       Over 48 runs of the input: rms 1.068, worst 1.175, 8 runs above 1.10.
   * - G2
     - Serious, found after G1's fix. The carrier's first symbol after noise
       is turned by the noise's random f and taken with the loose match
       class 4 of the noise's few matches. Its first reference symbol then
       misread a carrier 16 samples late by 2 to 10 samples in 5 of 48 model
       runs, and with the estimate invalid that reading became D: 1.36 to
       18.7 times the true EVM.
     - A symbol that neither matches nor has a coherent S_A
       (``2 M >= P_S >> j``) gives the next symbol the grid start's turn and
       class, and that symbol counts as turned by a match (the plan, CP
       correlation). Two other forms were tried in the model and withdrawn.
       Setting only the class back to 2 left the random turn and read 107
       and 397 times in 2 of 24 runs. Letting a symbol that was itself taken
       with the unity turn pass its S_A turn on (for row G9) passed a
       noise symbol's turn to the carrier whenever the noise lasted an even
       number of symbols: a carrier 16 samples late switched on 600 samples
       before its first reference symbol read 106 times.
     - Model check ``noise_off_grid`` and the 48 runs of G1.
   * - G3
     - Serious (row F4). A DC offset (18.5 LSB with 2.8 LSB rms of noise)
       before a 2% carrier at -104 Hz that stays under it: the offset
       matches its CP, its f near 0 loaded F_avg, and the carrier's -458
       entered at 1/8 a symbol. A measurement of symbols 11 to 24 read 1.14
       to 1.35 times the true EVM.
     - A kept f whose window shift k lies 4 or more above the last kept f's
       reloads F_avg (the plan, Common phase error).
     - Bench case ``dc_before_offset_carrier`` (2.701% at 0x0E7A0300, 2.485%
       now, against 2.380%). Model check ``offset_before_carrier``: 1.031 to 1.049 at -104,
       +85 and -120 Hz after 19 to 64 LSB of offset, 4 runs each, and 1.16
       to 1.25 under ``--break``.
   * - G4
     - Serious, the same as G1 through a DC offset or a spur. Either matches
       like a carrier, so the estimate was valid at its delay before a
       carrier 16 samples late: 69 to 79 times the true EVM (16 to 64 LSB of
       DC, tracking off and on, 10 runs each), and a spur of 20 LSB gave 70
       to 1,007 times in 5 of 6 runs.
     - A reference symbol whose k lies 4 or more above the last reference
       symbol's restarts the estimate at its own reading (the plan, Channel
       estimate).
     - Model check ``noise_off_grid``, DC group: 1.038 over 6 runs, 76.5
       under ``--break``. Review harness, DC of 16,
       32 and 64 LSB before carriers 3, 8 and 16 late and 8 early, tracking
       off and on, 10 runs each: rms 1.048 to 1.065 (old up to 79). Spurs of
       16 LSB before carriers at -15 to -40 dBFS and of 64 LSB before -15 to
       -30 dBFS, 8 runs each: rms 1.037 to 1.135 (old 2.2 to 11.4). A spur
       of 64 LSB under a carrier at -40 dBFS still reads 1.2 to 6.3 times
       (row G8).
   * - G5
     - Serious, in the first form of the change. An aligned carrier that switches on
       10 to 40 samples into the CP of a reference symbol after noise makes
       that symbol read the switch-on point as its delay, and with the
       estimate invalid it took that delay. The next reference symbol's
       right reading then lost to D_p: measured from it, 8.8 to 364 times the
       true EVM, where 0x0E7A0300 read 1.06 on the grid.
     - A delay taken with no valid estimate from a reading that was not
       trusted is unconfirmed, and the next reference symbol whose reading
       lies more than a sample from D_p restarts the estimate at its own
       reading (the plan, Back-end input scaling).
     - Model check ``noise_off_grid``, switch-on group: 1.055 over 6 runs
       (1.072 under ``--break``, which does not revert this rule). Review harness,
       switch-on from 600 samples before to 1,070 samples into the symbol,
       carriers 5 early to 16 late, 6 runs each, measured from the next
       reference symbol: rms 1.04 to 1.06, worst 1.12.
   * - G6
     - Serious, the first form of the change. A reload on a change of k
       either way and weights of 1/2 and 1/4 after a load made a partly
       allocated carrier (1 or 2 resource blocks, empty elements elsewhere)
       reload F_avg from single weak symbols: 1.70 times the ideal EVM
       against 1.26 (E-TM-like layout, 1 RB, 2% EVM). A fall of 12 dB
       restarted the estimate at a misread: 5 of 10 runs above 1.10.
     - Only a rise of k reloads F_avg or restarts the estimate, and every
       kept f enters F_avg at 1/8 as before.
     - Review harness: partly allocated carriers read as at 0x0E7A0300
       (E-TM 1 RB 64-QAM, 1% to 4% EVM: rms 1.219 to 1.298 against 1.221 to
       1.361), and level steps of -20 to +20 dB as before or better.
   * - G7
     - Minor, the cost of G6's decision. F_avg's first f after a load keeps
       7/8 of its weight, and its noise reaches the first data symbols of a
       measurement that begins at the carrier's first reference symbol: 8
       of G1's 48 runs read 1.10 to 1.18 times the true EVM. Weights of 1/2
       and 1/4 after a load gave 2 of 48.
     - No change (G6).
     - The 48 runs of G1.
   * - G8
     - Serious, the same before the change. A carrier less than about 13 dB
       above a DC offset or a spur raises k by less than 4, so F_avg keeps
       the offset's f: 1.7 to 3.0 times the ideal EVM at 300 Hz and 1 kHz
       (old 2.0 to 3.2). With the offset under the carrier only, the CP
       estimate itself is pulled toward 0 (1.2 to 1.7 times).
     - Revision 0x0E7A0500 mends it for a carrier 6 dB or more above an
       offset before it (row H2). An offset under the carrier is row H5.
     - Row H2.
   * - G9
     - Serious, worse than 0x0E7A0300. A carrier 36 to 48 samples off the
       grid with a residual offset of 1 or 3 kHz keeps only (L - T) / L of
       its products coherent, under the test's 0.61, so each symbol takes
       the unity turn and the carrier does not match for up to 56 symbols.
       Measured over symbols 21 to 34 after a grid start, up to 67 times (1
       kHz, 48 early) and a median of 15 times (3 kHz, 48 late), where
       0x0E7A0300 read 0.83 to 1.07 late and, limited by inter-symbol
       interference, 0.9 to 2.3 early (20 runs each).
     - Revision 0x0E7A0500 mends it with coherent segments (row H1).
     - Row H1.
   * - G10
     - Serious, the same before the change. A change of ``NCO_STEP``
       mid-stream moves the residual offset by a known amount, but F_avg
       follows at 1/8 a symbol: 1.6 to 2.4 times from the next symbol.
     - No change. Listed in the README's known weaknesses.
     - None.
   * - G11
     - Minor. A measurement that spans a gap of noise: the gap's reference
       symbol restarts the estimate, and the carrier symbols after the gap
       are equalized with the noise estimate until the next reference
       symbol (1,900% against 135% at 0x0E7A0300; both are wrong, and from
       the next reference symbol on the carrier reads 2.1%).
     - No change. A measurement over a gap measures the gap.
     - None.
   * - G12
     - Minor. A carrier at -88 dBFS (W under 2^10) never matches, so its
       estimate is never valid and every record flags it: 19.6% against
       19.2% at 0x0E7A0300, ideal 17%.
     - No change. The plan gives W = 2^10 as the floor (CP correlation).
     - None.
   * - G13
     - Serious, from the switch-on point of G5. A measurement that begins at
       the reference symbol in whose CP an aligned carrier switches on reads
       that symbol's switch-on point as the delay for its first four
       symbols: 3 to 425 times the true EVM for carriers 5 early to 16 late
       switched on 10 or 40 samples into the CP (0x0E7A0300: 1.1 on the
       grid, 4 to 115 off it).
     - Open. One CP cannot tell a carrier that is late from one that
       switches on late. Listed in the README's known weaknesses.
     - None.

Revision 0x0E7A0500
===================

This revision mends row G9 of revision 0x0E7A0400, and row G8 where the
carrier is 6 dB or more above what came before it. A symbol with few matched
CP products passes on the turn of a coherent segment of 24 products, and a
kept frequency error whose window shift lies 2 or more above the highest
kept since the last load reloads the frequency average. Rows H1 and H2 are
the faults that the change set out to mend. The change was reviewed from
the requirements and the plan alone, twice: first in a form that kept no
frequency error from a window that a DC offset held, then with the reload
measured against the last kept error. Rows H3 on are what the reviews
showed, with the rule changed where the row says so. The figures are the
model's, judged as in revision 0x0E7A0400's rows, and "old" is revision
0x0E7A0400 on the same inputs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - id
     - case
     - fix or decision
     - covered by
   * - H1
     - Serious (row G9). A 2% carrier 45 to 48 samples early with 1.2 to
       1.5 kHz of residual offset keeps only (L - T) / L of its CP products
       coherent, fails the test on S_A, and under the unity turn never
       matches: no reading, the grid stays, the estimate stays invalid, and
       a measurement of symbols 28 to 41 reads 21 to 34 times the true EVM
       (rms over 12 runs at each of 45 to 48 early, two grids pooled).
     - The head (first 24 formed products) and the tail (products c = L -
       24..L - 1) keep their own sums, and for a symbol with few matches a
       coherent segment stands in for S_A in the coherence test and the
       angle (the plan, CP correlation).
     - Bench case ``early_with_offset`` (749.1% on revision 0x0E7A0400's
       RTL, 15.377% now, against 15.066%), also at ``TWIDDLE_MULTIPLIERS``
       2 and 3. Model check ``early_with_offset``: 1.032 to 1.039, and 21.0
       to 34.3 under ``--break``. Review harness: carriers 36, 42 and 48
       samples early and late at +-1, +-1.35 and +-3 kHz, 6 runs each,
       measured over symbols 21 to 34: 1.024 to 1.036 at 1 and 1.35 kHz and
       0.82 to 0.84 at 3 kHz, where the leakage term over-counts.
   * - H2
     - Serious (row G8, in part). A DC offset of 48 to 64 LSB or a spur
       before a 2% carrier 6 to 8 dB louder with 80 to 120 Hz of offset: the
       offset's f loaded F_avg, the carrier raised k by only 2, and its f
       entered at 1/8 a symbol. Measured from symbol 11: 1.18 to 1.24 times
       after DC, 10.7 to 10.9 after a spur at 20 or -100 kHz.
     - A kept f whose k lies 2 or more above the highest k of the kept f
       since the last load reloads F_avg, where 4 above the last kept f's
       did before (the plan, Common phase error).
     - Bench case ``dc_then_offset_carrier`` (3.094% on revision
       0x0E7A0400's RTL, 2.536% now, against 2.453%), also at
       ``TWIDDLE_MULTIPLIERS`` 2 and 3. Model check ``dc_then_carrier``:
       1.033 to 1.058 after DC and 1.044 to 1.056 after spurs, 10 runs
       each, and 1.18 to 10.9 under ``--break``.
   * - H3
     - Serious, in the first form of the change. A test that kept no f from
       a window whose DC mean held half its power took the mean after the
       derotator, so a DC offset turned by the NCO (5 kHz and beyond 12 kHz)
       or a spur before a carrier 7 dB louder still loaded F_avg: 5.9 to 17.7
       times the true EVM, as before. The test also took a carrier at -84 to
       -87 dBFS for DC (mu rounded down).
     - The DC test was withdrawn for H2's rule, which does not depend on
       what the offset is. Spurs at 0, 14, 20 and 100 kHz before a carrier
       at 100 Hz read 1.03 to 1.10 (review harness, 4 runs each).
     - Model check ``dc_then_carrier``, spur groups.
   * - H4
     - Minor, the cost of H1. A segment of noise of the carrier's bandwidth
       is coherent now and then, and passes its random turn on: 5 and 7 of
       3,000 symbols at 4.4 and 100 LSB rms (white noise: none).
     - Accepted. The bar asks for |S| of 0.78 to 0.88 of ``P / 2`` on 24
       products, against 0.61 on all of them for S_A.
     - Model check ``segment_noise``: limit 15 of 3,000, and 426 and 436
       with the bar at half the power under ``--break``.
   * - H5
     - Serious, the same before the change. A DC offset or a tone under the
       carrier pulls its CP frequency error toward the offset's: 1.19 to
       2.20 times the true EVM for DC at -10 to -3 dBc and 100 or 300 Hz,
       and with the NCO at 2.5 MHz 1.32 to 1.39 for input DC at -20 dBc and
       11.5 at -10 dBc.
     - No change. Listed in the README's known weaknesses.
     - None.
   * - H6
     - Serious, the same before the change. A carrier at 9% or 10% EVM 36
       to 48 samples off the grid has too few products matched at a full
       threshold for its run to pass ``th (L >> 2)``, so it gives no
       reading and the grid never moves: 59 to 122 times the true EVM at
       10% (36 early reads 1.04), 25 and 48 at 9% for 44 early and 44 late
       (40 late reads 1.04). At 4% to 8% EVM every offset tried read 1.05
       or less (review harness, QPSK, no residual offset).
     - No change. Listed in the README's known weaknesses.
     - None.
   * - H7
     - Minor, the same before the change. An aligned carrier over a mild
       two-path channel (a second path at 3 samples and 0.3 of the first)
       reads 1.18 times the true EVM, the cost of smoothing the estimate
       over nine reference elements (the plan, Channel estimate).
     - No change.
     - None.
   * - H8
     - Serious, in the second form of the change (reload at 2 above the last
       kept f). A carrier with one resource block and the other elements
       empty has data symbols about 6 dB under its reference symbols, so
       every reference symbol reloaded F_avg from its own f: 1.67 times the
       ideal EVM at 5% and 0 Hz, against 1.33 with the old step (NR, 300
       Hz: 1.65 against 1.45).
     - F_avg keeps the highest k since its last load and reloads only above
       it (the plan, Common phase error). The carrier then loads F_avg once.
     - Model check ``one_block``: 1.331 and 1.360 at 0 and 200 Hz, as with
       the old step, and 1.673 and 1.621 under ``--break``.
   * - H9
     - Serious, in the second form of the change. A DC burst of two data
       symbols at the power of a carrier whose k sits just under a bit
       boundary (-21 to -15 dBFS, 300 Hz) raised k by 2 and reloaded F_avg
       from the burst's mixed f: 1.70 times the true EVM against 1.13.
     - H8's rule. The burst now lies 1 above the highest level, and the
       same inputs read 1.125 as with the old step (review harness, 8
       runs).
     - None in the model's checks.
   * - H10
     - Minor. A carrier less than 6 dB above a DC offset or a spur before it
       reloads F_avg only sometimes, and below 3 dB never: after DC 1.24 at
       0.5 to 3 dB and 1.06 to 1.19 at 3 to 6 dB, after a spur at 20 kHz
       10.6, and 4.1 to 9.2 at 3 to 6 dB (old 1.24 and 10.6 throughout).
     - Mended by revision 0x0E7A0600 (row J1).
     - Row J1.
   * - H11
     - Serious, the same before the change. A carrier with one resource
       block reads 1.1 to 1.9 times the ideal EVM with either step, and at
       1 kHz and 5% to 10% EVM its predicted phase errs by 16 to 50
       degrees; resource block 12 alone at 5% reads 5.9. A 3 dB level step
       inside a measurement reads 8.4 times the true EVM, since the channel
       estimate averages across it.
     - No change. Listed in the README's known weaknesses.
     - None.

Revision 0x0E7A0600
===================

This revision mends row H10 of revision 0x0E7A0500. The frequency average
reloads at any rise of the window shift above the highest level since the
last load, and at a measurement's first symbol when that symbol's kept
frequency error is exact on a carrier of 12 or more resource blocks, or lies
1,024 or more from the average and was turned by the symbol before. The two
kept errors after a load add a half and a quarter of the difference. Row J1
is the fault that the change set out to mend. The change was reviewed from
the requirements and the plan alone, in a first form in which every
measurement's first symbol emptied the average, and again in a second form
without the allocation condition. Rows J2 on are what the reviews and the
model showed, and a third review of the allocation condition gave rows J10
and J11. The figures are the model's, judged as in revision 0x0E7A0500's rows,
and "old" is revision 0x0E7A0500 on the same inputs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - id
     - case
     - fix or decision
     - covered by
   * - J1
     - Serious (row H10). A DC offset of 48 to 64 LSB or a spur at -100 or
       +20 kHz on symbols 0 to 4 or 0 to 5, then a 2% carrier 2 to 4 dB
       louder with 80 to 120 Hz of residual offset. The carrier raised k by
       1 or not at all, the offset's f stayed in F_avg, and the carrier's f
       entered at an eighth a symbol. Measured from symbol 11: 1.20 to 1.24
       times the true EVM after DC and 9.3 to 10.8 after spurs (10 runs
       each).
     - A rise of k by 1 reloads F_avg. Where no level rose, a measurement's
       first symbol reloads it with an exact f (every formed CP product
       matched) where 12 or more resource blocks are allocated, or with a
       turned f 1,024 or more away. The CP synchronizer reports both (the
       plan, CP correlation and Common phase error).
     - Model check ``near_level_carrier``: 1.045 to 1.058, and 1.20 to 10.8
       under ``--break``. Bench cases ``spur_then_near_carrier`` and
       ``dc_then_near_carrier`` (a rise of 1), ``dc_then_level_carrier``
       and ``spur_then_level_carrier`` (no rise, an exact first symbol):
       2.375%, 2.430%, 2.414% and 2.515% against 2.265%, 2.297%, 2.297% and
       2.416%, where revision 0x0E7A0500's RTL read 23.185% and 2.657% on
       the first two and its model 2.791% and 2.794% on the others.
   * - J2
     - Serious, in the first form. Emptying F_avg at every measurement start
       threw away the long average of a carrier with one resource block,
       whose f scatters by about 500 from symbol to symbol: check
       ``one_block`` read 1.51 and 1.52 (limit 1.40, old 1.33 and 1.36).
     - The first symbol reloads only with an exact f or a far turned one.
     - Model check ``one_block``: 1.343 and 1.373.
   * - J3
     - Serious, in the first form. A carrier that resumes on the
       measurement's first symbol after a symbol of noise is taken with the
       unity turn, and at 1 to 1.5 kHz its f is not kept. The emptied F_avg
       then predicted phi = 0 for the data symbols after it: 1.08 to 1.11
       at 2% EVM, 1.16 at 5% and 1 kHz, and 1.11 to 1.21 for QPSK at 25%
       EVM on a steady carrier (old 1.04, 1.08 and 1.07 to 1.11).
     - A measurement's first symbol never empties F_avg, and an f that is
       not kept leaves it alone.
     - Review harness (10 runs per point, the gap on symbol 10 or symbols 8
       to 10, measured from symbol 11): 1.034 to 1.040 at 2% and 500 Hz to
       1.5 kHz, 1.033 to 1.066 at 5% (old 1.035 to 1.043 and 1.034 to
       1.096).
   * - J4
     - Serious, in a second form that reloaded on a far f without the turn
       condition. After such a gap, a 5% carrier at 1 kHz whose products
       matched in part read f = 2,832 against 4,369 under the unity turn,
       and the reload from it read 1.149 (old 1.081).
     - Only a turned f counts as far off.
     - The same harness: 1.061 and 1.066.
   * - J5
     - Minor. A carrier at 10% EVM 0 to 2 dB above a DC offset before it
       reads 1.079 (worst of 8 runs 1.22), old 1.060 (worst 1.135). Its f
       is not exact, and a rise of 1 reloads from one noisy f where the old
       rule kept averaging.
     - No change. The rms stays within the bound.
     - Review harness, 8 runs each at 5% and 10% EVM after DC and after a
       spur at -100 kHz, 0 to 2 and 2 to 4 dB: 1.048 to 1.086 (old 1.058
       to 4.73).
   * - J6
     - Serious, not from this change. 16-QAM at 10% EVM measured over 14
       symbols has single runs at 1.99 (LTE) and 1.79 (NR) times the true
       EVM under the old and the new rule alike.
     - Not traced yet. Listed in the README's known weaknesses.
     - None.
   * - J7
     - Serious, in the second form. The first reference symbol of a clean
       partly allocated carrier is exact, but its f scatters by hundreds
       from symbol to symbol. With one resource block at 2% EVM the reload
       read 1.76 and 1.40 times the ideal EVM at 0 and 200 Hz (limit 1.40,
       old 1.31 and 1.20), and with 3 to 8 blocks 1.11 to 1.31 times the
       true EVM (old 1.07 to 1.16).
     - An exact f reloads only where ``RB_MASK`` allocates 12 or more
       resource blocks. With 12 and 20 blocks the exact reload reads 1.08
       and 1.07 (old 1.05 and 1.05). A DC offset at the carrier's own window
       shift before a clean carrier 0 to 1 dB louder, which only the exact
       reload mends, reads 1.042 at 150 to 230 Hz and 1.059 at 80 to 120 Hz
       (old 1.377 and 1.225, without the exact reload 1.273 and 1.167).
     - Model check ``one_block`` at 2% EVM: 1.303 and 1.190. Review harness
       with two measurements per run, 8 runs: 3 and 8 blocks equal to the
       old rule (1.163 and 1.069 at 0 Hz against the ideal receiver).
   * - J8
     - Minor. A far f from a noisy carrier can be an outlier. A steady
       carrier at -40 dBFS, 15% EVM and 100 Hz reloaded from a turned f
       1,036 from F_avg and read 1.120 (old 1.033). Over 48 measurements of
       QPSK at 25% and 30% EVM the rms is 1.099 and 1.093 (old 1.093 and
       1.079).
     - No change. The rms stays within the bound.
     - Review harness only.
   * - J9
     - Minor. A weak carrier whose window shift crosses to the next k on one
       data symbol reloads from that symbol's noisy f: a 10% carrier 1.5 dB
       above 50 LSB of DC read 1.220 (old 1.077) in one of 25 runs; the
       other 24 read 1.079 rms (old 1.087).
     - No change. A steady carrier on a boundary of k reaches the upper k
       before the measurement starts and reads as before (within 0.01 at
       10% to 30% EVM, -39 to -57 dBFS).
     - Review harness only.
   * - J10
     - Serious, the same in revision 0x0E7A0500. A DC offset at the
       carrier's window shift before a 2% carrier 0 to 1 dB louder at 150
       to 230 Hz, where ``RB_MASK`` selects fewer than 12 blocks: 1.27 to
       1.47 times the true EVM (old 1.32 to 1.50), with the other blocks
       loaded (6 and 11 blocks, and 1 block at 1.32) or empty (11
       contiguous, 11 and 7 spread, NR alike). The count does not tell a
       narrow signal from a measurement of a few blocks of a full one, or
       spread blocks from packed ones. Without the condition these read 1.00
       to 1.05.
     - Open, listed in the README's known weaknesses. A reload judged by
       the scatter of successive kept errors, tried in the model only, is no
       clean fix either: reloading where the first error lies at least twice
       their mean difference from F_avg mends these cases (1.046 and 1.047)
       but takes one empty-padded block at 2% EVM to 1.42 against the ideal
       receiver over two measurements a run, and at four times the mean
       difference it mends nothing (1.20 to 1.26).
     - Review harness only.
   * - J11
     - Minor. With 12 to 16 contiguous blocks of a clean carrier at 0.3% to
       1% EVM and 0 Hz the exact reload reads 1.074 to 1.096 rms (old 1.050
       to 1.058), single measurements up to 1.34 (old 1.11). At 50 to 300
       Hz the leakage term loosens the bound (1.076 to 1.024).
     - No change. The rms stays within the bound.
     - Review harness only.

