# Ogallala-EVM clock plan, read by the clock-tree stage
#
# clk enters on the west edge and reaches every core register and the ten SRAM clock gates. pclk enters
# on the south edge and serves only the APB slave in the south band, so its tree stays small.

# tree cells, from the kit setup's lists: its root buffer (clkbuf_16) and its largest tree buffer
# (clkbuf_8)
# Run 11's tree of clkbuf_8 stages, each driving 0.1 to 0.14 pF
# of met3 and met4, took 0.45 to 0.55 ns a stage at the slow corner and 5.61 ns from the port to the
# registers. With clkbuf_16 allowed as well, and clkbuf_16 leaf buffers over clusters of 16 sinks
# within 60 um, the same placement gave 4.86 ns and 0.36 ns less TNS before repair (trials on run 11's
# placement, runs/README.rst). Clusters of 20 within 70 um gave 4.72 ns, but more failing endpoints.
set clock(buffers) [list $kit(cts_root_buffer) [lindex $kit(cts_buffers) 0]]
set clock(root_buffer) $kit(cts_root_buffer)
set clock(sink_buffer) $kit(cts_root_buffer)
set clock(sink_cluster_size) 16
set clock(sink_cluster_diameter) 60

# clock ports, each given a root buffer beside it after the tree is built, and more at most 1,200 um
# apart on the way to its trees' roots
# A clkbuf_16 drives 1,200 um of met3 and met4 (about 0.25 pF) at 0.4 ns of slew at the slow corner;
# 800 um steps cost one more stage (0.5 ns) on the 1.7 mm from the clk port.
set clock(ports) {clk pclk}
set clock(root_step) 1200

# balancing after the tree (flow/lib/clock_balance.tcl)
# The gated and free registers of clk are brought within 0.1 ns of each other's mean arrival at the
# slow corner, and leaf clusters more than 0.2 ns early are delayed, since the port registers may lie at
# most 0.5 ns from the mean. The long cell serves gaps over its own delay, the short one the rest.
set clock(name) clk
set clock(gate_pattern) sky130_fd_sc_hd__sdlclkp_*
set clock(gate_tolerance) 0.1
set clock(leaf_tolerance) 0.2
# Registers on the core's port paths more than 0.3 ns early get a delay cell each: with the gates and
# leaves balanced, one sample register still lay 0.526 ns before the mean at the slow corner (run 10's
# first clock tree).
set clock(port_names) {smp_i[*] smp_q[*] smp_valid smp_frame res_ready res_data[*] res_valid}
set clock(port_tolerance) 0.3
set clock(balance_long_cell) sky130_fd_sc_hd__clkdlybuf4s50_2
set clock(balance_short_cell) sky130_fd_sc_hd__clkbuf_2

# targets, held by the clock report at the clock-tree stage (Ogallala-EVM block plan, Clock tree)
# Insertion is the flip-flops' mean arrival at the slow corner's latest and the fast corner's earliest
# rise. Spread is the latest less the earliest flip-flop, and the SRAM clock pins are held to a window
# around the flip-flops' mean, late side wider, since an SRAM clocked late only moves time from its
# read data to its address and write data, which have most of a period to spare.
set clock(targets) {
    clk {slow {insertion 5.0 spread 0.9} fast {insertion 2.0 spread 0.35}}
    pclk {slow {insertion 2.5 spread 0.2} fast {insertion 1.0 spread 0.1}}
}
set clock(macro_window) {-0.3 1.0}
