# Wires that the detailed router cannot read back
#
# The router reaches the channel memory's off-track pins with a wire that it then refuses as
# non-orthogonal when it reads the database again (DRT-1010, seen on run 9's database), so every later
# detailed route in a session or stage first takes the wires off all nets on SRAM pins and routes them
# again from their guides.
proc unroute_macro_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    incr count
                }
                break
            }
        }
    }
    return $count
}
