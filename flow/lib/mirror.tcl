# Mirroring of placed cells about their vertical axis, where it shortens their nets
#
# This is the greedy pass of OpenROAD's optimize_mirroring, in a fixed order. That command visits the nets
# in the iteration order of a hash table keyed by object address, and sorts them by length without
# breaking ties, so the same database mirrored other cells when the heap lay elsewhere (38,605 against
# 38,606 on run 23's scan database with only malloc's settings changed), and two clean builds of the
# placement stage parted on four cells. Here nets are visited longest first and, at equal length, by name.

proc net_length {box} {
    return [expr {[$box dx] + [$box dy]}]
}

proc mirror_cells {} {
    set block [ord::get_db_block]
    set mirrored_orient {R0 MY MY R0 MX R180 R180 MX}

    # net boxes
    set lengths {}
    set order {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > 100} continue
        set box [$net getTermBBox]
        set length [net_length $box]
        dict set lengths $net $length
        lappend order [list $length [$net getName] $net]
    }
    set order [lsort -integer -decreasing -index 0 [lsort -index 1 $order]]

    # candidates: cells with a pin on the edge of a net's box
    set candidates {}
    foreach entry $order {
        set net [lindex $entry 2]
        set box [$net getTermBBox]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$inst isCore] || [$inst isFixed] || [dict exists $candidates $inst]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            if {$x == [$box xMin] || $x == [$box xMax] || $y == [$box yMin] || $y == [$box yMax]} {
                dict set candidates $inst 1
            }
        }
    }

    # greedy pass
    set before_total 0
    dict for {net length} $lengths { incr before_total $length }
    set count 0
    foreach inst [dict keys $candidates] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $lengths $net]} { lappend nets $net }
        }
        set before 0
        foreach net $nets { incr before [dict get $lengths $net] }
        set orient [$inst getOrient]
        $inst setLocationOrient [dict get $mirrored_orient $orient]
        set after 0
        set new_lengths {}
        foreach net $nets {
            set length [net_length [$net getTermBBox]]
            lappend new_lengths $net $length
            incr after $length
        }
        if {$after > $before} {
            $inst setLocationOrient $orient
        } else {
            foreach {net length} $new_lengths {
                dict set lengths $net $length
            }
            incr count
        }
    }
    set after_total 0
    dict for {net length} $lengths { incr after_total $length }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "mirror: %d cells mirrored, net box length %.1f um before, %.1f um after" $count \
        [expr {double($before_total) / $dbu}] [expr {double($after_total) / $dbu}]]
    return $count
}
