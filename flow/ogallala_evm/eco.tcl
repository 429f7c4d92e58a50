# Ogallala-EVM ECO settings

# rounds
# At most this many rounds on extracted parasitics, each with its own detailed route, and none after a
# round that gains nothing. Run 20b's first round with the extracted-net buffers left 2 pins over a limit
# (from 40), which a second round takes up; a third is there for what the second round's own buffers and
# reroutes leave, and costs a round's time (about 20 minutes here) only when the second is not clean.
set flow(eco_rounds) 3

# margins
# Sign-off takes setup at zero. Hold is repaired to a small margin, because the fast corner's extraction
# is what sign-off reads.
set flow(eco_setup_margin) 0.0
set flow(eco_hold_margin) 0.03

# repair margins
# The SRAM-pin nets and every net that a round changes are repaired on placement estimates. Run 12's two
# rounds left one SRAM output 2.9% over its capacitance limit and one pin 0.7% over the slew limit, so
# repair aims this far (percent) under both. A wider margin would send more of the nets that extraction
# already puts under the limit through the round.
set flow(eco_slew_margin) 5
set flow(eco_cap_margin) 10

# buffers after the drivers of nets that the extraction still puts over a limit once repair_design has
# run (flow/lib/eco.tcl): a strong repeater halfway along a long net, and a small buffer at an SRAM output,
# whose input adds 2.4 fF where the SRAM drove the whole wire
set flow(eco_repeater) sky130_fd_sc_hd__buf_8
set flow(eco_macro_buffer) sky130_fd_sc_hd__buf_4

# clock repeaters
# A clock net that extraction puts over the slew limit gets a clock buffer for each load further than this
# (um, Manhattan) from its driver. Run 26's far loads lay 1.4 mm from the driver and its near one 0.3 mm.
set flow(eco_clock_reach) 800
