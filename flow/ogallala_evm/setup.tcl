# Ogallala-EVM block settings

set flow(top) ogallala_evm
set flow(threads) 6

# synthesis
# ABC's delay target, at ss without wires. Between two registers the core period leaves about 10.7 ns
# once uncertainty, clock-to-output, setup and the earlier arrival of gated clocks are taken off, and the
# 5% derate and the wires of this die take about a fifth of that.
set flow(abc_delay_ps) 8000
# Registers whose input cones are mapped in ABC runs of their own, so that the multiplier paths that
# cannot meet the target elsewhere do not relax them. These units held the accumulators that missed
# setup at run 12's sign-off (ACLR channel sums, error power, CP correlation sums) and the result FIFO.
# Mapping the accumulators alone as well, at 8 or 7 ns, moved the old ACLR sums by under 0.3 ns and made
# the run for the rest slower (runs 16 to 18). The ACLR sums were mended in the RTL instead.
# Mapping the FFT alone as well mended its multiplier but left the ACLR power sum 0.85 ns short
# after placement (run 28a), so the multipliers' slices were balanced in the RTL instead.
set flow(abc_groups) {u_backend.u_aclr.* u_backend.u_evm_accum.* u_cp_sync.* u_results.*}
set flow(abc_driver) sky130_fd_sc_hd__buf_2
set flow(abc_load_ff) 10

# constraints
set flow(sdc) constraints/func.sdc
set flow(sdc_modes) {func constraints/func.sdc shift constraints/shift.sdc}

# floorplan
# Macros are found by master and instance path, whichever separator the flattened names use.
set flow(macros) {
    buffer_a sky130_sram_1kbyte_1rw1r_32x256_8 {*u_symbol_buffer?u_bank_a[0-3]*u_sram}
    buffer_b sky130_sram_1kbyte_1rw1r_32x256_8 {*u_symbol_buffer?u_bank_b[0-3]*u_sram}
    channel_memory sky130_sram_2kbyte_1rw1r_32x512_8 {*u_backend?u_chan_mem?u_sram}
    accumulator_memory sky130_sram_2kbyte_1rw1r_32x512_8 {*u_backend?u_acc_mem?u_sram}
}
set flow(utilization) 0.45
set flow(aspect) 1.6
set flow(core_margin) 10.0
# Outline fixed at RTL freeze from the frozen netlist: 977,427 um2 of cells with scan flops and
# 2,094,777 um2 of macros at 45% give a core of 6,827,120 um2, so a die 2,085 um tall (2,082 rounded up
# to 5 um) and 1.6 times as wide.
set flow(die_size) {3336.0 2085.0}

# placement
set flow(place_density) 0.55
# Global placement pads every cell by this many sites on each side. Padding adds most to the smallest
# cells, so gate-dense logic (the CP synchronizer's adder operand multiplexers) spreads further than
# the register banks, and the placement stage's repair buffers find room beside it. Without padding that
# logic packs to the target density, and global routing overflows around it once repair and the tree are in.
set flow(place_padding) 2
set flow(max_fanout) 24
set flow(split_fanout) 200
set flow(split_group) 32
set flow(ideal_clock_transition) 0.15

# setup margins
# Each covers the data-path slack that its stage's endpoints lost by extracted sign-off in run 11
# (Ogallala-EVM block plan, Stage margins): the 1st percentile at placement and clock tree, whose losses
# the global-route repair still sees, and the worst at global route, after which only the ECO stage repairs, on extraction.
# Placement and the clock tree estimate data wires alike, so their margins are equal.
set flow(place_setup_margin) 0.75
set flow(cts_setup_margin) 0.75
set flow(route_setup_margin) 0.3

# slew margins
# Placement and global-route repair aim this far (percent) under each slew limit. Run 11's extraction
# left 3,862 pins over the 0.75 ns limit at the slow corner, 3,074 of them by under 0.05 ns, on nets
# whose global-route capacitance fell short of the extracted one (59% of long nets within 15%).
set flow(place_slew_margin) 20
set flow(route_slew_margin) 20

# hold margin
# Hold is repaired at the fast corner with this much to spare, for the change from estimated to
# extracted wires.
set flow(hold_margin) 0.1

# routing
# Each signal layer keeps a fifth of its tracks back from the global router for detailed routing.
set flow(route_adjustment) 0.2
# The global route itself keeps most of met1 free for pin access beside the cell rails, and steers wires
# up to met3 and met4. With a fifth held back on every layer, run 7's detailed route started from
# 55,000 shorts on met1 while met3 and met4 carried a sixth of the wire.
set flow(groute_adjustment) {met1 0.6 met2 0.45 met3 0.2 met4 0.15}
set flow(route_threads) 12
set flow(antenna_ratio_margin) 30
# rounds of diodes and rerouting after detailed routing
set flow(antenna_rounds) 2

# ECO stage
source [file join [file dirname [info script]] eco.tcl]
