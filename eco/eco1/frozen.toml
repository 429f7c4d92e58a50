# the released block's final database is the start; only the patch's cells and the cells that the ECO
# rounds add or resize may differ
[frozen]
start = "$released/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_130586_", "_130588_", "_130589_", "_130590_", "_130591_", "_130592_",
    "_193248_", "_193249_", "_193250_", "_193827_", "wire850",
    "_138578_", "_193211_",
]
reason = "a functional ECO on the routed database of release 1.2 (the accumulator write hold and the identity word): the patch sweeps the 11 gates of the old cones, wire850 among them, that no longer drive anything, and the ECO round resizes _138578_ and _193211_ on the new cones' paths, and legalizing moves them by 13.6 and 3.0 um (runs/eco1/changes.txt)"

# the revision's own targets, from the ECO's record (runs/eco1/changes.txt): the patch's 15 gates and the
# 2 buffers after its one-size gates, 7 repair buffers of the ECO round; the 11 swept gates; 3 start cells
# resized; no start cell moved; the patch's 70 changed nets with the round's
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_removed"
max = 11

[[goal]]
figure = "cells_resized"
max = 3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 408
