# Ogallala-EVM

Ogallala-EVM is a hard block for sky130hd that measures one 5 MHz LTE or NR
downlink carrier: error-vector magnitude per subcarrier and per symbol, and the
power of the carrier and both adjacent channels through the measurement filter.
It takes 15.36 Msps complex samples from the down-converter, removes the carrier
offset, tracks symbol timing from the cyclic prefix, transforms each symbol
with a 1,024-point radix-4 FFT, then equalizes, slices and measures it. The
block (`ogallala_evm`) runs its core at 76.8 MHz (13.02 ns) with ten SRAM
macros, and has an APB3 slave on its own 50 MHz clock.

![final ogallala_evm, run 29](runs/run29/final.png)

The picture is run 29's final database, revision 0x0E7A0400: the eight
symbol-buffer SRAMs in two rows, the channel and accumulator memories in the
north-east and south-east corners, and the logic in the middle band.
Its placed database is `runs/run29/placement.png`.

## State

The tree holds revision 0x0E7A0400 (RTL of commit 60d2727). It keeps what
the block takes from the input before a carrier (receiver noise, a DC
offset, a spur) away from the carrier: a reference symbol that does not
match like a carrier gives no timing reading and leaves the channel estimate
invalid, noise passes no CP turn on, a carrier that appears far louder than
what came before restarts the estimate and the frequency average, and a
delay taken from a first reading that nothing confirmed gives way to the
next reading that disagrees (Ogallala-EVM interface, Revisions). The bench
passes all 12 of its entries bit for bit against the model (Verilator,
functional, commit 60d2727), the model's 18 checks pass and each fails under
`--break`, and the mutant check catches 27 of 30 and 15 of 20 (`signoff run
--only mutants` on the tree of commit 60d2727; see Mutants).

Revision 0x0E7A0400 is laid out but not signed off. Run 29, `make -j2
views` in a fresh clone with an empty build folder at commit 60d2727, placed
and built its tree with no failing endpoint, left one endpoint 0.167 ns
short at global route with no overflow, and routed with no violation. Its
ECO stage left no failing endpoint and no electrical violation after one
round (flow's own extracted timing: setup +0.054 ns, hold +0.065 ns). Its
views are committed (commit 451cdc3). No `make signoff` has run on it. The next step is one `make signoff` in an empty build folder at
one commit that holds its views, about 4 h 10 min. Revision 0x0E7A0300
was laid out (run 28) but never signed off, and it is superseded.

The figures in the table below are run 26's, of revision 0x0E7A0200, whose
layout was signed off with SIGNOFF PASS (runs/run26/signoff.txt) and
released as 1.4. signoff/pending is empty, since no sign-off of this
revision has run.

Closed for revision 0x0E7A0200: every target below. Open: the layout
sign-off of revision 0x0E7A0400, a regression that revision brings for
carriers far off both the grid and the frequency (design review, row G9),
its two new mutant survivors, and the known weaknesses further down.

`.ci/run` with an empty HOME passed in a fresh clone at commit ad4f9fb (22
minutes, beside run 29); it runs the 18 model checks, the bench (16 of 16
items), the mutant check and the flow through global placement with its
checks. The unit benches were brought up to the revision's ports and rules;
the back-end benches (`est_run.sh`, `be_run.sh`) pass on the RTL of commit
60d2727. The front-end bench (`tests/unit/frontend/run.sh`), which takes over
an hour on this machine, had passed all 22 of its cases on that RTL, the
three new ones for this revision among them, when this was written. Its
last runs (the tracking case with spread, the CORDIC and the latency
benches) had not finished, so it is open. The arithmetic, FFT, datapath and
control benches are unchanged and last passed at commit c2793ef. `make unit`
as a whole has not run on revision 0x0E7A0400.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | fb94f79 | 21b (release run at 73d6560) | SIGNOFF PASS; RC correlation target missed |
| 1.1 | 306978a | 22 (release run at 517a95c) | SIGNOFF PASS, every own check passing; not rebuilt exactly from a clean checkout |
| 1.2 | c25632d | 23 (release run at c25632d) | SIGNOFF PASS, every own check passing; two clean builds equal byte for byte |
| 1.3 | 4808cd4 | block: 24; revision 0x0E7A0101: ECO 1, second run | block SIGNOFF PASS; revision SIGNOFF OPEN, `cells_moved` pending; no release run |
| 1.4 | 1d89173 | 26 (release run at 1d89173; documents in the commits after it) | revision 0x0E7A0200: SIGNOFF PASS (31 passed, record 16 of 16), every own check passing; built in one build folder at commits 65b26bd and 7c3ef6c |

| target | specification | measured (run 26, revision 0x0E7A0200) | state |
|---|---|---|---|
| function, bit-exact against the model | all bench runs pass | 16 of 16 bench items on the RTL, and gatesim 24 of 24 on the synthesized and final netlists | closed |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 99.2% lines, 98.2% branches; 28 of 30 and 16 of 20 caught | closed |
| throughput | `bench_symbol_cycles` at most 5,480 (the plan's buffer budget: 5,400 with an early move of 16) | 5,292 (5,289 at the moved symbol of the workload) | closed |
| back-end budget (the plan's schedule) | 1,400 cycles on a reference symbol | 1,397 (back-end unit bench, commit 65b26bd) | closed |
| size | about 38,000 cells (estimate); sign-off allows 1.5 x 76,000 | 111,475 synthesized cells at `TWIDDLE_MULTIPLIERS` = 1; size check passes | estimate exceeded, see Size |
| placed timing | func WNS no worse than -0.65 ns (5% of the period), ideal clocks | 0.000 ns, no failing endpoint (worst +0.494 ns) | closed |
| core clock, func, ss 1.60 V 100 C, 5% OCV, 0.4 ns | WNS 0 at sign-off, extracted | sign-off slack passes in both modes at every corner; worst setup +0.217 ns at ss | closed |
| hold, every corner, 50 ps | no violation | sign-off passes; worst hold +0.033 ns at ff | closed |
| electrical | Liberty's and the SDC's limits | sign-off electrical passes, 19 of 19 items (the routed database had 26 violations, four on one clock trunk at 0.94 ns; the ECO stage's two rounds left none) | closed |
| clock tree | port registers within 0.5 ns of the mean; clock slew at most 150 ps at tt; the plan's insertion and spread targets | sign-off clocks passes: clock slew 119 ps at tt, port registers within 0.149 ns of the mean at ss; mean arrival 4.424 ns at ss and 1.671 ns at ff (targets 5.0 and 2.0); flip-flop spread 0.611 ns at ss and 0.224 ns at ff at the tree stage (targets 0.9 and 0.35) | closed |
| equivalence, RTL match, crossings, structure, placement, macros, grid, power, parasitics, corners, constraints (sdc, constrained, exceptions) | sign-off checks | pass | closed |
| antennas | no violation | none | closed |
| outline | 1.6:1, 45% starting utilization, fixed at RTL freeze | die 3,336 x 2,085 um (unchanged since the freeze); 50% of the core after the ECO stage | closed |
| pin edges, macro rows, keep-outs, eight chains | the plan's floorplan | the floorplan check passes on the final database, and fails on its bad case | closed |
| scan shift through every chain | flush pattern in and out of all eight | passes on the final netlist, and fails on its broken chain | closed |
| static IR drop | 3% per rail, 6 mW per SRAM, fed at the met5 strap ends | 0.51% (9.25 mV on VPWR, 9.27 mV on VGND) at 174.2 mW (estimate: typical-only SRAM views) | closed |
| RC correlation | median within 5% on met1-met4; 90% of long nets within 15% | medians 0.982, 0.989, 0.996, 0.985; 93.4% of 14,151 nets over 100 um within 15% | closed |
| stage margins | no endpoint that meets its global-route margin fails extracted | none fails extracted (margins 0.75, 0.75, 0.3 ns; 33,580 of 33,606 endpoints meet the global-route margin) | closed |
| routing | no DRC marker, open or short | none | closed |
| LVS | every pin and port on its net | passes (SRAMs as the kit's black boxes) | closed |
| DRC | the kit's deck finds nothing | passes (the SRAMs as the kit's black boxes; density not checked) | closed |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from run 26's final database (Liberty for func and shift at ss, tt and ff, each in a session of its own), each read back by the tool that takes it (`make check-views` passes); the LEF and Liberty views are committed in views/ and equal the build (`rebuilt`) | made |

The block is one flat level, so no flat-timing script across levels is needed.

## Size

The requirements estimate 38,000 cells. Synthesis gives 110,718 standard
cells (run 29, commit 60d2727) at one twiddle multiplier, the smallest setting and so the one nearest
the estimate, inside the size check's allowance of 1.5 times the locked
76,000. Most of the excess is multipliers: a 16x16 product costs about 1,700
cells in sky130hd, and the block has 29 of them, fourteen in the channel
estimate's one subcarrier a cycle. The block plan (Ogallala-EVM block plan,
Size) gives the counts per unit. Synthesis runs ABC without its buffering
step, since global placement removes those buffers anyway.

## Mutants

The mutant check passes with 27 of 30 mutants of its full draw and 15 of 20
of its control-logic draw caught (bars 85% and 70%; `signoff run --only
mutants` on the tree of commit 60d2727). The draw follows the RTL's lines, so
it changed with revision 0x0E7A0400. One caught mutant lies in the logic
that the revision adds (a bit of the frequency average), and so does one
survivor. Eight survive. Six are the survivors of earlier draws, each traced
in the RTL and argued not to reach the ports:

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

Two are new and have no better test yet, which is open:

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
a reading that arrives after a grid restart). The bench's runs take 40 to
52 s, over the 40 s at which sign-off notes that gatesim and mutants slow
down.

## Known weaknesses

These were found by probes of the model and the RTL, by the design reviews
of revisions 0x0E7A0300 and 0x0E7A0400 (Ogallala-EVM design review, rows F3
to F12 and G7 to G13) and by reasoning. None has a fix in this revision, and
no bench case that fails exercises them. Figures are the model's.

- Serious, and new in revision 0x0E7A0400. A carrier 36 to 48 samples off
  the grid with a residual offset of 1 kHz or more keeps too few of its CP
  products coherent for the test that tells it from noise, so each of its
  symbols takes the unity turn and it may not match for up to 56 symbols.
  Measured over symbols 21 to 34 after a grid start it reads up to 67 times
  its true EVM (1 kHz, 48 early) and a median of 15 times (3 kHz, 48 late),
  where revision 0x0E7A0300 read 0.83 to 1.07 late (design review, row G9).
  A carrier within 32 samples of the grid, or within 300 Hz, is not
  affected.
- A measurement that begins at the reference symbol in whose CP an aligned
  carrier switches on takes the switch-on point as the carrier's delay for
  its first four symbols (3 to 425 times the true EVM). Measured from the
  next reference symbol it reads 1.04 to 1.06 (row G13).
- A carrier less than about 13 dB above a DC offset or a spur before it does
  not raise the window shift by 4, so the frequency average keeps the
  offset's frequency error: 1.7 to 3.0 times the ideal EVM at 300 Hz and 1
  kHz. An offset under the carrier also pulls the CP frequency estimate
  itself toward 0 (row G8).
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
  0x0E7A0300's model and were not run again on 0x0E7A0400.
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
  1.47 times the ideal EVM over 50 seeds (revision 0x0E7A0300's model; in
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
  in two cases that no bench case plays (the block plan, Measurements). The
  model lets a measurement begin two symbols after the previous one's last
  symbol, while the RTL waits for that measurement's dump, which ends about
  590 core cycles into that symbol. The model also keeps the two-symbol wait
  across a grid start, which the plan says ends it. In both cases the RTL
  does what the plan says, and the bench would report the difference as a
  mismatch.
- Bench case `reading_after_restart` is the only top-level test of the rule
  that a timing reading still on its way at a grid start is dropped (the
  block plan, Frame and symbol grid). It catches a broken stale-reading flag
  only because the reading reaches the front end 51 core cycles after the new
  grid starts. If the restart's APB writes took 51 core cycles longer, the
  reading would arrive while the grid is stopped, where it is dropped anyway.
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

`ID` reads 0x0E7A0400. Against revision 0x0E7A0300 it keeps what comes
before a carrier away from it (Ogallala-EVM interface, Revisions). A
reference symbol that does not match like a carrier gives no timing reading
and leaves the channel estimate invalid. A symbol that neither matches nor
has a coherent CP sum gives the next symbol the grid start's turn and match
class. A reference symbol whose window shift rises by 4 or more restarts
the estimate, and a kept frequency error whose symbol's shift rises that far
reloads the frequency average. A delay taken from a first reading that
nothing confirmed gives way to the next reading that lies more than a sample
from it (the block plan, CP correlation, Frame and symbol grid, Back-end
input scaling, Channel estimate and Common phase error). The rules were
reviewed from the requirements and the plan alone, twice (Ogallala-EVM
design review, rows G1 to G13), and the plan, the model and the RTL answer
every row or list it above under Known weaknesses.

| figure | revision 0x0E7A0300 | revision 0x0E7A0400 |
|---|---|---|
| bench `noise_off_grid_first_reference`: noise, then a 2% carrier 16 samples late, measured from its first reference symbol | 215.1% against 2.019% | 2.178% |
| bench `dc_before_offset_carrier`: noise and 18.4 LSB of DC, then a 2% carrier at -104 Hz over the DC | 2.701% against 2.380% (the injected EVM with the offset's leakage) | 2.485% |
| bench `noise_before_carrier`, measurement of symbols 11 to 24 | 2.041% against 1.977% | 2.044% |
| bench `noise_before_carrier_early`, 5% carrier | 5.116% against 4.956% | 5.097% |
| bench `silent_lsb`, whole measurement | 2.101% against 2.018% | 2.145% |
| model check `noise_off_grid`: measured / true, 36 runs in five groups | 95.7 to 102.8, 76.5 with DC (the former rules under `--break`) | 1.037 to 1.055 |
| model check `offset_before_carrier`: three offsets after DC, 12 runs | 1.16 to 1.25 (`--break`) | 1.031 to 1.049 |
| model checks | 16 of 16 | 18 of 18 |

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
0x0E7A0400 carry that change in their RTL, so ECO 1's patches, stage scripts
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
