# Ogallala-EVM

Ogallala-EVM is a hard block for sky130hd that measures one 5 MHz LTE or NR
downlink carrier: error-vector magnitude per subcarrier and per symbol, and the
power of the carrier and both adjacent channels through the measurement filter.
It takes 15.36 Msps complex samples from the down-converter, removes the carrier
offset, tracks symbol timing from the cyclic prefix, transforms each symbol
with a 1,024-point radix-4 FFT, then equalizes, slices and measures it. The
block (`ogallala_evm`) runs its core at 76.8 MHz (13.02 ns) with ten SRAM
macros, and has an APB3 slave on its own 50 MHz clock.

![placed ogallala_evm, run 23](runs/run23/placement.png)

The picture is run 23's placed database (cell and macro outlines): the eight
symbol-buffer SRAMs in two rows, the channel and accumulator memories in the
north-east and south-east corners, the logic in the middle band, and the tap
columns.

## State

The tree holds revision 0x0E7A0200 (below), which has not been laid out. Every
layout and sign-off figure in this file is that of release 1.2's design,
revision 0x0E7A0100, built from commit c25632d's RTL and scripts in runs 23,
24 and 25. The last commit whose rtl/ is revision 0x0E7A0100 is b12974b.

The RTL was frozen at commit d2fb504, and the outline was derived from that
netlist: 3,336 x 2,085 um. Two RTL changes came after the freeze, each for a
failing test or report. The back end's cycle-budget check stood at 1,436 of
1,400 cycles, and commits 14c90b0 to ae3ab7c overlap its passes (1,397 now).
The ACLR unit's channel sums failed setup after layout in runs 12 and 15, and
commit 231e088 selects each channel's term as it is registered and takes the
start bin's clear after the adder, with the same results bit for bit.

The block now rebuilds exactly. Two clean builds from one commit gave the same
database at every stage, the same GDS and the same views, byte for byte
(runs/README.rst, Run 23; runs/run23/builds.txt). Before that, OpenROAD's
`optimize_mirroring` chose cells in the order of their nets' addresses, so
two builds parted in the placement stage and the detailed route then went its
own way, and release 1.1's Liberty views could not be rebuilt from its
checkout. The flow library now mirrors cells in a fixed order, writes the GDS
and the SPEF views without a date, and CI repeats global placement and
compares the two databases (`make check-repeat`).

The figures below come from run 23. Build C was made in a fresh clone with an
empty build folder at commit e530324 and taken through the final stage and the
views at commit fd38bce, whose changes touch only the GDS writer and the SPEF
views (the stamps show that no earlier stage's inputs changed). Build A, a
second clone, gave the same checksums for every database and view. Build A's six
Liberty views were committed (052013d), and `make signoff` at that commit
(runs/run23/signoff.txt) gave SIGNOFF PASS: 30 checks passed, `rebuilt` among
them (the committed views equal build C's), slack in both modes at every corner
(worst setup +0.133 ns at ss, worst hold +0.050 ns at ff), electrical, clocks,
DRC, LVS, routing, antenna, equivalence, RTL match, gatesim, power and IR.
runs/signoff.csv is its record (c25632d). Every own check passed, each also
failing on its bad case: scan shift, four-state, floorplan, IR feed points, RC
correlation, stage margins, the view read-back and the scan chain domains.
Every target of the requirements is met by that design (the cell count is an
estimate, which synthesis exceeds; see below). signoff/pending holds one
row, revision 0x0E7A0200's cell count (below).

Run 24 then ran `make signoff` once more, as a new user would: a fresh clone
at commit fff5b05 (release 1.2 with its documents), an empty build folder and
another machine of the same kind. Every stage database, the GDS and every view
came out equal to run 23's byte for byte (runs/run24/builds.txt), and it gave
SIGNOFF PASS with 30 checks passed and every own check passing, with the same
figures to the last digit (runs/run24/signoff.txt).

Run 25 was the same at commit b12974b on a new machine of this kind (build F,
runs/README.rst, Run 25). Its 30 block files and the revision's 23 of 25 came
out equal to the recorded sums (the other two are the revision's final SPEFs,
which carry their date; the database they come from is equal). Every own check
of the block and of the revision passed. Both `--record` sign-off runs were
ended by the kernel's out-of-memory killer, because two release runs and RTL
simulations ran beside them on 47 GB and each sign-off run holds 12 to 15 GB,
so the make gave no verdict. A `--release` run of the block's configuration,
with only the revision's record run beside it, on the same build gave
SIGNOFF PASS, 31
passed, record 16 of 16 (the figures equal runs/signoff.csv), setup +0.133 ns
at ss and hold +0.050 ns at ff (runs/run25/release.txt). The revision got no
verdict in run 25.

The RC correlation, the last target to close, stays met on the guide
capacitance table (rc5): in run 23 the medians are 0.985, 0.992, 0.998 and 0.992 on met1 to met4,
and 93.5% of the 13,655 nets over 100 um lie within 15%.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | fb94f79 | 21b (release run at 73d6560) | SIGNOFF PASS; RC correlation target missed |
| 1.1 | 306978a | 22 (release run at 517a95c) | SIGNOFF PASS, every own check passing; not rebuilt exactly from a clean checkout |
| 1.2 | c25632d | 23 (release run at c25632d; documents in the commits after it) | SIGNOFF PASS (31 passed, record 16 of 16), every own check passing; two clean builds equal byte for byte |
| 1.3 | 4808cd4 | block: 24; revision 0x0E7A0101: ECO 1, second run | block SIGNOFF PASS (run 24, fresh clone, equal to run 23 byte for byte); revision SIGNOFF OPEN, 30 passed, `cells_moved` pending; no release run |

Release 1.4, the block and revision 0x0E7A0101 signed off from one `make
signoff` in a fresh clone at one commit with a release run of each, has not
been made: run 25's sign-off runs were lost to memory. On this machine kind one
sign-off run at a time is safe.

`.ci/run` with an empty HOME passed in a fresh clone at commit 68e8c47 on
this machine (15 minutes, beside a sign-off run). The commits after it change
records and documents only.

| target | specification | measured (run 23 unless named) | state |
|---|---|---|---|
| function, bit-exact against the model | all bench runs pass | 11 of 11 bench runs pass on the current RTL, and on the synthesized and final netlists (gatesim, 22 of 22) | closed |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 98.9% lines, 97.8% branches; 28 of 30 and 16 of 20 caught | closed |
| throughput | `bench_symbol_cycles` at most 5,480 | 5,292 | closed |
| back-end budget (the plan's schedule) | 1,400 cycles on a reference symbol | 1,397 on the current RTL (back-end unit bench) | closed |
| size | about 38,000 cells (estimate); sign-off allows 1.5 x 76,000 | 113,591 synthesized cells at `TWIDDLE_MULTIPLIERS` = 1; size check passes | estimate exceeded, see below |
| placed timing | func WNS no worse than -0.65 ns (5% of the period), ideal clocks | 0.000 ns, no failing endpoint | closed |
| core clock, func, ss 1.60 V 100 C, 5% OCV, 0.4 ns | WNS 0 at sign-off, extracted | sign-off slack passes in both modes at every corner; worst setup +0.133 ns at ss (run 11: -0.669 ns on 101) | closed |
| hold, every corner, 50 ps | no violation | sign-off passes; worst hold +0.050 ns at ff (run 11: -0.005 ns on 3) | closed |
| electrical | Liberty's and the SDC's limits | sign-off electrical passes, 19 of 19 items (run 21's ECO database before the per-net SRAM output check: one SRAM output at 28.31 fF against 27.56; run 11: 3,862 slew pins) | closed |
| clock tree | port registers within 0.5 ns of the mean; clock slew at most 150 ps at tt; the plan's insertion and spread targets | sign-off clocks passes; 4.731 ns insertion and 0.437 ns flip-flop spread at ss (targets 5.0 and 0.9), 1.730 and 0.166 ns at ff (2.0 and 0.35); port registers within 0.15 ns of the mean at ss | closed |
| equivalence, RTL match, crossings, structure, placement, macros, grid, power, parasitics, corners, constraints (sdc, constrained, exceptions) | sign-off checks | pass | closed |
| antennas | no violation | none | closed |
| outline | 1.6:1, 45% starting utilization, fixed at RTL freeze | die 3,336 x 2,085 um, 44.9%, from the frozen netlist | closed |
| pin edges, macro rows, keep-outs, eight chains | the plan's floorplan | the floorplan check passes on the final database, and fails on its bad case | closed |
| scan shift through every chain | flush pattern in and out of all eight | passes on the final netlist (chains of 1,810 and 1,811 flops), and fails on its broken chain | closed |
| static IR drop | 3% per rail, 6 mW per SRAM, fed at the met5 strap ends | 0.50% on VPWR and VGND (8.98 mV) at 167.2 mW (estimate: typical-only SRAM views) | closed |
| RC correlation | median within 5% on met1-met4; 90% of long nets within 15% | medians 0.985, 0.992, 0.998, 0.992; 93.5% of 13,655 nets over 100 um within 15% (run 21 with the layer table alone: 1.479, 1.589, 1.017, 0.999 and 73.7%) | closed |
| stage margins | no endpoint that meets its global-route margin fails extracted | none fails extracted (margins 0.75, 0.75, 0.3 ns; worst global-route to extracted data loss 0.318 ns, run 21: 0.353 ns) | closed |
| routing | no DRC marker, open or short | none | closed |
| LVS | every pin and port on its net | passes (SRAMs as the kit's black boxes) | closed |
| DRC | the kit's deck finds nothing | passes (the SRAMs as the kit's black boxes; density not checked) | closed |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from run 23's final database, the same in both of its clean builds (Liberty for func and shift at ss, tt and ff, each in a session of its own) and each read back by the tool that takes it (`make check-views`): the six Liberty views match the flat port timing within 0.01 ps (setup, hold) and 6.9 ps (clock-to-output); the LEF and Liberty views are committed in views/ | made |

The block is one flat level, so no flat-timing script across levels is needed.

The requirements estimate 38,000 cells. Synthesis of the current RTL gives
113,591 standard cells (113,042 for the frozen RTL) at one twiddle multiplier, the smallest setting and so
the one nearest the estimate, within the sign-off size check's allowance of
1.5 times the locked 76,000. Most of the excess is multipliers: a 16x16 product
costs about 1,200 cells in sky130hd, and the channel estimate's one subcarrier
a cycle needs fifteen of them. The block plan (Ogallala-EVM block plan, Size) gives the counts per unit.

Six mutants of the last mutant draw survive (28 of 30 and 16 of 20 are
caught, above the check's bars). Each was traced in the RTL and shown not to
reach the ports: a clock-gate term that another term implies (aclr start, SRAM
bank a1 deselected edge), a qualifier implied by its own operand (rec_meas), a
reset-release edge masked by the SRAM's earlier synchronous reset, a
descriptor field read one edge before the earliest next sample can change it,
and the status crossing's acknowledge wait, which only a torn STATUS word in
silicon would show and no simulation can. The back-end change after the
freeze brought a seventh, a low bit of the scaled pilot sum stuck at 0, which
no run could see because every bench sum was large; the `low_level` run (a
-82 dBFS carrier whose pilot sums need no shift) now catches it. The bench was
at its 40 s budget for that RTL (38 s on a loaded machine). With revision
0x0E7A0200's cases its runs take 58 to 63 s on a loaded machine, which
sign-off notes but does not fail, and which makes gatesim and mutants slower.

## Revision 0x0E7A0200

Revision 0x0E7A0200 is the RTL in the tree since commit 63fa83f, and `ID`
reads it. It carries revision 0x0E7A0101's accumulator write wait in the RTL
and repairs six defects (doc/interface.rst, Revisions):

- The timing error counts the CP products outside the run of matched ones,
  and a move of one sample needs a second reference symbol's agreement, so
  tracking no longer overshoots (the plan, CP correlation and Frame and symbol
  grid).
- Channel estimates are taken at the carrier's delay and the band edges are
  smoothed on a least-squares line, so a carrier a few samples off the grid
  reads its own EVM (the plan, Channel estimate).
- A measurement keeps the length taken with its start, M0 covers the FFT
  window alone, `STATUS.running` spans the whole measurement and clears when
  it is dropped, and `SYMBOLS` reads 0 from the grid start.

The new algorithm was reviewed from the requirements and the plan alone
(doc/design_review.rst, rows D1 to D14), and the plan and the model answer
every row. The revision has not been laid out. Its `make signoff` is the next
run, so every layout and sign-off figure in this file is still release 1.2's
design.

Figures at commit 68e8c47, the merge of these repairs:

| target | specification | measured | state |
|---|---|---|---|
| function, bit-exact against the model | all bench runs pass; each new check fails on revision 0x0E7A0101's RTL | 16 of 16 bench items pass (`signoff run --only design,bench`, and CI); the checks for tracking, off-grid EVM, M0, measurement length, `STATUS` and `SYMBOLS` failed on commit b12974b's RTL (commit df0d564) | closed |
| model checks | every check passes; each new one fails on the former model | 15 of 15 pass (`python3 -m model.check_model`); the new ones fail with `--break` | closed |
| EVM of a carrier off the grid | within 10% of the true EVM (the plan, Channel estimate) | model, 50 seeds per offset, tracking off: 1.057 to 1.071 of the true EVM for carriers up to 8 samples late or early (former RTL: 1.60 at 1 sample, 4.14 at 3); bench case `off_grid` passes | closed |
| tracking | no move away from the carrier; settled by the sixth reference symbol | model: no move away in 500 runs, settled by the fifth (sixth at 1 kHz residual); bench case `tracking` passes | closed |
| timing reading | within one sample of the carrier | model: 0.35%, 0.37% and 1.6% of reference symbols more than one sample off at 0.5%, 2% and 5% EVM (the plan, CP correlation) | a rate, not every symbol |
| unit benches | bit-exact against the model | every unit bench of `make unit` passes on commit 2f915e4 (its scripts run side by side, the front end's with JOBS=3): arithmetic, FFT, front end (14 cases with the new CP synchronizer's readings, flags and moves), channel estimate, CPE, reference sequence, equalizer, accumulator, ACLR, control and the back end with its budget check | closed |
| back-end budget | 1,400 cycles on a reference symbol | 1,397 (back-end unit bench) | closed |
| buffer budget after an early move | 5,400 cycles (the plan, Throughput) | not measured: the workload has no pair of reference symbols with an early move | open |
| mutants | the sign-off bars; a survivor gets a better test | the check passes in CI; of its eight survivors two lie in the new logic: the drop of a reading that arrives after a grid stop (`evm_capture.v`, `in_idle` stuck at 0) and the one-sided run condition of a decisive reading (`evm_cp_sync.v`, `flush_stage[12]` inverted) | open: two tests to write |
| size | sign-off allows 1.5 x 76,000 = 114,000 synthesized cells | 118,307 at `TWIDDLE_MULTIPLIERS` = 1 (CI's synthesis; 113,591 before), about 4,700 more from the CP synchronizer and the back end's edge lines and delay turn | open, in signoff/pending |
| layout, timing and the rest of sign-off | as the block | not run | open |

## Revision 0x0E7A0101 (ECO 1)

In revision 0x0E7A0101 an APB write to the accumulator memory that meets a
data pass waits, with `apb_pready` low, until the pass has ended, where
revision 0x0E7A0100 could lose it (doc/interface.rst, Revisions). It is made
as a functional ECO on release 1.2's routed database, while `make signoff`
still rebuilds and signs off the released block as it is. The change is the
patches in eco/eco1/ (RTL, bench and unit benches), which `make eco1-design`
applies to a copy. The ECO stage (`make eco1`, eco/lib/ and
eco/eco1/patch.tcl) synthesizes the patched copy, takes the changed registers'
fan-in cones into the released database, sweeps the dead gates, places only
the new cells, buffers a new gate that the kit has in one size alone where it
would drive its net too slowly, and buffers the new loads of a released net
whose driver they would overload. It routes the changed nets and runs the
flow's ECO rounds through eco/lib/eco_round.tcl, which keeps every start cell
where it was released. Its plan was reviewed before the patch was written
(doc/design_review.rst, rows E1 to E9). `make eco1-signoff` runs
`signoff run signoff/ogallala_evm_eco1.toml` with the revision's own checks
beside it. Revision 0x0E7A0200 carries the change in its RTL, so ECO 1's
stages are no longer part of `make signoff` or CI. They run at commit
b12974b, the last whose rtl/ is revision 0x0E7A0100, where `make signoff`
still runs them beside the block's sign-off.

![ECO 1: cells that the ECO added, resized or moved, in red](runs/eco1/layout.png)

The figures below come from the ECO's third run, made in build U on run 24's
final database with the scripts of commit 1846000 (runs/README.rst, ECO 1,
third run). The patch added 15 gates and 7 buffers, swept 11 gates and routed
75 changed nets and the 926 nets on SRAM pins again. One ECO round repaired
the new cones' paths with 3 buffers and 5 resized new cells. No start cell was
resized or moved.

| target | specification | measured (ECO 1, third run) | state |
|---|---|---|---|
| function | all bench runs pass; `test=acc_wait` fails on the released RTL | 16 of 16 bench items pass on the patched copy, in CI too, and gatesim 24 of 24 on the ECO's netlists; `acc_wait` fails on the released RTL | closed |
| setup, hold | as the block | sign-off slack passes in both modes at every corner; worst setup +0.132 ns at ss, worst hold +0.053 ns at ff | closed |
| electrical | as the block | sign-off electrical passes, 19 of 19 items | closed |
| frozen start | ports, pins, pin order, outline, placement and clock tree of release 1.2 | frozen passes, 7 of 7 items; the except list names the 11 swept gates alone | closed |
| cells added | the patch's record | 25 (goal at most 25): 15 gates and 7 buffers of the patch, 3 repeaters of the ECO round | closed |
| no start cell resized or moved | 0 and 0 | 0 and 0 (second run: 3 resized, 2 of them moved) | closed |
| nets rerouted | the patch's record | 340 (goal at most 340) | closed |
| own checks | scan shift through all eight chains, four-state, floorplan, IR feed points, view read-back, scan chain domains | every one passes on the ECO's database and views | closed |
| DRC, LVS, routing, antennas, IR | as the block | pass; DRC 0, IR drop 8.985 mV (0.50%) at 167.25 mW | closed |
| hand-off views | LEF and Liberty committed | eco/eco1/views, from this run; the abstract equals the block's | made |

RC correlation and stage margins are figures of the flow library, measured on
the block's global route and extraction, and are not run on the revision: the
ECO has no global-route stage of its own, and it repairs on extracted
parasitics alone.

`make eco1-signoff` in build U, a copy of the working tree at commit 1846000,
passed every check of the command but one item of goals, the pending row of
`cells_moved`, under which nothing failed any more. The row is gone, and
goals then passed 7 of 7 (runs/eco1/signoff.txt). Every one of the
revision's own checks passed. Its record is in runs/signoff.csv, and the
release run (`--release`) on build U at commit faf6c60 gave SIGNOFF PASS, 32
passed (runs/eco1/release.txt). A fresh clone at faf6c60 with an empty build
folder rebuilt the revision from run 24's database with every database and
view equal to build U's (runs/eco1/builds3.txt), and so did run 25's build F
from its own block database at commit b12974b (runs/run25/builds.txt), whose
`--record` sign-off run was lost to memory (State, above).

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
| `eco/` | ECO 1, which made revision 0x0E7A0101 on release 1.2's routed database: `eco/lib` the cone comparison and patch procedures, `eco/eco1` its patches, stage script, make rules, sign-off settings and views; outside the build and CI since revision 0x0E7A0200 carries its change in the RTL |
| `doc/` | plan (the specification, with floorplan, timing budgets and flow), interface, integration notes, design review |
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

Other targets: `make unit` runs the unit benches; `make place`, `cts`, `guides`,
`groute`, `route`, `eco` and `final` run the flow to each stage (in run 23 on
15 cores with two builds side by side: placement 35 minutes, global route 7,
detailed routing 88 on 12 threads with its antenna rounds, the ECO stage 18
for one round; the whole flow about 2.5 hours and `make signoff` about 50
minutes more); `make compare-builds OTHER=...` compares every stage's
database and view with another build folder;
`make final` builds the GDS, and `make views` the hand-off views (GDS, abstract
LEF, Liberty per mode and corner, SPEF per corner, netlists with and without
scan, SDC per mode) from the final database; `make handoff-views` copies the
LEF and Liberty views into views/ for commit;
`make signoff` builds every stage that is missing or out of date and the views,
then runs `signoff run` in every mode and corner with `--record` and, beside
it, the own checks (`make own-checks`). The block's own checks are: scan shift through all eight chains on
the final netlist, the four-state check, the floorplan check, the IR feed
points against the DEF, RC correlation, stage margins, the read-back of every
view and the scan chain domains. Each of them is also shown failing on its bad
case, and so is the ECO stage's check for nets left
without wires (`make check-eco-routes-bad`).
