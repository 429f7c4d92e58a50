# Clock-tree stage: tree, port budgets from the mean arrival, setup and hold repair to the stage margin
source flow/lib/open.tcl
source flow/lib/mirror.tcl
open_stage $flow_dir/4_place.odb
source $block_dir/clock.tcl
source flow/lib/clock_balance.tcl
source flow/lib/clock_report.tcl
source flow/lib/endpoint_slack.tcl
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
set reports $flow_dir/reports
puts "clock tree: start [clock format [clock seconds] -format %H:%M:%S]"

# clock gates
# The wrapper instantiates the smallest gate, whose output then drove the first buffer of an SRAM's
# gated tree with a 1.58 ns slew after global route (run 7). Every gate takes the strongest size.
foreach inst [get_cells -quiet -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1" *] {
    replace_cell $inst sky130_fd_sc_hd__sdlclkp_4
}

# tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock(buffers) -root_buf $clock(root_buffer) -sink_clustering_enable \
    -sink_clustering_size $clock(sink_cluster_size) -sink_clustering_max_diameter $clock(sink_cluster_diameter) \
    -sink_clustering_buffer $clock(sink_buffer) -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
detailed_placement
puts "clock tree: built [clock format [clock seconds] -format %H:%M:%S]"

# registers on trunk nets
# The tree builder leaves a few registers on trunk nets, which drive two or more clock buffers (a leaf
# net drives at most one). In run 12 the accumulator memory's read register sat 100 um from the driver of
# such a net and saw 166 ps of clock slew at tt, where 150 ps is allowed, and it was clocked one leaf
# stage early. Each such register gets a leaf buffer of its own beside it (20 registers on 19 nets of
# run 13's tree). The buffer and net are named here, since insert_buffer crashed while naming them
# itself (signal 11 in makeNewInstName).
set trunk_registers 0
foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [[[$driver getInst] getMaster] getName]]} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set master [[$iterm getInst] getMaster]
        if {[is_clock_buffer [$master getName]]} {
            incr buffers
        } elseif {![$master isBlock] && [$master isSequential]} {
            lappend registers $iterm
        }
    }
    if {$buffers < 2} continue
    foreach iterm $registers {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        insert_buffer -buffer_cell $clock(sink_buffer) -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkbuf_trunk_$trunk_registers -net_name clknet_trunk_$trunk_registers
        incr trunk_registers
    }
}
puts "clock tree: $trunk_registers registers on trunk nets given leaf buffers"
detailed_placement

# clock port buffers
# Each clock port drives the roots of its trees, which stand at the centre of their sinks, 1.7 mm from
# the clk port. In run 9 the clk port drove 330 fF of that wire with the SDC's driving cell, at 0.86 ns
# of slew (0.75 allowed). A root buffer now stands beside each port, and further root buffers at even
# steps of at most clock(root_step) um on the way to the centre of the loads.
proc buffer_clock_port {name cell step} {
    set block [ord::get_db_block]
    set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 12000)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 4000)}]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[$block findNet $name] getITerms] {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
        incr count
    }
    if {!$count} {
        error "clock tree: port $name drives no cell"
    }
    set to_x [expr {$sum_x / $count}]
    set to_y [expr {$sum_y / $count}]
    set length [ord::dbu_to_microns [expr {int(abs($to_x - $x) + abs($to_y - $y))}]]
    set buffers [expr {max(1, int(ceil($length / $step)))}]
    set net [get_nets $name]
    for {set index 0} {$index < $buffers} {incr index} {
        set fraction [expr {double($index) / $buffers}]
        set bx [ord::dbu_to_microns [expr {int(round($x + ($to_x - $x) * $fraction))}]]
        set by [ord::dbu_to_microns [expr {int(round($y + ($to_y - $y) * $fraction))}]]
        set buffer "clock_port_${name}_$index"
        insert_buffer -net $net -buffer_cell $cell -location [list $bx $by] -buffer_name $buffer -net_name "${buffer}_net"
        # The command appends a number to the names it is given. The next buffer goes on the net that
        # this one drives.
        set cells [get_cells -quiet "${buffer}*"]
        if {[llength $cells] != 1} {
            error "clock tree: [llength $cells] cells named ${buffer}* after inserting a root buffer"
        }
        set net [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
    }
    puts [format "clock tree: %d root buffers from port %s over %.0f um" $buffers $name $length]
}
foreach port $clock(ports) {
    buffer_clock_port $port $clock(root_buffer) $clock(root_step)
}
detailed_placement

# early gates and leaves
# Delay cells ahead of clock gates and leaf buffers whose sinks arrive early (flow/lib/clock_balance.tcl).
estimate_parasitics -placement
balance_clock $clock(name) $clock(gate_pattern) $clock(gate_tolerance) $clock(leaf_tolerance) \
    $clock(port_names) $clock(port_tolerance) $clock(balance_long_cell) $clock(balance_short_cell) $reports/cts_balance.txt
detailed_placement

# port budgets from the mean arrival
# The SDC counts the port delays from the registers' mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $flow(sdc)
estimate_parasitics -placement
report_clock_slack $reports/cts_slack_before.txt

# setup, then hold
# Hold repair may only use the kit setup's hold-buffer list, so every other buffer and delay cell is
# barred for its duration.
repair_timing -setup -setup_margin $flow(cts_setup_margin) -repair_tns 100
puts "clock tree: setup repaired [clock format [clock seconds] -format %H:%M:%S]"
set barred {}
foreach cell [get_lib_cells -quiet {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal* */sky130_fd_sc_hd__clkdlybuf*}] {
    if {[get_name $cell] ni $kit(hold_buffers)} {
        lappend barred $cell
    }
}
set_dont_use $barred
repair_timing -hold -hold_margin $flow(hold_margin) -setup_margin 0.0 -max_buffer_percent 20
unset_dont_use $barred
set_dont_use $kit(dont_use)
puts "clock tree: hold repaired [clock format [clock seconds] -format %H:%M:%S]"

detailed_placement
# optimize_mirroring is not repeatable (flow/lib/mirror.tcl)
mirror_cells
check_placement -verbose
estimate_parasitics -placement

# reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/cts_hold_paths.txt
report_clock_slack $reports/cts_slack.txt
report_clock_slack $reports/cts_hold.txt min
tee -file $reports/cts_area.txt -quiet {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
write_endpoint_slacks $reports/cts_endpoints.txt
set missed [clock_report $reports/cts_clocks.txt]
puts "clock tree: $missed clock targets missed (reports/cts_clocks.txt)"

# tree cells fixed
# Later repair and legalisation leave the tree's cells where they are, so that no clock net is taken up
# again by the incremental global routes after them.
# The tree is walked from each clock port through buffers, delay cells and gates.
set fixed 0
set block [ord::get_db_block]
set nets {}
foreach port $clock(ports) {
    lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__clkbuf_|__clkdlybuf|__clkinv|__sdlclkp_} [[$inst getMaster] getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts "clock tree: $fixed tree cells fixed"

write_db $flow_dir/5_1_cts.odb
stage_done cts
