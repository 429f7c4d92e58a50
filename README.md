# Ogallala-EVM

Ogallala-EVM is a hard block for sky130hd that measures one 5 MHz LTE or NR
downlink carrier: error-vector magnitude per subcarrier and per symbol, and the
power of the carrier and both adjacent channels through the measurement filter.
It takes 15.36 Msps complex samples from the down-converter, removes the carrier
offset, tracks symbol timing from the cyclic prefix, transforms each symbol
with a 1,024-point radix-4 FFT, then equalizes, slices and measures it. The
block (`ogallala_evm`) runs its core at 76.8 MHz (13.02 ns) with ten SRAM
macros, and has an APB3 slave on its own 50 MHz clock.

![placed ogallala_evm, run 19](runs/run19/placement.png)

The picture is run 19's placement (cell and macro outlines): the eight symbol
buffer SRAMs in two rows, the channel and accumulator memories in the
north-east and south-east corners, and the logic in the middle band.

## State

The RTL was frozen at commit d2fb504, and the outline was derived from that
netlist: 3,336 x 2,085 um. Two RTL changes came after the freeze, each for a
failing test or report. The back end's cycle-budget check stood at 1,436 of
1,400 cycles, and commits 14c90b0 to ae3ab7c overlap its passes (1,397 now).
The ACLR unit's channel sums failed setup after layout in runs 12 and 15, and
commit 231e088 selects each channel's term as it is registered and takes the
start bin's clear after the adder, with the same results bit for bit. The
current RTL synthesizes to 113,591 cells (run 19).

Run 20 (this session's figures) is commit 1e2bec1 in a fresh clone and an
empty build folder, every stage through the final database and the views,
then `signoff run` with every check on that database (without `--record`,
and before its views were committed). The ECO stage's extraction had no
failing setup or hold endpoint (worst +0.149 and +0.053 ns), and sign-off
passed slack, clocks, DRC, LVS, routing, antenna, equivalence, RTL match,
gatesim, power, IR and the rest. It failed only on: electrical (30 pins over
the slew limit at ss on two long test-input nets, 0.821 ns against 0.75, and
one SRAM output at 29.38 fF against 27.56); the pending rows of slack and
clocks, which had nothing left to fail and are now removed; rebuilt (the
committed views are still run 11's); and record (runs/signoff.csv is run
11's). runs/run20 holds the stage excerpts and the sign-off summary. The ECO
stage now buffers the nets that repair_design leaves over a limit on the
extraction; that change was tried on run 20's ECO database only and has not
been through a whole run. The block is not signed off.

Run 11 is still the last `make signoff` that finished in one command (a fresh
clone at commit 537b6d8, on the frozen RTL). Its verdict was SIGNOFF OPEN
(slack, clocks and electrical open), with the own checks RC correlation and
stage margins missing, and runs/signoff.csv is its record. The block is not
signed off. A whole run now takes seven to eight hours on this machine
(placement one, detailed routing two, the ECO rounds one or two, sign-off
under two), and none has finished since.

Since then the flow has changed where run 11 failed (runs/README.rst, runs 12
to 19): a clock tree of clkbuf_16 stages to the plan's targets, with the
registers left on trunk nets given leaf buffers; clock trunk nets routed
first; slew margins and derived stage margins; ABC mapping the ACLR,
error-power, CP-correlation and results registers in runs of their own; and
an ECO stage that repairs on extraction in up to two rounds. On run 12's
routed database that stage took sign-off setup from -0.308 to -0.156 ns and
the slew misses from 13 pins to 1 (run 12e2).

Run 19 is commit 7454a9d in a fresh clone and empty build folder, on the
current RTL. It has no failing endpoint through placement, clock tree (4.73 ns
insertion, 0.44 ns flip-flop spread at ss) and global route (worst +0.063 ns),
and was in detailed routing at commit ee364ab. Run 15, the same flow on the
RTL before the ACLR change, routed without a marker and extracted -0.110 ns on
4 endpoints with hold clean before its ECO round. The figures in the table
below are run 11's unless another run is named. The next step is run 19's ECO
stage, final stage and sign-off, then the views and records from it: the
flow library records (flow/records) and the committed LEF and Liberty views
are still run 11's.

CI (`.ci/run`, empty HOME) passed at commit 210499f in 17 minutes, and at
231e088 with the bench (15 of 15 runs) and the mutant draw (28 of 30 and 16 of
20 caught) on the current RTL. The commits after 210499f change documents and
the records script only.

| target | specification | measured (run 11 unless named) | state |
|---|---|---|---|
| function, bit-exact against the model | all bench runs pass | 14 of 14 runs pass on the frozen RTL, and on the synthesized and final netlists (gatesim); 15 of 15 on the current RTL (bench only) | closed |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 98.8% lines, 97.6% branches (run 10); 28 of 30 and 16 of 20 caught on the current RTL | closed |
| throughput | `bench_symbol_cycles` at most 5,480 | 5,332 on the frozen RTL, 5,292 on the current RTL | closed |
| back-end budget (the plan's schedule) | 1,400 cycles on a reference symbol | 1,397 on the current RTL (back-end unit bench), laid out in run 12; 1,436 on the frozen RTL of run 11 | closed on the current RTL |
| size | about 38,000 cells (estimate); sign-off allows 1.5 x 76,000 | 113,591 cells at `TWIDDLE_MULTIPLIERS` = 1 (run 19); size check passed on the frozen RTL's 113,042 | estimate exceeded, see below |
| placed timing | func WNS no worse than -0.65 ns (5% of the period), ideal clocks | 0.000 ns, no failing endpoint | closed |
| core clock, func, ss 1.60 V 100 C, 5% OCV, 0.4 ns | WNS 0 at sign-off, extracted | run 20: sign-off slack passes in both modes at every corner (worst setup +0.149 ns at ss); run 11: -0.669 ns on 101 | closed in run 20 (pending row removed) |
| hold, every corner, 50 ps | no violation | run 20: sign-off passes (worst +0.053 ns on the ECO extraction at ff); run 11: -0.005 ns at ff on 3 | closed in run 20 |
| electrical | Liberty's and the SDC's limits | run 20: 30 pins over the 0.75 ns slew limit at ss on two long test-input nets (0.821 ns), one SRAM output at 29.38 fF against 27.56; the ECO stage's new extracted-net buffering is not yet run; run 11: 3,862 slew pins | open |
| clock tree | port registers within 0.5 ns of the mean; clock slew at most 150 ps at tt; the plan's insertion and spread targets | run 20: sign-off clocks passes; clock-tree stage 4.73 ns insertion, 0.44 ns flip-flop spread at ss | closed in run 20 (pending row removed) |
| equivalence, RTL match, crossings, structure, placement, macros, grid, power, parasitics, corners, constraints (sdc, constrained, exceptions) | sign-off checks | pass | closed |
| antennas | no violation | none; two rounds of diodes after detailed routing | closed |
| outline | 1.6:1, 45% starting utilization, fixed at RTL freeze | die 3,336 x 2,085 um, 44.9%, from the frozen netlist | closed |
| pin edges, macro rows, keep-outs, eight chains | the plan's floorplan | the floorplan check passes on the final database, and fails on its bad case | closed |
| scan shift through every chain | flush pattern in and out of all eight | passes on the final netlist (chains of 1,801 flops), and fails on its broken chain | closed |
| static IR drop | 3% per rail, 6 mW per SRAM, fed at the met5 strap ends | 0.48% on VPWR and VGND (8.7 mV) at 163 mW (estimate: typical-only SRAM views) | closed |
| RC correlation | median within 5% on met1-met4; 90% of long nets within 15% | run 12: 73.0% of 12,237 long nets within 15%; medians 1.505, 1.612, 1.030, 1.003 over all nets (met1 and met2 set by nets under 10 um), 0.899, 0.915, 0.998, 0.988 over long nets | open |
| stage margins | no endpoint that meets its global-route margin fails extracted | run 12 (0.1 ns route margin): 4 endpoints fail (run 11: 17); derived margins 0.75, 0.75, 0.3 ns in the flow, reached global route only (run 13) | open |
| routing | no DRC marker, open or short | none | closed |
| LVS | every pin and port on its net | passes (SRAMs as the kit's black boxes) | closed |
| DRC | the kit's deck finds nothing | passes (the SRAMs as the kit's black boxes; density not checked) | closed |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from run 11's final database (Liberty for func and shift at ss, tt and ff, each in a session of its own) and each read back by the tool that takes it (`make check-views`): the six Liberty views match the flat port timing within 0.01 ps (setup, hold) and 6.9 ps (clock-to-output); the LEF and Liberty views are committed in views/ | made, from a database that is not signed off |

The block is one flat level, so no flat-timing script across levels is needed.

The requirements estimate 38,000 cells. Synthesis of the frozen RTL gives
113,042 standard cells at one twiddle multiplier, the smallest setting and so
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
-82 dBFS carrier whose pilot sums need no shift) now catches it. The bench is
at its 40 s budget (38 s on a loaded machine, 47 to 53 s under heavier load,
which sign-off notes but does not fail), so a test for any of the six needs
time cut elsewhere first.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file; top `ogallala_evm` |
| `tb/` | the sign-off testbench and the SRAM simulation models |
| `model/` | the bit-exact reference model (Python, NumPy) and its checks |
| `tests/cases/` | generated stimulus and expected result words, and the bad inputs of the own checks; `tests/unit/` unit benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the flow library: `flow/lib` stage scripts, `flow/ogallala_evm` block settings, floorplan, scan, clock and ECO files and the layer RC table, `flow/records` the flow library records |
| `scripts/` | the project's own checks (floorplan, scan shift, scan chain domains, four-state, RC correlation, stage margins, IR feed points, view read-back), extraction and table generators |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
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
on that database, and the floorplan and scan chain domain checks, each on that
database and on a deliberately bad one. It took 12 minutes on 15 idle cores and
35 with a detailed route beside it. `.ci/run` installs what this uses and calls it.

Other targets: `make unit` runs the unit benches; `make place`, `cts`, `guides`,
`groute`, `route`, `eco` and `final` run the flow to each stage (placement
about 50 minutes, detailed routing about 80 on 12 threads and up to 30 more for
its antenna rounds; each ECO round about 30 to 80 more, see run 12e in
runs/README.rst);
`make final` builds the GDS, and `make views` the hand-off views (GDS, abstract
LEF, Liberty per mode and corner, SPEF per corner, netlists with and without
scan, SDC per mode) from the final database; `make handoff-views` copies the
LEF and Liberty views into views/ for commit;
`make signoff` builds every stage that is missing or out of date and the views,
then runs `signoff run` in every mode and corner with `--record` and, beside
it, the own checks (`make own-checks`): scan shift through all eight chains on
the final netlist, the four-state check, the floorplan check, the IR feed
points against the DEF, RC correlation, stage margins, the read-back of every
view and the scan chain domains. Each of them is also shown failing on its bad
case, and so is the ECO stage's check for nets left
without wires (`make check-eco-routes-bad`).
