# Start cells of an ECO held in place

# Start cells that are placed and not fixed are locked, so that no legalizing moves them. Returns each
# locked cell with its location, for unlock_start_cells, which sets them placed again and returns the
# names of any that moved.
proc lock_start_cells {names} {
    set block [ord::get_db_block]
    set places {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend places [list $inst [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc unlock_start_cells {places} {
    set moved {}
    foreach place $places {
        lassign $place inst location orient
        $inst setPlacementStatus PLACED
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved [$inst getName]
        }
    }
    return $moved
}
