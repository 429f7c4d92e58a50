# Ogallala-EVM sign-off limits for the revision made by ECO 1, from the specification's targets (the same as the block's).

kind = "block"
kit = "sky130hd"

# planned 38,000 cells; this is a ceiling at twice the estimate
cells = 76000

[limits]
ir_drop_pct = 3

# core clock and APB clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.02
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# scan shift: the tester drives every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# samples arrive 65% into the period from the down-converter
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 8.46]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 5.2]

# APB: 45% of 20 ns each way
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# signals on li1 to met4; met5 carries the grid and is shared with the chip
[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# throughput: one symbol every 5,480 cycles
[[goal]]
figure = "bench_symbol_cycles"
max = 5480

# outline fixed at RTL freeze: 45% starting utilization, 1.6:1, die 3,336 x 2,085 um
[[goal]]
figure = "die_area_um2"
max = 6955560
