# Placement stage: repair to the stage's setup margin, then detailed placement
source flow/lib/open.tcl
source flow/lib/endpoint_slack.tcl
source flow/lib/mirror.tcl
open_stage $flow_dir/4_1_scan.odb
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1

# ideal clocks
# Until the tree is built the registers see the transition that the tree will give them, not that of
# a bare net of 14,000 pins. The clock ports take a fixed transition in place of their driving cell,
# so that repair does not reduce the whole clock net again at every step.
set_clock_transition $flow(ideal_clock_transition) [all_clocks]
set_input_transition $flow(ideal_clock_transition) [get_ports {clk pclk}]

# fanout trees by location
# A signal net of more than flow(split_fanout) loads (scan_en reaches every flop, the core reset 2,300)
# is split into groups of nearby loads, each behind a buffer at its group's centre, level by level.
# Repair then only sizes these buffers. Growing such trees itself, repair_design stalled for minutes
# on each of these nets.
proc split_net {block net group master level} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list $x $y $iterm]
        }
    }
    set count [llength $loads]
    if {$count <= $group} {
        return 0
    }
    set bands [expr {max(1, int(ceil(sqrt(double($count) / $group))))}]
    set per_band [expr {int(ceil(double($count) / $bands))}]
    set sorted [lsort -integer -index 1 $loads]
    set groups {}
    for {set band 0} {$band < $bands} {incr band} {
        set members [lsort -integer -index 0 [lrange $sorted [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]]
        if {$band % 2} {
            set members [lreverse $members]
        }
        for {set first 0} {$first < [llength $members]} {incr first $group} {
            lappend groups [lrange $members $first [expr {$first + $group - 1}]]
        }
    }
    set index 0
    foreach members $groups {
        set name "split_[$net getId]_${level}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        # A Verilog netlist cannot give a net and an instance the same name.
        set branch [odb::dbNet_create $block "${name}_net"]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y iterm
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $branch
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $branch
        [$buffer findITerm A] connect $net
        incr index
    }
    return [expr {$index + [split_net $block $net $group $master [expr {$level + 1}]]}]
}

proc is_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $kit(fanout_buffer)]
set added 0
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] <= $flow(split_fanout) || [is_clock_net $net]} continue
    incr added [split_net $block $net $flow(split_group) $master 0]
    incr split
}
global_connect
puts "place: $split nets split by location with $added buffers"
detailed_placement

# port buffers
# Every port gets its own buffer, so that no two ports share a net (a chain's last flop can also drive a
# result port) and the port loads stay off the logic. Left to itself the command picks a delay cell.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# electrical repair, then setup repair on legal positions
# A fanout limit makes repair split the large nets by location first.
set_max_fanout $flow(max_fanout) [current_design]
estimate_parasitics -placement
repair_design -slew_margin $flow(place_slew_margin)
repair_tie_fanout -separation 5 $kit(tie_cell)/LO
repair_tie_fanout -separation 5 $kit(tie_cell)/HI
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $flow(place_setup_margin) -repair_tns 100

# detailed placement
detailed_placement
# optimize_mirroring is not repeatable (flow/lib/mirror.tcl)
mirror_cells
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $flow_dir/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/place_paths.txt
report_clock_slack $reports/place_slack.txt
tee -file $reports/place_area.txt -quiet {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
write_endpoint_slacks $reports/place_endpoints.txt

write_db $flow_dir/4_place.odb
write_def $flow_dir/4_place.def

# congestion estimate
# The database is already written, so these guides serve the report only.
set_global_routing_layer_adjustment [join $kit(signal_layers) -] $flow(route_adjustment)
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/place_congestion.rpt
stage_done place
