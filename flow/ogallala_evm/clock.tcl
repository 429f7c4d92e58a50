# Ogallala-EVM clock plan, read by the clock-tree stage
#
# clk enters on the west edge and reaches every core register and the ten SRAM clock gates. pclk enters
# on the south edge and serves only the APB slave in the south band, so its tree stays small.

# tree cells from the kit setup
set clock(buffers) $kit(cts_buffers)
set clock(root_buffer) $kit(cts_root_buffer)

# Sinks are clustered in groups of about 20 within 60 um, which suits the register bands of 100 um
# between the macro rows and the core edge.
set clock(sink_cluster_size) 20
set clock(sink_cluster_diameter) 60
