# the released block's final database is the start; only the patch's cells and the cells that the ECO
# rounds add or resize may differ
[frozen]
start = "$released/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_130586_", "_130588_", "_130589_", "_130590_", "_130591_", "_130592_",
    "_193248_", "_193249_", "_193250_", "_193827_", "wire850",
]
reason = "a functional ECO on the routed database of release 1.2 (the accumulator write hold and the identity word): the patch sweeps the 11 gates of the old cones, wire850 among them, that no longer drive anything; every start cell stays where it was released (runs/eco1/changes.txt)"

# the revision's own targets, from the ECO's third run (runs/eco1/changes.txt): the patch's 15 gates, 5
# buffers in front of its loads on loaded released nets and 2 after its one-size gates, and 3 repair
# buffers of the ECO round; the 11 swept gates; no start cell resized or moved; the nets that sign-off
# finds rerouted on that run
[[goal]]
figure = "cells_added"
max = 25

[[goal]]
figure = "cells_removed"
max = 11

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 340
