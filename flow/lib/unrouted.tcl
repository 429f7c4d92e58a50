# Nets with two or more pins and no wire, of the nets named
#
# Run 11b's ECO round left the 82 nets of its new buffers without wires: the incremental global route
# never took them, and the detailed router skips a net that has no guides.
proc unrouted_nets {names} {
    set block [ord::get_db_block]
    set unrouted {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    return $unrouted
}
