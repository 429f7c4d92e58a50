# Ogallala-EVM

Ogallala-EVM is a hard block for sky130hd that measures one 5 MHz LTE or NR
downlink carrier: error-vector magnitude per subcarrier and per symbol, and the
power of the carrier and both adjacent channels through the measurement filter.
It takes 15.36 Msps complex samples from the down-converter, removes the carrier
offset, tracks symbol timing from the cyclic prefix, transforms each symbol
with a 1,024-point radix-4 FFT, then equalizes, slices and measures it. The
block (`ogallala_evm`) runs its core at 76.8 MHz (13.02 ns) with ten SRAM
macros, and has an APB3 slave on its own 50 MHz clock.

![final ogallala_evm, run 32](runs/run32/final.png)

The picture is run 32's final database, revision 0x0E7A0600: the eight
symbol-buffer SRAMs in two rows, the channel and accumulator memories in the
north-east and south-east corners, and the logic in the middle band.

## State

The tree holds revision 0x0E7A0600 (RTL of commit 410486d). Against revision
0x0E7A0500 it keeps a DC offset or a spur before a carrier out of the
carrier's frequency average where the carrier is only a few dB louder: a
carrier 2 to 4 dB above such an input reads 1.045 to 1.058 times its true
EVM, where 0x0E7A0500 read 1.20 to 10.8 times (Revisions, below). The bench
passes all 12 of its entries bit for bit against the model, four new cases
of this kind among them (`signoff run --only lock,design,bench` at commit
410486d), and the model's 23 checks pass and each fails under `--break`.
In run 32's sign-off at that commit the bench, gate-level simulation of the
synthesized and final netlists (24 of 24), coverage (99.3% of lines, 98.5%
of branches) and mutants (27 of 30 and 15 of 20 caught, the same eight
survivors as before) passed.

Revision 0x0E7A0600 is laid out in run 32, one `make signoff` in an empty
build folder at commit 410486d (3 h 25 min, runs/README.rst, Run 32). It ended
with SIGNOFF FAIL: 28 checks passed, and two failed, both listed in
signoff/pending. The clock slew at the typical corner reached 157.71 ps
against 150 ps on 33 of 15,357 clock pins, all on one leaf net of the CP
synchronizer's gated window clock (`clocks`). The committed views were still
run 29's (`rebuilt`), and views/ holds run 32's views from the commit after
it. Every own check passed, and setup (+0.031 ns at ss), hold (+0.075 ns at
ff), electrical limits, routing, antennas, DRC, LVS, IR drop and gate-level
simulation passed in sign-off. The flow's clock report also misses three of
the plan's clock tree targets (clk insertion 5.278 ns against 5.0 at ss, pclk
spread 0.495 and 0.188 ns against 0.2 and 0.1), which stand in
signoff/pending as well. This answers the report that `make signoff` at
commit 7fb6af2 stopped at the global-route guides: global placement now pads
every cell by two sites on each side (`flow(place_padding)`), and run 32's
guides routed with no overflow (runs 30, 31 and 31d).

The last layout that was signed off is run 26, of revision 0x0E7A0200
(commits 65b26bd and 7c3ef6c), with SIGNOFF PASS (runs/run26/signoff.txt),
released as 1.4. Its figures stand in the table below beside run 32's.

Closed for revision 0x0E7A0600: every target in the table but those marked
open. Open: the clock slew at tt and the rebuild of the committed views
(both sign-off checks), the plan's clock insertion and pclk spread targets,
two mutant survivors without a better test (Mutants), and the known
weaknesses further down. Revision 0x0E7A0600 is not signed off.

`.ci/run` with an empty HOME passed in a fresh clone at commit 410486d (12
minutes, beside run 32) and again at commit 58dbc60, which adds run 32's
records and views; it runs the 23 model checks, the bench (16 of 16
items), the mutant check (27 of 30 and 15 of 20 caught, the same eight
survivors) and the flow through global placement with its checks. Its run
at commit 92ebaba failed once: the repeatability check placed
`4_1_global.odb` again from the same input while the machine was loaded and
got a different database (sha1 00632f72 against 60ddf915); the same check
run again in that build gave the identical database, and so did the runs at
78a3447 and 410486d. OpenROAD reports occasional divergence of global
placement on the same input (OpenROAD issue "Fix occasional and mysterious
divergence in global place"), which the `rebuilt` check of a sign-off would
also meet, since it needs the views built byte for byte again.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | fb94f79 | 21b (release run at 73d6560) | SIGNOFF PASS; RC correlation target missed |
| 1.1 | 306978a | 22 (release run at 517a95c) | SIGNOFF PASS, every own check passing; not rebuilt exactly from a clean checkout |
| 1.2 | c25632d | 23 (release run at c25632d) | SIGNOFF PASS, every own check passing; two clean builds equal byte for byte |
| 1.3 | 4808cd4 | block: 24; revision 0x0E7A0101: ECO 1, second run | block SIGNOFF PASS; revision SIGNOFF OPEN, `cells_moved` pending; no release run |
| 1.4 | 1d89173 | 26 (release run at 1d89173; documents in the commits after it) | revision 0x0E7A0200: SIGNOFF PASS (31 passed, record 16 of 16), every own check passing; built in one build folder at commits 65b26bd and 7c3ef6c |

| target | specification | measured (run 26, revision 0x0E7A0200) | measured (run 32, revision 0x0E7A0600, this tree) | state (revision 0x0E7A0600) |
| --- | --- | --- | --- | --- |
| function, bit-exact against the model | all bench runs pass | 16 of 16 bench items on the RTL, and gatesim 24 of 24 on the synthesized and final netlists | 16 of 16 bench items on the RTL and gatesim 24 of 24 on the synthesized and final netlists | closed |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 99.2% lines, 98.2% branches; 28 of 30 and 16 of 20 caught | 99.3% lines, 98.5% branches; 27 of 30 and 15 of 20 caught | closed |
| throughput | `bench_symbol_cycles` at most 5,480 (the plan's buffer budget: 5,400 with an early move of 16) | 5,292 (5,289 at the moved symbol of the workload) | 5,292 | closed |
| back-end budget (the plan's schedule) | 1,400 cycles on a reference symbol | 1,397 (back-end unit bench, commit 65b26bd) | 1,362 (back-end unit bench, commit 410486d) | closed |
| size | about 38,000 cells (estimate); sign-off allows 1.5 x 76,000 | 111,475 synthesized cells at `TWIDDLE_MULTIPLIERS` = 1; size check passes | 113,732 synthesized cells; size check passes (113,620 cells, buffers and ties aside) | estimate exceeded, see Size |
| placed timing | func WNS no worse than -0.65 ns (5% of the period), ideal clocks | 0.000 ns, no failing endpoint (worst +0.494 ns) | 0.000 ns, no failing endpoint | closed |
| core clock, func, ss 1.60 V 100 C, 5% OCV, 0.4 ns | WNS 0 at sign-off, extracted | sign-off slack passes in both modes at every corner; worst setup +0.217 ns at ss | sign-off slack passes in both modes at every corner; worst setup +0.031 ns at ss | closed |
| hold, every corner, 50 ps | no violation | sign-off passes; worst hold +0.033 ns at ff | sign-off passes; worst hold +0.075 ns at ff | closed |
| electrical | Liberty's and the SDC's limits | sign-off electrical passes, 19 of 19 items (the routed database had 26 violations, four on one clock trunk at 0.94 ns; the ECO stage's two rounds left none) | sign-off electrical passes, 19 of 19 items (the routed database had 38 slew and capacitance violations; the ECO stage's three rounds left none) | closed |
| clock tree | port registers within 0.5 ns of the mean; clock slew at most 150 ps at tt; the plan's insertion and spread targets | sign-off clocks passes: clock slew 119 ps at tt, port registers within 0.149 ns of the mean at ss; mean arrival 4.424 ns at ss and 1.671 ns at ff (targets 5.0 and 2.0); flip-flop spread 0.611 ns at ss and 0.224 ns at ff at the tree stage (targets 0.9 and 0.35) | sign-off clocks fails: clock slew 157.71 ps at tt on 33 of 15,357 pins (one leaf of the CP synchronizer's gated window clock); port registers within 0.279 ns of the mean at ss (clk) and 0.363 ns (pclk); clk mean arrival 5.278 ns at ss (target 5.0, missed) and 1.931 ns at ff; clk spread 0.450 and 0.165 ns; pclk spread 0.495 and 0.188 ns (targets 0.2 and 0.1, missed) | open |
| equivalence, RTL match, crossings, structure, placement, macros, grid, power, parasitics, corners, constraints (sdc, constrained, exceptions) | sign-off checks | pass | pass | closed |
| antennas | no violation | none | none | closed |
| outline | 1.6:1, 45% starting utilization, fixed at RTL freeze | die 3,336 x 2,085 um (unchanged since the freeze); 50% of the core after the ECO stage | die 3,336 x 2,085 um (unchanged since the freeze); 51% of the core after the ECO stage | closed |
| pin edges, macro rows, keep-outs, eight chains | the plan's floorplan | the floorplan check passes on the final database, and fails on its bad case | the floorplan check passes on the final database, and fails on its bad case | closed |
| scan shift through every chain | flush pattern in and out of all eight | passes on the final netlist, and fails on its broken chain | passes on the final netlist (chains of 1,919 and 1,920 flip-flops), and fails on its broken chain | closed |
| static IR drop | 3% per rail, 6 mW per SRAM, fed at the met5 strap ends | 0.51% (9.25 mV on VPWR, 9.27 mV on VGND) at 174.2 mW (estimate: typical-only SRAM views) | 0.50% (8.99 mV on VPWR, 9.00 mV on VGND) at 185.5 mW (estimate: typical-only SRAM views) | closed |
| RC correlation | median within 5% on met1-met4; 90% of long nets within 15% | medians 0.982, 0.989, 0.996, 0.985; 93.4% of 14,151 nets over 100 um within 15% | medians 0.998, 1.002, 1.000, 0.997; 94.6% of 16,210 nets over 100 um within 15% | closed |
| stage margins | no endpoint that meets its global-route margin fails extracted | none fails extracted (margins 0.75, 0.75, 0.3 ns; 33,580 of 33,606 endpoints meet the global-route margin) | none fails extracted (margins 0.75, 0.75, 0.3 ns; 34,632 of 34,711 endpoints meet the global-route margin) | closed |
| routing | no DRC marker, open or short | none | none | closed |
| LVS | every pin and port on its net | passes (SRAMs as the kit's black boxes) | passes (SRAMs as the kit's black boxes) | closed |
| DRC | the kit's deck finds nothing | passes (the SRAMs as the kit's black boxes; density not checked) | passes (the SRAMs as the kit's black boxes; density not checked) | closed |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from run 26's final database (Liberty for func and shift at ss, tt and ff, each in a session of its own), each read back by the tool that takes it (`make check-views` passes); the LEF and Liberty views are committed in views/ and equal the build (`rebuilt`) | built from run 32's final database (Liberty for func and shift at ss, tt and ff, each in a session of its own), each read back by the tool that takes it (`make check-views` passes); sign-off's `rebuilt` fails, since the committed views were run 29's at commit 410486d; views/ holds run 32's since | open |

The block is one flat level, so no flat-timing script across levels is needed.

## Size

The requirements estimate 38,000 cells. Synthesis gives 113,732 standard
cells (commit 410486d) at one twiddle multiplier, the smallest setting and so the one nearest
the estimate, inside the size check's allowance of 1.5 times the locked
76,000 by 287 cells. Revision 0x0E7A0500 first synthesized to 114,771, over
the allowance, and its segment test was then moved onto the CP
synchronizer's shared adder (runs/README.rst, runs 30a and 30b).
Most of the excess is multipliers: a 16x16 product costs about 1,700
cells in sky130hd, and the block has 29 of them, fourteen in the channel
estimate's one subcarrier a cycle. The block plan (Ogallala-EVM block plan,
Size) gives the counts per unit. Synthesis runs ABC without its buffering
step, since global placement removes those buffers anyway.

## Mutants

The mutant check passes with 27 of 30 mutants of its full draw and 15 of 20
of its control-logic draw caught (bars 85% and 70%; `signoff run --only
lock,design,bench,coverage,mutants` at commit e89709a, whose draw gave the
same survivors as at commit 78a3447). The draw follows the RTL's lines, so
it changed with revision 0x0E7A0500. One drawn mutant lies
in the logic that the revision adds, the tail segment's I sign never taken,
and it survived until bench case `late_with_offset` played tail segments of
both signs; it is caught now. Eight survive. Six are the survivors of
earlier draws, each traced in the RTL and argued not to reach the ports:

- a clock-gate term that another term of the same enable implies (the ACLR
  unit's start in its carrier gate, and the deselected edge of symbol-buffer
  SRAM bank a1);
- a qualifier implied by its own operand (`rec_meas` beside
  `rec_meas_first`);
- a missing reset of a symbol-buffer write enable, masked by the SRAM pin
  registers' earlier synchronous reset;
- the capture's comb-code descriptor loaded on the inverted condition, so
  that it follows its source in every cycle but the hand-off. The source
  holds over the hand-off, and the back end takes the field before the next
  sample can change it, since `smp_valid` comes at most once in five `clk`
  cycles;
- the status crossing's acknowledge wait, which only a torn `STATUS` word in
  silicon would show and no simulation can.

Two came with revision 0x0E7A0400 and have no better test yet, which is
open:

- the back end's check for an unconfirmed delay (`unconfirmed_check`)
  inverted in one term, so that the restart falls a cycle later and again
  in later cycles. The passes wait for the FFT, which ends over a thousand
  cycles after the CP results, so no bench case starts them within the
  cycle that would tell the two apart, and the repeats find the estimate
  already restarted. No legal input was found that does;
- in the capture's reading history, the kept-reading flag set instead of
  cleared by a grid move. The cleared readings read 0, so after a move a
  reading within a sample of 0 counts as trusted. No bench case has a
  reading near 0 after a move whose prediction lies more than a sample
  from it.

The last two bench cases written for revision 0x0E7A0200, `cp_sides` and
`reading_after_restart`, catch the two mutants of its new logic that had
survived (the one-sided run condition of a decisive reading, and the drop of
a reading that arrives after a grid restart). The bench's runs take 54 to
60 s in sign-off's runs on this machine, over the 40 s at which sign-off
notes that gatesim and mutants slow down.

## Known weaknesses

These were found by probes of the model and the RTL, by the design reviews
of revisions 0x0E7A0300 to 0x0E7A0600 (Ogallala-EVM design review, rows F3
to F12, G7 to G13, H4 to H11 and J5 to J11) and by reasoning. None has a fix
in this revision, and no bench case that fails exercises them. Figures are
the model's.

- A 16-QAM carrier at 10% EVM measured over 14 symbols reads 1.99 (LTE) and
  1.79 (NR) times its true EVM in single runs, with the frequency average of
  this revision and of the one before alike. The cause has not been traced
  (row J6).
- A carrier at 10% EVM only 0 to 2 dB above a DC offset before it reads 1.079
  times its true EVM (worst of 8 runs 1.22), where revision 0x0E7A0500 read
  1.060 (worst 1.135): its frequency error is not exact, and a rise of the
  window shift by 1 reloads the average from one noisy error (row J5). A weak
  carrier whose window shift crosses to the next step on one data symbol
  reloads from that symbol's error (1.220 against 1.077 in one of 25 runs,
  row J9), and a noisy carrier can reload at a measurement's first symbol
  from an outlying error 1,024 or more from the average (15% EVM at 100 Hz:
  1.120 against 1.033, row J8).
- A measurement whose `RB_MASK` selects fewer than 12 resource blocks gets
  no reload from an exact error at its first symbol, so a DC offset at the
  carrier's window shift before a carrier 0 to 1 dB louder stays in its
  frequency average as before this revision: 1.27 to 1.47 times the true
  EVM at 150 to 230 Hz (revision 0x0E7A0500 1.32 to 1.50), whether the
  other blocks are empty or loaded and the selected ones packed or spread
  (row J10). With 3 empty-padded blocks at 2% EVM and 0 Hz a measurement
  reads 1.155 times its true EVM even with nothing before it, as in
  revision 0x0E7A0500 (rows J7 and H11). With 12 to 16 blocks at 0.3% to 1%
  EVM the exact reload reads 1.074 to 1.096 rms, single measurements up to
  1.34 (row J11).

- A DC offset or a tone under the carrier pulls its CP frequency error
  toward the offset's, and the frequency average with it: 1.19 to 2.20
  times the true EVM for DC at -10 to -3 dBc at 100 or 300 Hz, and with the
  NCO at 2.5 MHz 1.32 to 1.39 times for input DC at -20 dBc and 11.5 times
  at -10 dBc (design review, row H5).
- A carrier at 9% or 10% EVM 36 to 48 samples off the grid gives no timing
  reading, so the grid never moves onto it: 25 to 122 times the true EVM
  (row H6). At 8% EVM or less it reads 1.05 or better.
- A carrier with one resource block reads 1.1 to 1.9 times the ideal EVM,
  and at 1 kHz and 5% to 10% EVM its predicted phase errs by 16 to 50
  degrees. A level step of 3 dB inside a measurement reads 8.4 times the true
  EVM, because the channel estimate averages across it (row H11).
- Now and then a symbol of noise of the carrier's bandwidth has a coherent
  segment of 24 CP products and passes its random turn on to the next
  symbol: 5 and 7 of 3,000 symbols at 4.4 and 100 LSB rms, none of white
  noise (model check `segment_noise`, row H4).
- A measurement that begins at the reference symbol in whose CP an aligned
  carrier switches on takes the switch-on point as the carrier's delay for
  its first four symbols (3 to 425 times the true EVM). Measured from the
  next reference symbol it reads 1.04 to 1.06 (row G13).
- A change of `NCO_STEP` mid-stream moves the residual offset by a known
  amount, but the frequency average follows at 1/8 a symbol, so the next
  measurement reads 1.6 to 2.4 times its true EVM if it starts within a few
  symbols (row G10).
- A measurement that begins at the carrier's first reference symbol after
  noise predicts its first data symbols from one or two CP frequency errors:
  8 of 48 runs read 1.10 to 1.18 times the true EVM (rms 1.068, row G7). A
  measurement over a gap of noise equalizes the carrier's symbols after the
  gap with the gap's estimate until the next reference symbol (row G11).
- A frequency error counts for the average only when the symbol before also
  matched, so the average starts one symbol after the carrier appears. A
  5% carrier switched on 300 to 1,090 samples into a symbol at 300 Hz
  residual offset, measured from the next reference symbol, reads about 1.49
  times its true EVM, where a receiver that knows each symbol's phase reads
  1.29 times, and at 5% EVM a measurement that begins on the carrier's first reference
  symbol after noise reads more than 1.1 times the true EVM for 10 of 100
  seed pairs (rms 1.06, worst 1.20). These figures are revision
  0x0E7A0300's model and were not run again on later revisions.
- An input of +-1 LSB on I and Q at random passes the test that keeps a
  frequency error (window power exactly 2^10, pairs that match exactly), and
  about a third of its symbols are kept. Gaussian noise of 0.7 to 5 LSB rms
  keeps none.
- A carrier at -80 to -87 dBFS with a residual offset of 100 Hz or more
  reads a frequency error near 0, because only exactly equal CP pairs match
  at that level. At -80 dBFS and 100 Hz a measurement reads 10.8% against
  6.8% ideal, and at 300 Hz a third of the reference symbols read their
  timing more than one sample off.
- A QPSK carrier at 30% to 35% EVM keeps only a third of its frequency errors
  or fewer, and reads 32.4% against 30.0% ideal at 100 Hz.
- At 300 Hz residual offset and 5% EVM the grid's first symbol can misread
  its timing by several samples, and a measurement that starts there reads
  1.47 times the ideal EVM over 50 seeds (revision 0x0E7A0300's model; since
  0x0E7A0400 the next reference symbol's reading replaces such a delay, which
  was not measured).
- Before it averages, the back end turns the stored channel estimate by the
  grid move and by the change of the carrier's delay. That assumes the
  carrier keeps its own timing, so that a change of reading corrects an
  earlier one (the block plan, Channel estimate). A carrier whose timing
  really steps between two reference symbols of one measurement leaves the
  stored and the new estimate that many samples apart in slope, and the
  pilot phase and the average then fail. In the model a 2% carrier reads
  about 18% EVM over a 20-symbol measurement after a step of one sample and
  over 200% after a step of four, and the RTL gives the same words. Only a
  new measurement restarts the average.
- The reference model times a measurement's start differently from the RTL
  in a case that no bench case plays (the block plan, Measurements). The
  model lets a measurement begin two symbols after the previous one's last
  symbol, while the RTL waits for that measurement's dump, which ends about
  590 core cycles into that symbol. The RTL does what the plan says, and the
  bench would report the difference as a mismatch.
- Bench case `reading_after_restart` is the only top-level test of the rule
  that a timing reading still on its way at a grid start is dropped (the
  block plan, Frame and symbol grid). It catches a broken stale-reading flag
  only because the reading reaches the front end after the new grid starts,
  some tens of core cycles in (51 at revision 0x0E7A0400; revision 0x0E7A0500's
  longer CP sequence makes it later, which was not measured). If the restart's
  APB writes took that much longer, the reading would arrive while the grid
  is stopped, where it is dropped anyway.
- The accumulator write wait of 633 `pclk` cycles (the interface,
  Accumulator write wait) is a count of the hold and the crossings. No bench
  run issues a write in the first cycle of a data pass, and no simulation
  resolves a synchronizer late, so the bound itself has not been measured at
  the ports.
- Several rows of the design review for revision 0x0E7A0101 (E1, E3, E4, E7
  and E9) are only partly covered: the one accumulator-wait bench run
  covers writes in and at the end of data passes of measured data symbols and
  the resets under a held write, but not the longest wait, bursts, writes on
  a reference symbol or writes with the grid stopped.
- With tracking on, a reference symbol's timing reading is more than one
  sample off the carrier in 0.35%, 0.37% and 1.6% of reference symbols at
  0.5%, 2% and 5% EVM (model, the block plan, CP correlation).

## Revisions

`ID` reads 0x0E7A0600. Against revision 0x0E7A0500 it keeps a DC offset or
a spur before a carrier out of the carrier's frequency average even where
the carrier is only a few dB louder (Ogallala-EVM interface, Revisions). A
kept frequency error reloads the average at any rise of the window shift
above the highest since the last load, where a rise of 2 was needed. Where
no level rose, a measurement's first symbol reloads it when every CP product
behind its frequency error matched on a carrier of 12 or more resource
blocks, or when that error lies 1,024 or more from the average and the symbol
was turned by the one before. The two kept
errors after a load add a half and a quarter of their difference (the block
plan, CP correlation and Common phase error). The rule was reviewed from
the requirements and the plan alone, in a first form and in the form built
(Ogallala-EVM design review, rows J1 to J11), and the plan, the model and the
RTL answer every row or list it above under Known weaknesses.

| figure | revision 0x0E7A0500 | revision 0x0E7A0600 |
|---|---|---|
| bench `spur_then_near_carrier`: a spur of 52 LSB at -100 kHz, then a 2% carrier 2.6 dB above it at +90 Hz | 23.185% against 2.265% (the injected EVM with the offset's leakage) | 2.375% |
| bench `dc_then_near_carrier`: DC of 57 LSB, then a 2% carrier 2.4 dB above it at -94 Hz | 2.657% against 2.297% | 2.430% |
| bench `dc_then_level_carrier`: DC of 128 LSB, then a 2% carrier 2.5 dB above it at the same window shift | 2.791% against 2.297% (model) | 2.414% |
| bench `spur_then_level_carrier`: a spur of 135 LSB at 15 kHz, then a 2% carrier 2.0 dB above it at the same window shift | 2.794% against 2.416% (model) | 2.515% |
| model check `near_level_carrier`: DC or a spur, then a carrier 2 to 4 dB above it, 50 runs | 1.20 to 10.8 (`--break`) | 1.045 to 1.058 |
| model check `one_block`: one resource block at 5% EVM, 0 and 200 Hz | 1.331 and 1.360 | 1.343 and 1.373 (limit 1.40) |
| model check `estimation_noise`: one reference symbol at 3% EVM | 1.088 | 1.076 |
| model checks | 22 of 22 | 23 of 23 |

Revision 0x0E7A0500 let a carrier far off both the grid and the frequency
match, with a coherent first or last segment of 24 CP products, and started
the frequency average anew for a carrier 6 dB or more above what came
before it (design review, rows H1 to H11). It was not laid out.

Revision 0x0E7A0400 kept what comes before a carrier (receiver noise, a DC
offset, a spur) away from it: a reference symbol that does not match like a
carrier gives no timing reading and leaves the channel estimate invalid, a
symbol that neither matches nor is coherent passes no turn on, a reference
symbol whose window shift rises by 4 or more restarts the estimate, and a
delay taken from a first reading that nothing confirmed gives way to the
next reading that disagrees (design review, rows G1 to G13). It was laid out
in run 29 and superseded before its sign-off.

Revision 0x0E7A0300 kept the CP frequency errors of symbols without a
carrier out of the frequency average (design review, rows F1 to F12). It
was laid out in run 28 and superseded before its sign-off.

Revision 0x0E7A0200 repaired six defects of revision 0x0E7A0101: the timing
error counts the CP products outside the run of matched ones and a move of
one sample needs a second reference symbol's agreement; channel estimates
are taken at the carrier's delay with least-squares band edges; and a
measurement keeps the length taken with its start, M0 covers the FFT window
alone, `STATUS.running` spans the whole measurement and `SYMBOLS` reads 0
from the grid start (design review, rows D1 to D14).

Revision 0x0E7A0101 was made by ECO 1 on release 1.2's routed database: an
APB write to the accumulator memory that meets a data pass waits, with
`apb_pready` low, until the pass has ended. Revisions 0x0E7A0200 to
0x0E7A0600 carry that change in their RTL, so ECO 1's patches, stage scripts
and views (eco/) stay in the tree outside the build and CI. They run at commit b12974b, the last whose
rtl/ is revision 0x0E7A0100, where `make eco1-signoff` signs the revision off
(the run records, ECO 1).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file; top `ogallala_evm` |
| `tb/` | the sign-off testbench and the SRAM simulation models |
| `model/` | the bit-exact reference model (Python, NumPy) and its checks |
| `tests/cases/` | generated stimulus and expected result words, and the bad inputs of the own checks; `tests/unit/` unit benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the flow library: `flow/lib` stage scripts, `flow/ogallala_evm` block settings, floorplan, scan, clock and ECO files, the layer RC table and the guide capacitance table, `flow/records` the flow library records |
| `scripts/` | the project's own checks (floorplan, scan shift, scan chain domains, four-state, RC correlation, stage margins, IR feed points, view read-back), extraction and table generators |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | the committed abstract and Liberty views of the block |
| `eco/` | ECO 1, which made revision 0x0E7A0101 on release 1.2's routed database: `eco/lib` the cone comparison and patch procedures, `eco/eco1` its patches, stage script, make rules, sign-off settings and views; outside the build and CI |
| `doc/` | plan (the specification, with floorplan, timing budgets and flow), interface, integration notes, design review, flow library |
| `runs/` | the run table, run records, layout pictures and report excerpts |

## Tools

The project needs the `signoff` command of this machine (the sign-off of
record; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD,
KLayout, Verilator 5, Icarus Verilog 13, Python 3 with NumPy, and the sky130A
kit with its SRAM macros under `$PDK_ROOT`.

## Test command

    make -j3 ci

This runs the model's checks and compares the committed cases with freshly
generated ones, `signoff run signoff/ogallala_evm.toml --only
lock,design,bench,mutants`, the flow through global placement and scan
stitching with its constraint, macro and supply checks, `signoff run --early`
on that database, the floorplan and scan chain domain checks, each on that
database and on a deliberately bad one, the repeatability check (global
placement run a second time from its input must give the same database, and
differs on an input with one SRAM moved). `.ci/run` installs what this uses
and calls it.

Other targets: `make unit` runs the unit benches; `make place`, `cts`,
`guides`, `groute`, `route`, `eco` and `final` run the flow to each stage
(in run 26 on 15 cores: placement 48 minutes, detailed routing 85 with its antenna rounds, the ECO stage 39 for two rounds; the whole flow about 3 h 15 min and `make signoff` about 50 minutes more); `make compare-builds OTHER=...` compares every stage's
database and view with another build folder; `make final` builds the GDS,
and `make views` the hand-off views (GDS, abstract LEF, Liberty per mode and
corner, SPEF per corner, netlists with and without scan, SDC per mode) from
the final database; `make handoff-views` copies the LEF and Liberty views
into views/ for commit; `make signoff` builds every stage that is missing or
out of date and the views, then runs `signoff run` in every mode and corner
with `--record` and, beside it, the own checks (`make own-checks`). The
block's own checks are: scan shift through all eight chains on the final
netlist, the four-state check, the floorplan check, the IR feed points
against the DEF, RC correlation, stage margins, the read-back of every view
and the scan chain domains. Each of them is also shown failing on its bad
case, and so is the ECO stage's check for nets left without wires (`make
check-eco-routes-bad`).
