# Ogallala-EVM clock plan, read by the clock-tree stage
#
# clk enters on the west edge and reaches every core register and the ten SRAM clock gates. pclk enters
# on the south edge and serves only the APB slave in the south band, so its tree stays small.

# tree cells from the kit setup
set clock(buffers) $kit(cts_buffers)
set clock(root_buffer) $kit(cts_root_buffer)

# Sinks are clustered in groups of at most 12 within 50 um. Groups of 20 within 60 um left the leaf
# buffers driving up to 95 fF, and 1,065 clock pins over the 150 ps slew limit at the typical corner
# (run 9); with 12 the 99th percentile of clock-pin slew at the slow corner fell from 245 to 172 ps on
# run 9's placement. Repairing every clock wire over 300 um raised the mean insertion delay there from
# 5.5 to 7.4 ns, and with buffers every 100 um along the tree as well to 11.6 ns; neither is done.
set clock(sink_cluster_size) 12
set clock(sink_cluster_diameter) 50

# clock ports, each given a root buffer beside it after the tree is built, and more at most 800 um
# apart on the way to its trees' roots
set clock(ports) {clk pclk}
set clock(root_step) 800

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
