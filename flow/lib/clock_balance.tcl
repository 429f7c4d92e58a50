# Clock arrival balancing after the tree is built
#
# The tree builder hangs every clock gate on the tree it builds for macros, and balances that tree
# against the register tree by its own estimate. In run 9 the registers behind the 22 gates were clocked
# 1.4 ns before the free registers at the slow corner after extraction, and the gated sums failed setup
# by as much. A few leaf clusters near the clock port also come out early, among them sample-port
# registers (0.547 ns from the mean arrival at sign-off, where 0.5 ns is allowed). A register on a port
# path that is still early after that gets its own delay cell.
#
# Here a driver of the tree (a clock gate, a leaf buffer or a port register) whose sinks arrive early on average gets a
# chain of delay cells ahead of its clock input, placed beside it, until the mean slow arrival of its sinks
# comes within the tolerance of the free registers' mean. Late sinks get nothing, since no delay can be
# taken out here. The fast corner is reported, not balanced.

proc is_clock_buffer {master} {
    return [expr {[string match "sky130_fd_sc_hd__clkbuf_*" $master] || [string match "sky130_fd_sc_hd__clkdlybuf*" $master]}]
}

# sinks on a net: input pins that are not the input of a clock buffer; with follow, through buffers too
proc clock_sinks {net follow} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[is_clock_buffer [[$inst getMaster] getName]]} {
                if {$follow} {
                    set next [[$inst findITerm X] getNet]
                    if {$next ne "NULL"} {
                        lappend nets $next
                    }
                }
            } else {
                lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins property} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value eq "" || abs($value) > 1e6} {
            error "clock balance: no $property at [get_full_name $pin]"
        }
        set sum [expr {$sum + $value}]
        incr count
    }
    if {!$count} {
        error "clock balance: no sinks"
    }
    return [expr {$sum / $count}]
}

# clock gates: {instance CLK sinks-behind-GCLK}
proc clock_gate_entries {gate_pattern} {
    set entries {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $gate_pattern [[$inst getMaster] getName]]} {
            lappend entries [list $inst CLK [clock_sinks [[$inst findITerm GCLK] getNet] 1]]
        }
    }
    if {![llength $entries]} {
        error "clock balance: no instance of $gate_pattern"
    }
    return $entries
}

# leaf buffers that drive only free registers of the clock: {instance A direct-sinks}
proc clock_leaf_entries {free} {
    set names {}
    foreach pin $free {
        dict set names [get_full_name $pin] 1
    }
    set entries {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_clock_buffer [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set sinks [clock_sinks $net 0]
        if {![llength $sinks]} continue
        set all_free 1
        foreach pin $sinks {
            if {![dict exists $names [get_full_name $pin]]} {
                set all_free 0
                break
            }
        }
        if {$all_free} {
            lappend entries [list $inst A $sinks]
        }
    }
    return $entries
}

# the free registers of a clock: its register clock pins that no gate's tree reaches
proc free_register_pins {clock gate_pattern} {
    set gated {}
    foreach entry [clock_gate_entries $gate_pattern] {
        foreach pin [lindex $entry 2] {
            dict set gated [get_full_name $pin] 1
        }
    }
    set free {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[dict exists $gated [get_full_name $pin]]} continue
        if {[string match $gate_pattern [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend free $pin
    }
    return $free
}

# balance_clock_arrivals ENTRIES TARGET TOLERANCE LONG_CELL SHORT_CELL CHANNEL
# Each step inserts the long cell while the remaining gap exceeds its measured delay (before its first use,
# while the gap exceeds 1 ns), and the short cell after that. The new nets between cells beside one driver
# are a few microns long; parasitics are estimated again once all drivers are done. Returns the cells added.
proc balance_clock_arrivals {entries target tolerance long_cell short_cell channel} {
    set long_delay 1.0
    set total 0
    set rows {}
    foreach entry $entries {
        lassign $entry inst input sinks
        set name [$inst getName]
        set before [mean_arrival $sinks arrival_max_rise]
        if {$target - $before <= $tolerance} continue
        set fast_before [mean_arrival $sinks arrival_min_rise]
        set clock_pin [get_pins $name/$input]
        set long 0
        set short 0
        lassign [$inst getLocation] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        while {1} {
            set now [mean_arrival $sinks arrival_max_rise]
            set gap [expr {$target - $now}]
            if {$gap <= $tolerance} break
            if {$long + $short >= 40} {
                error "clock balance: $name still $gap ns early after 40 cells"
            }
            set cell [expr {$gap > $long_delay + $tolerance ? $long_cell : $short_cell}]
            set buffer "clock_balance_[incr ::clock_balance_index]"
            insert_buffer -buffer_cell $cell -load_pins [list $clock_pin] -location $location \
                -buffer_name $buffer -net_name "${buffer}_net"
            set step [expr {[mean_arrival $sinks arrival_max_rise] - $now}]
            if {$step <= 0.0} {
                error "clock balance: $cell ahead of $name added no delay"
            }
            if {$cell eq $long_cell} {
                set long_delay $step
                incr long
            } else {
                incr short
            }
        }
        incr total [expr {$long + $short}]
        lappend rows [list $inst $sinks $before $fast_before $long $short]
    }
    estimate_parasitics -placement
    foreach row $rows {
        lassign $row inst sinks before fast_before long short
        puts $channel [format "%-48s %5d %8.3f %8.3f %5d %5d %9.3f %9.3f" [$inst getName] [llength $sinks] \
            $before [mean_arrival $sinks arrival_max_rise] $long $short $fast_before [mean_arrival $sinks arrival_min_rise]]
    }
    return $total
}

# registers on the paths of the given ports, each alone: {register clock-pin-name {clock pin}}
proc port_register_entries {clock ports} {
    set entries {}
    foreach direction {in out} {
        foreach pin [port_register_clock_pins [get_ports $ports] $direction] {
            set cell [get_cells -of_objects $pin]
            set pin_clocks [get_property $pin clocks]
            if {[llength $pin_clocks] != 1 || [get_name [lindex $pin_clocks 0]] ne $clock} continue
            # The database escapes the brackets of bus-register names, so the timer's cell is mapped.
            set inst [sta::sta_to_db_inst $cell]
            lappend entries [list $inst [get_property $pin lib_pin_name] [list $pin]]
        }
    }
    return $entries
}

# balance_clock CLOCK GATE_PATTERN GATE_TOLERANCE LEAF_TOLERANCE PORTS PORT_TOLERANCE LONG_CELL SHORT_CELL REPORT
# Gates first, then leaf buffers, then single port registers, against the free registers' mean arrival
# before any of them. The port registers need flow/lib/clock_report.tcl.
proc balance_clock {clock gate_pattern gate_tolerance leaf_tolerance ports port_tolerance long_cell short_cell report} {
    set free [free_register_pins $clock $gate_pattern]
    set target [mean_arrival $free arrival_max_rise]
    set channel [open $report w]
    puts $channel [format "free registers of %s: %d, mean arrival slow %.3f ns, fast %.3f ns" $clock [llength $free] \
        $target [mean_arrival $free arrival_min_rise]]
    puts $channel [format "%-48s %5s %8s %8s %5s %5s %9s %9s" driver sinks "slow bef" "slow aft" long short "fast bef" "fast aft"]
    puts $channel "clock gates, within $gate_tolerance ns:"
    set gates [balance_clock_arrivals [clock_gate_entries $gate_pattern] $target $gate_tolerance $long_cell $short_cell $channel]
    puts $channel "leaf buffers, within $leaf_tolerance ns:"
    set leaves [balance_clock_arrivals [clock_leaf_entries $free] $target $leaf_tolerance $long_cell $short_cell $channel]
    puts $channel "port registers, within $port_tolerance ns:"
    set singles [balance_clock_arrivals [port_register_entries $clock $ports] $target $port_tolerance $long_cell $short_cell $channel]
    puts $channel "delay cells added: $gates ahead of clock gates, $leaves ahead of leaf buffers, $singles ahead of port registers"
    set free [free_register_pins $clock $gate_pattern]
    puts $channel [format "free registers' mean arrival after: slow %.3f ns, fast %.3f ns" \
        [mean_arrival $free arrival_max_rise] [mean_arrival $free arrival_min_rise]]
    close $channel
    puts "clock balance: $gates delay cells ahead of clock gates, $leaves ahead of leaf buffers, $singles ahead of port registers, report in $report"
}
