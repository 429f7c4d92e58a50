# Ogallala-EVM

Ogallala-EVM is a hard block for sky130hd that measures one 5 MHz LTE or NR
downlink carrier: error-vector magnitude per subcarrier and per symbol, and the
power of the carrier and both adjacent channels through the measurement filter.
It takes 15.36 Msps complex samples from the down-converter, removes the carrier
offset, tracks symbol timing from the cyclic prefix, transforms each symbol
with a 1,024-point radix-4 FFT, then equalizes, slices and measures it. The
block (`ogallala_evm`) runs its core at 76.8 MHz (13.02 ns) with ten SRAM
macros, and has an APB3 slave on its own 50 MHz clock.

![routed ogallala_evm, run 12](runs/run12/layout.png)

The picture is run 12's routed database: the ten SRAMs in their two rows and the
north-east and south-east corners, with the cells and wires of the middle band.

## State

The RTL was frozen at commit d2fb504, and the outline was derived from that
netlist: 3,336 x 2,085 um. One RTL change came after the freeze, for a failing
test: the back end's cycle-budget check stood at 1,436 of 1,400 cycles, and
commits 14c90b0 to ae3ab7c overlap its passes (1,397 now) and add the tests
that go with it. The current RTL synthesizes to 113,210 cells (113,042 frozen).

Run 11 is still the last `make signoff` from an empty build folder in one
command (a fresh clone at commit 537b6d8, on the frozen RTL): synthesis to GDS,
the whole `signoff run --record` in both modes and every corner, the own
checks and the hand-off views. Its verdict is SIGNOFF OPEN (25 checks pass;
slack, clocks and electrical are open), and `make signoff` ended with exit 2
because the own checks RC correlation and stage margins miss. The sign-off
figures below are run 11's unless named, and runs/signoff.csv is its record.
The block is not signed off.

Since run 11 the flow has changed where run 11 failed (runs/README.rst, run 12):

- The clock tree is built of clkbuf_16 stages with clkbuf_16 leaves over
  clusters of 16, to targets for insertion, flip-flop spread and an SRAM pin
  window that the plan derives (Clock tree) and the clock report holds. On
  the same placement the insertion fell from 5.61 to 4.86 ns at ss, and the
  tree's cells are fixed once it is built.
- The clock trunk nets are routed ahead of the signals, alone, in a stage of
  their own, so that no router detours them (run 11's worst path came from one
  such detour).
- Placement and global-route repair aim 20% under the slew limit, the layer RC
  table is fitted on nets over 100 um, and the RC check counts the estimate's
  whole net capacitance.
- The stage margins are derived from run 11's measured slack changes (plan,
  Stage margins): 0.75 ns at placement and clock tree, 0.3 ns at global route.
- The hand-off views (GDS, LEF, Liberty for func and shift at ss, tt and ff,
  netlists, SPEF, SDC) are read back by the tools that take them, and the LEF
  and Liberty views are committed in views/ from run 11's database. The flow
  library records in flow/records are also run 11's, and predate the current
  layer RC table and margins.

Run 12 is the first layout of the current RTL, on a fresh clone and build
folder: placement with the flow of commit e986044, the new clock tree and the
clock-first global route of commit 5a00134, detailed routing, and the ECO
stage's extraction without a repair round. Run 13 takes commit 99c3d64 (the
current flow, new margins included) to global route. Neither ran the whole
`make signoff`.

Run 12's figures, from sign-off's timing and layout checks on its final
database: setup -0.308 ns on 44 endpoints at ss (run 11: -0.669 ns on 101),
hold passing everywhere, 13 pins over the slew limit (3,862) and one SRAM
output over its capacitance limit, two clock pins at 166 ps at tt, and routing
and antennas passing. The worst path is now logic, not clock: the ACLR unit's 48-bit
accumulators, which synthesis maps to a carry chain of about 11.7 ns at ss.
CI (`.ci/run`, empty HOME) passed at commit dae1403 in 15 minutes; the
commits after it change only documents and run records.

The ECO stage repairs on its own extraction in up to two rounds, each with the
incremental global route opened before the repair so that every new net gets
guides; on run 11's routed database two rounds took setup from -0.669 to
-0.240 ns with hold clean (run 12e in runs/README.rst). The next steps are a
synthesis change for the accumulator adders and one `make signoff` from an
empty build folder.

| target | specification | measured (run 11 unless named) | state |
|---|---|---|---|
| function, bit-exact against the model | all bench runs pass | 14 of 14 runs pass on the frozen RTL, and on the synthesized and final netlists (gatesim); 15 of 15 on the current RTL (bench only) | closed |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 98.8% lines, 97.6% branches (run 10); 28 of 30 and 16 of 20 caught on the current RTL | closed |
| throughput | `bench_symbol_cycles` at most 5,480 | 5,332 on the frozen RTL, 5,292 on the current RTL | closed |
| back-end budget (the plan's schedule) | 1,400 cycles on a reference symbol | 1,397 on the current RTL (back-end unit bench), laid out in run 12; 1,436 on the frozen RTL of run 11 | closed on the current RTL |
| size | about 38,000 cells (estimate); sign-off allows 1.5 x 76,000 | 113,042 cells at `TWIDDLE_MULTIPLIERS` = 1; size check passes | estimate exceeded, see below |
| placed timing | func WNS no worse than -0.65 ns (5% of the period), ideal clocks | 0.000 ns, no failing endpoint | closed |
| core clock, func, ss 1.60 V 100 C, 5% OCV, 0.4 ns | WNS 0 at sign-off, extracted | run 12: -0.308 ns on 44 endpoints (ACLR accumulator adders), no ECO round; run 11: -0.669 ns on 101 | open |
| hold, every corner, 50 ps | no violation | run 12: passes in both modes at every corner; run 11: -0.005 ns at ff on 3 | open until a whole run passes |
| electrical | Liberty's and the SDC's limits | run 12: 13 pins over the 0.75 ns slew limit at ss (worst 0.811 ns), one SRAM output at 28.37 fF against 27.56; run 11: 3,862 slew pins | open |
| clock tree | port registers within 0.5 ns of the mean; clock slew at most 150 ps at tt; the plan's insertion and spread targets | run 12: port registers pass, 2 of 14,421 clock pins at 166 ps at tt; tree targets met at the clock-tree stage (4.74 ns, 0.84 ns spread at ss) | open |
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
a cycle needs fifteen of them. doc/plan.rst (Size) gives the counts per unit.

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
