# ECO rounds of a revision: the flow's ECO stage with every start cell kept where it was released
#
# env: FLOW_DIR, BLOCK_DIR
#
# The flow's rounds lock only the cells that repair left unchanged while they legalize, and the antenna
# repair legalizes its diodes with every cell free. A start cell that repair sizes up is then moved to
# wherever the larger cell fits: on the second run of revision 0x0E7A0101 that moved _138578_ and
# _193211_ by 13.6 and 3.0 um. Here, ahead of each round's legalizing, a start cell that the round
# resized keeps the new size if it fits at its location and orientation without overlapping another
# cell, and goes back to its released size if it does not. Every start cell is then locked while the
# round legalizes and while it repairs antennas, and a start cell that moved stops the stage. The round's
# extraction times whatever was kept.
source eco/lib/start_cells.tcl

set channel [open $::env(FLOW_DIR)/start_cells.txt]
set start_names [split [string trim [read $channel]] \n]
close $channel
if {![llength $start_names] || [lindex $start_names 0] eq ""} {
    error "eco: no start cell listed in $::env(FLOW_DIR)/start_cells.txt"
}
set start_cells {}
foreach name $start_names {
    dict set start_cells $name 1
}

# a resized cell fits in place when its row holds it and no other cell or hard blockage overlaps it
proc fits_in_place {inst} {
    global kit
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set in_row 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax]} {
            set in_row 1
            set site [[$row getSite] getWidth]
            break
        }
    }
    if {!$in_row} {
        return 0
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} continue
        set other_box [$other getBBox]
        set pad [expr {[[$other getMaster] getName] eq $kit(tie_cell) ? $site : 0}]
        if {[$other_box xMin] - $pad < [$box xMax] && [$box xMin] < [$other_box xMax] + $pad
            && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            return 0
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set other_box [$blockage getBBox]
        if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
            && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            return 0
        }
    }
    return 1
}

# start cells that this round resized: kept in place, or back to their released size
proc keep_start_cells {} {
    global before start_cells round
    set block [ord::get_db_block]
    set db [ord::get_db]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name] || ![dict exists $before $name]} continue
        lassign [dict get $before $name] master location orient
        set size [[$inst getMaster] getName]
        if {$size eq $master} continue
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            error "eco: round $round, start cell $name left its place during repair"
        }
        if {[fits_in_place $inst]} {
            puts "eco: round $round, start cell $name resized from $master to $size in place"
        } else {
            $inst swapMaster [$db findMaster $master]
            puts "eco: round $round, start cell $name: $size does not fit in place, back to $master"
        }
    }
}

# the round's legalizing and antenna repair, with every start cell locked
proc hold_start_cells {command arguments} {
    global start_names round
    set places [lock_start_cells $start_names]
    set result [$command {*}$arguments]
    set moved [unlock_start_cells $places]
    if {[llength $moved]} {
        error "eco: round $round, $command moved [llength $moved] start cells, [join [lrange $moved 0 9] {, }]"
    }
    return $result
}

rename detailed_placement flow_detailed_placement
proc detailed_placement {args} {
    keep_start_cells
    hold_start_cells flow_detailed_placement $args
}

rename repair_antennas flow_repair_antennas
proc repair_antennas {args} {
    hold_start_cells flow_repair_antennas $args
}

source flow/lib/eco.tcl
