# the released block's final database is the start; only the patch's cells and the cells that the ECO
# rounds add or resize may differ
[frozen]
start = "$released/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the routed database of release 1.2: the accumulator write hold and the identity word"
