# Ogallala-EVM scan chains, read by the stitching stage

set scan(chains) 8
set scan(enable) scan_en
set scan(inputs) scan_in
set scan(outputs) scan_out

# Each chain takes its pclk flops first. Where it passes on to clk flops, a lockup latch clocked by pclk
# holds the data for the half period after the common edge, so that the skew between the two trees
# cannot cause a hold miss in shift.
set scan(domain_order) {pclk clk}
set scan(lockup_cell) sky130_fd_sc_hd__dlxtn_1

# First stages of evm_sync and evm_reset_sync. Such a flop may only feed its second stage in
# functional mode, so it never drives a chain's output port or a lockup latch.
set scan(first_stages) {*.meta*}

# Serpentine stripe pitch in um. Flops spread evenly would want about sqrt(3 A / N) for N flops over an
# area A (32 um here), but placement packs them closer. Stripes 20 um apart gave the shortest wire on
# the placed block, 262 mm in all against 279 mm at 32 um.
set scan(stripe_pitch) 20
