# Ogallala-EVM ECO settings

# rounds
# At most this many rounds on extracted parasitics, each with its own detailed route, and none after a
# round that gains nothing.
set flow(eco_rounds) 2

# margins
# Sign-off takes setup at zero. Hold is repaired to a small margin, because the fast corner's extraction
# is what sign-off reads.
set flow(eco_setup_margin) 0.0
set flow(eco_hold_margin) 0.03
