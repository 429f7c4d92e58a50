# Ogallala-EVM

Ogallala-EVM is a hard block for sky130hd that measures one 5 MHz LTE or NR
downlink carrier: error-vector magnitude per subcarrier and per symbol, and the
power of the carrier and both adjacent channels through the measurement filter.
It takes 15.36 Msps complex samples from the down-converter, removes the carrier
offset, tracks symbol timing from the cyclic prefix, transforms each symbol
with a 1,024-point radix-4 FFT, then equalizes, slices and measures it. The
block (`ogallala_evm`) runs its core at 76.8 MHz (13.02 ns) with ten SRAM
macros, and has an APB3 slave on its own 50 MHz clock.

![routed ogallala_evm](runs/layout.png)

## State

The RTL is frozen at commit d2fb504, and the outline was derived from that
netlist: 3,336 x 2,085 um. Run 10 took the frozen RTL from an empty build
folder through every stage to a routed database and GDS, with the flow of
commits 6d2e170 to e77b79c (runs/README.rst, run 10, says which commit made
each stage, which stamps were rewritten by hand, and which steps after the
final stage ran by hand rather than as one `make signoff`), and the whole
`signoff run` on it (`--record`, started at commit 1dc7309) gives the verdicts below and wrote runs/signoff.csv. Its last line was SIGNOFF FAIL only because the pending rows of drc and record, which both passed, were still listed; they are gone, and what fails is on the pending list. The
block is not signed off. Every open check stands in signoff/pending with its
figure.

| target | specification | measured (run 10 unless named) | state |
|---|---|---|---|
| function, bit-exact against the model | all bench runs pass | 10 of 10 runs pass on the RTL, and on the synthesized and final netlists (gatesim) | closed |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 98.8% lines, 97.6% branches; 28 of 30 and 16 of 20 caught | closed |
| throughput | `bench_symbol_cycles` at most 5,480 | 5,332 | closed |
| size | about 38,000 cells (estimate); sign-off allows 1.5 x 76,000 | 113,042 cells at `TWIDDLE_MULTIPLIERS` = 1; size check passes | estimate exceeded, see below |
| placed timing | func WNS no worse than -0.65 ns (5% of the period), ideal clocks | 0.000 ns, no failing endpoint (runs 8, 9 and 10) | closed |
| core clock, func, ss 1.60 V 100 C, 5% OCV, 0.4 ns | WNS 0 at sign-off, extracted | -0.372 ns on 73 endpoints (run 9: -1.493 ns on 473); the worst paths are launched from the late side of the register tree, whose leaves spread over 1.5 ns | open |
| hold, every corner, 50 ps | no violation | func and shift: -0.106 ns at ff (28 endpoints), -0.170 ns at tt (21), -0.272 ns at ss (15), all in the FFT lane and CP synchronizer; run 9's 254 shift misses between pclk and clk are gone with the shift SDC's crossing bounds | open |
| electrical | Liberty's and the SDC's limits | capacitance passes; 3,985 pins over the 0.75 ns slew limit at ss (worst 1.163 ns; run 9: 18,391) and none at tt or ff | open |
| clock tree | port registers within 0.5 ns of the mean; clock slew at most 150 ps at tt | 2 of 111 port registers over, `u_frontend.in_valid` 0.820 ns late; 2 of 14,412 clock pins over 150 ps (176 ps; run 9: 1,065) | open |
| equivalence, RTL match, crossings, structure, placement, macros, grid, power, parasitics, corners, constraints (sdc, constrained, exceptions) | sign-off checks | pass (run 10) | closed |
| antennas | no violation | none (run 9: 100 nets); two rounds of diodes after detailed routing | closed |
| outline | 1.6:1, 45% starting utilization, fixed at RTL freeze | die 3,336 x 2,085 um, 44.9%, from the frozen netlist | closed |
| pin edges, macro rows, keep-outs, eight chains | the plan's floorplan | the floorplan check passes on the final database | closed |
| scan shift through every chain | flush pattern in and out of all eight | passes on the final netlist (chains of 1,801 flops) | closed |
| static IR drop | 3% per rail, 6 mW per SRAM, fed at the met5 strap ends | 0.48% on VPWR and VGND (8.7 mV) at 163 mW (estimate: typical-only SRAM views) | closed |
| RC correlation | median within 5% on met1-met4; 90% of long nets within 15% | medians 1.003, 1.019, 0.990, 0.995 on met1 to met4 (run 9: 0.911, 0.973, 0.632, 0.624); 59.7% of long nets within 15% (run 9: 6.0%) | open |
| stage margins | no endpoint that meets its global-route margin fails extracted | 6 endpoints that met the 0.1 ns route margin fail extracted (run 9: 355); slack change from global route to extracted at worst -0.626 ns, median +0.009 ns | open |
| routing | no DRC marker, open or short | none on the new final database (the first run-10 final database had 2,495 met3 min-area markers: the ECO stage wrote it after an extraction that drops the router's patches; fixed) | closed |
| LVS | every pin and port on its net | passes (SRAMs as the kit's black boxes) | closed |
| DRC | the kit's deck finds nothing | passes (85 minutes; the SRAMs as the kit's black boxes; density not checked) | closed |

What holds closure now: the register tree's leaves spread over 1.5 ns at the
slow corner, and the worst setup and hold paths run between its late and early
sides; the flow's balancing delays only early branches. The ECO stage that
would repair setup, hold and slew on the extracted parasitics works up to its
detailed route, which stopped on wires that the router could not read
(DRT-1010) in three trials on run 9's database, so run 10 has no ECO round
(runs/README.rst, run 10). The hand-off views target (`make views`) has not
yet been run on the block.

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
silicon would show and no simulation can. The bench keeps to its 40 s budget
only just (40 to 49 s under load), so a test for any of them needs time cut
elsewhere first.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file; top `ogallala_evm` |
| `tb/` | the sign-off testbench and the SRAM simulation models |
| `model/` | the bit-exact reference model (Python, NumPy) and its checks |
| `tests/cases/` | generated stimulus and expected result words, and the bad inputs of the own checks; `tests/unit/` unit benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the flow library: `flow/lib` stage scripts, `flow/ogallala_evm` block settings, floorplan, scan, clock and ECO files |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state, extraction, RC correlation, stage margins, IR feed points) and table generators |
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
on that database, and the floorplan check on the good and on a deliberately
bad database. It took 12 minutes on 15 idle cores and 35 with a detailed route
beside it. `.ci/run` installs what this uses and calls it.

Other targets: `make unit` runs the unit benches; `make place`, `cts`,
`groute`, `route`, `eco` and `final` run the flow to each stage (placement
about 50 minutes, detailed routing about 80 on 12 threads and up to 30 more for
its antenna rounds; the ECO stage only extracts and reports for now);
`make views` builds the hand-off views (abstract LEF, Liberty per corner, SPEF,
netlists, SDC per mode) from the final database and `make final` the GDS;
`make signoff` builds every stage that is missing or out of date, runs
`signoff run` in every mode and corner with `--record`, and then the own
checks (`make own-checks`): scan shift through all eight chains on the final
netlist, the four-state check, the floorplan check, the IR feed points against
the DEF, RC correlation and stage margins, each beside its failing case.
