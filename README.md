# Ogallala-EVM

Ogallala-EVM is a hard block for sky130hd that measures one 5 MHz LTE or NR
downlink carrier: error-vector magnitude per subcarrier and per symbol, and the
power of the carrier and both adjacent channels through the measurement filter.
It takes 15.36 Msps complex samples from the down-converter, removes the carrier
offset, tracks symbol timing from the cyclic prefix, transforms each symbol
with a 1,024-point radix-4 FFT, then equalizes, slices and measures it. The
block (`ogallala_evm`) runs its core at 76.8 MHz (13.02 ns) with ten SRAM
macros, and has an APB3 slave on its own 50 MHz clock.

![placed ogallala_evm](runs/layout.png)

## Targets and measured results

Function figures come from `make -j3 ci` at commit 9040603 (the RTL has not
changed since); layout and timing figures from placement run 3 (RTL and flow
of commit 59a0c39), recorded in runs/README.rst. Run 5, with the synthesis
fix for run 3's last failing paths (commit c7568e9), failed the placement
stage's final check (763 taps under the blocked strips beside the 512x32
macros lie outside rows), so `make place` fails at HEAD until those strips
are cut as rows; CI, which ends at global placement, passes. Nothing is signed off: the block is placed but has no clock
tree and is not routed, so every layout, timing and deck check of `signoff`
is open and listed in signoff/pending.

| target | specification | measured | state |
|---|---|---|---|
| function, bit-exact against the model | all bench runs pass | 10 of 10 runs pass (`signoff --only lock,design,bench`) | closed |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 98.8% lines, 97.6% branches; 28 of 30 and 16 of 20 | closed |
| throughput | `bench_symbol_cycles` at most 5,480 | 5,332 | closed |
| core clock, func, ss 1.60 V 100 C, 5% OCV, 0.4 ns | 13.02 ns, WNS 0 at sign-off | placed, ideal clocks: WNS -0.727 ns, TNS -1.83 ns, 4 endpoints | open |
| APB clock | 20 ns | placed: met (WNS 0) | open until routed |
| hold, ff -40 C 1.95 V, 50 ps | no violation | not timed (no clock tree) | open |
| size | about 38,000 cells (estimate) | 105,788 cells at `TWIDDLE_MULTIPLIERS` = 1 (run 5; run 3 had 107,954) | see below |
| outline | 1.6:1, 45% starting utilization | die 3,320 x 2,075 um, 45.0% (run 5) | derived from the area until RTL freeze |
| pin edges, macro rows, keep-outs, eight chains | the plan's floorplan | `make check-floorplan` passes (run 5: chains of 1,800 and 1,801 flops) | closed at global placement |
| static IR drop | 3% per rail, 6 mW per SRAM | not run | open |
| RC correlation and stage margins | the plan's limits | not run (needs the routed database) | open |
| DRC, LVS, antennas | clean | not run | open |

The block is one flat level, so no flat-timing script across levels is needed.

The requirements estimate 38,000 cells. Synthesis gives 105,788 standard
cells at one twiddle multiplier, the smallest setting and so the one nearest
the estimate. Most of the excess is multipliers: a 16x16 product costs about
1,200 cells in sky130hd, and the channel estimate's one subcarrier a cycle needs
fifteen of them. doc/plan.rst (Size) gives the counts per unit.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file; top `ogallala_evm` |
| `tb/` | the sign-off testbench and the SRAM simulation models |
| `model/` | the bit-exact reference model (Python, NumPy) and its checks |
| `tests/cases/` | generated stimulus and expected result words; `tests/unit/` unit benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the flow library: `flow/lib` stage scripts, `flow/ogallala_evm` block settings, floorplan, clock and ECO files |
| `scripts/` | the project's own checks (floorplan, four-state, table generators) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | plan (the specification), interface, design review |
| `runs/` | the run table, run records, layout picture and report excerpts |

## Tools

The project needs the `signoff` command of this machine (the sign-off of
record; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD,
Verilator 5, Icarus Verilog 13, Python 3 with NumPy, and the sky130A kit with
its SRAM macros under `$PDK_ROOT`.

## Test command

    make -j3 ci

This runs the model's checks and compares the committed cases with freshly
generated ones, `signoff run signoff/ogallala_evm.toml --only
lock,design,bench,mutants`, the flow through global placement and scan
stitching with its constraint, macro and supply checks, `signoff run --early`
on that database, and the floorplan check on the good and on a deliberately
bad database. It takes about 12 minutes on 15 cores. `.ci/run` installs what
this uses and calls it.

Other targets: `make unit` runs the unit benches, `make place` the flow through placement repair (about an
hour), `make check-scan` and `make check-scan-bad` the scan shift simulation
through all eight chains and its failing case, and `scripts/xcheck.sh` the
four-state check that no control output is unknown after reset. The clock
tree, routing, GDS, hand-off views and `make signoff` are not written yet.
