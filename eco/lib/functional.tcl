# Functional ECO on a placed and routed database, from the released and the new synthesized netlist
#
# The cone comparison (eco/lib/cone_diff.py) writes the patch as the array patch: gates to create with
# their connections, and the endpoints that take a new signal. Signals are {new NET}, {net NET} (a net
# that the database holds), {pin INSTANCE PIN}, {port NAME} and {const 0|1}.

# cone comparison on the open database, which reads back the patch file it writes
proc compare_cones {released_netlist new_netlist prefix patch_file} {
    global kit patch
    set names [file rootname $patch_file]_nets.txt
    set channel [open $names w]
    foreach net [[ord::get_db_block] getNets] {
        puts $channel [$net getName]
    }
    close $channel
    set command [list python3 eco/lib/cone_diff.py --released $released_netlist --new $new_netlist \
        --liberty $kit(slow_lib) --lef $kit(cell_lef)]
    foreach lef $kit(macro_lef) {
        lappend command --lef $lef
    }
    lappend command --db-nets $names --prefix $prefix --patch $patch_file
    puts [exec {*}$command 2>@1]
    source $patch_file
}

# A register of another type under a released name would have to be swapped in its chain, which the
# patch does not do, so it stops there. Registers that the new netlist drops stay in place and in their
# chains, without loads of their own.
proc check_registers {} {
    global patch
    if {[llength $patch(retyped_registers)]} {
        error "eco: [llength $patch(retyped_registers)] registers change type ([join [lrange $patch(retyped_registers) 0 4] {, }]), which the patch cannot swap in their chains"
    }
    if {[llength $patch(removed_registers)]} {
        puts "eco: [llength $patch(removed_registers)] registers of the released netlist are gone from the new one and stay in place"
    }
}

# masters
proc is_sequential {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] in {CLK CLK_N GATE GATE_N GCLK}} {
            return 1
        }
    }
    return 0
}

proc is_buffer {master} {
    regexp {^sky130_fd_sc_hd__(buf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [$master getName]
}

proc is_iterm {term} {
    string match *dbITerm $term
}

# loads of a net without its antenna diodes, and its driver
proc net_loads {net} {
    global kit
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $kit(diode_cell)} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# The pin that takes an endpoint's new signal: the endpoint, or the input of the buffers that the flow
# put in front of it alone (hold, port and repair buffers), so that they stay in its path.
proc endpoint_pin {name pin} {
    set block [ord::get_db_block]
    if {$name eq ""} {
        set term [$block findBTerm $pin]
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: endpoint $name is not in the database"
        }
        set term [$inst findITerm $pin]
    }
    if {$term eq "NULL"} {
        error "eco: endpoint $name $pin is not in the database"
    }
    while {[set net [$term getNet]] ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_iterm $driver] || ![is_buffer [[$driver getInst] getMaster]]
            || [llength [net_loads $net]] != 1} break
        set term [[$driver getInst] findITerm A]
    }
    return $term
}

# the database net of a patch signal
proc signal_net {signal} {
    global kit eco
    set block [ord::get_db_block]
    lassign $signal kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: net $name of the released netlist is not in the database"
            }
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: $name of the new netlist is not in the database"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "$eco(prefix)_net_[$inst getId]_$pin"]
                $iterm connect $net
            }
        }
        port {
            # An input port's own buffer drives the logic, so the new cone reads the buffer's output.
            set net [[$block findBTerm $name] getNet]
            set loads [net_loads $net]
            if {[llength $loads] == 1 && [is_iterm [lindex $loads 0]] && [is_buffer [[[lindex $loads 0] getInst] getMaster]]} {
                set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
            }
        }
        const {
            # one tie cell for each constant pin, as the flow's tie repair leaves them
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $kit(tie_cell)] "$eco(prefix)_tie_[incr eco(ties)]"]
            lappend eco(added) $tie
            set net [odb::dbNet_create $block "[$tie getName]_net"]
            [$tie findITerm [expr {$name ? "HI" : "LO"}]] connect $net
        }
        default {
            error "eco: unknown patch signal $signal"
        }
    }
    return $net
}

# The patch's gates are created and connected, and each endpoint is moved to its new signal. Returns
# the nets that the endpoints left.
proc apply_patch {prefix} {
    global patch eco
    set block [ord::get_db_block]
    set eco(prefix) $prefix
    set eco(added) {}
    set eco(ties) 0

    # added registers, as scan flops
    set eco(registers) {}
    foreach register $patch(registers) {
        lassign $register name master_name clock siblings
        set master [scan_twin [[ord::get_db] findMaster $master_name]]
        if {$clock eq "" || ![llength $siblings] || [$master findMTerm SCD] eq "NULL"} {
            error "eco: added register $name ($master_name) has no scan twin or no clock that a released register shares"
        }
        set inst [odb::dbInst_create $block $master $name]
        lappend eco(added) $inst
        lappend eco(registers) [list $inst $clock $siblings]
    }

    foreach gate $patch(gates) {
        lassign $gate name master_name connections
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
        if {$inst eq "NULL"} {
            error "eco: cannot create $name ($master_name)"
        }
        lappend eco(added) $inst
        foreach {pin signal} $connections {
            [$inst findITerm $pin] connect [signal_net $signal]
        }
    }
    set left {}
    foreach endpoint $patch(endpoints) {
        lassign $endpoint name pin signal
        set term [endpoint_pin $name $pin]
        set old [$term getNet]
        set net [signal_net $signal]
        $term disconnect
        $term connect $net
        if {$old ne "NULL"} {
            lappend left [$old getName]
        }
    }
    return $left
}

# A cell whose every output has lost its loads is removed, with the antenna diodes on those outputs,
# and so in turn the cells that fed only it. Registers, latches, clock gates, macros, tie cells and
# clock-tree cells stay, as do cells under dont_touch. Returns the removed cells as {name master}.
proc sweep_unloaded {net_names} {
    global kit
    set block [ord::get_db_block]
    set removed {}
    while {[llength $net_names]} {
        set net_names [lassign $net_names name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [net_loads $net]]} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_iterm $driver]} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_sequential $master] || [$master getName] eq $kit(tie_cell)
            || [string match sky130_fd_sc_hd__clk* [$master getName]] || [$inst isDoNotTouch]} continue
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                lappend outputs $pin_net
            } else {
                lappend inputs [$pin_net getName]
            }
        }
        set loaded 0
        foreach output $outputs {
            if {[llength [net_loads $output]] || [$output getSigType] eq "CLOCK"} {
                set loaded 1
            }
        }
        if {$loaded} continue
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
        foreach output $outputs {
            foreach iterm [$output getITerms] {
                lappend removed [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $output
        }
        lappend net_names {*}$inputs
    }
    return $removed
}

# location of a pin, in database units
proc term_location {term} {
    if {[is_iterm $term]} {
        lassign [$term getAvgXY] found x y
        if {!$found} {
            set box [[$term getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        return [list $x $y]
    }
    lassign [$term getFirstPinLocation] found x y
    return [list $x $y]
}

# Each new cell goes to the mean of the pins it connects to: the driver of each input and the loads of
# its output. Cells that connect only to other new cells take their places from those, over a few passes.
proc place_near_pins {insts} {
    set new {}
    foreach inst $insts {
        dict set new [$inst getName] {}
    }
    for {set pass 0} {$pass < 8} {incr pass} {
        foreach inst $insts {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                set terms [expr {[$iterm isOutputSignal] ? [net_loads $net] : [list [net_driver $net]]}]
                foreach term $terms {
                    if {$term eq "NULL"} continue
                    if {[is_iterm $term] && [dict exists $new [[$term getInst] getName]]} {
                        set place [dict get $new [[$term getInst] getName]]
                        if {![llength $place]} continue
                    } else {
                        set place [term_location $term]
                    }
                    set sum_x [expr {$sum_x + [lindex $place 0]}]
                    set sum_y [expr {$sum_y + [lindex $place 1]}]
                    incr count
                }
            }
            if {$count} {
                dict set new [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
            }
        }
    }
    foreach inst $insts {
        set place [dict get $new [$inst getName]]
        if {![llength $place]} {
            error "eco: [$inst getName] connects to nothing placed"
        }
        set master [$inst getMaster]
        $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

# Each added register takes the clock net, scan enable and place in its chain of the nearest released
# register on the same clock: it goes into the chain just ahead of that register, whose scan data it
# takes over, so the chain keeps its clock domains and ends. Returns {register neighbour} pairs.
proc join_scan_chains {} {
    global eco
    set block [ord::get_db_block]
    set joined {}
    foreach register $eco(registers) {
        lassign $register inst clock siblings
        lassign [$inst getLocation] x y
        set nearest NULL
        foreach name $siblings {
            set sibling [$block findInst $name]
            if {$sibling eq "NULL" || [$sibling findITerm SCD] eq "NULL"} continue
            lassign [$sibling getLocation] sibling_x sibling_y
            set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
            if {$nearest eq "NULL" || $distance < $best} {
                set nearest $sibling
                set best $distance
            }
        }
        if {$nearest eq "NULL"} {
            error "eco: no scan flop on the clock of added register [$inst getName]"
        }
        [$inst findITerm $clock] connect [[$nearest findITerm $clock] getNet]
        [$inst findITerm SCE] connect [[$nearest findITerm SCE] getNet]
        set scan_data [$nearest findITerm SCD]
        [$inst findITerm SCD] connect [$scan_data getNet]
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        $scan_data disconnect
        $scan_data connect [$output getNet]
        lappend joined [list [$inst getName] [$nearest getName]]
    }
    return $joined
}

# Legalizing moves the new cells only: every other placed cell is locked for it.
proc legalize_new_cells {insts} {
    global kit
    set new {}
    foreach inst $insts {
        dict set new [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return [llength $locked]
}

# A buffer after each new gate that the kit has in no stronger size and whose output slew, estimated
# from placement at the slow corner, exceeds the share of the slew limit given. The ECO rounds resize
# the other gates, but can only buffer such a gate's net further on: on run 23's database an a222oi_1
# of the patch drove its net at 0.843 ns after extraction, and the rounds' buf_8 halfway along loaded
# it further. A small buffer right at the output takes the net over, and the rounds can size it.
# Returns {gate slew buffer} for each buffered gate.
proc buffer_weak_drivers {insts limit share buffer_cell} {
    global eco kit
    load_layer_rc
    estimate_parasitics -placement
    set buffered {}
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        set stronger 0
        if {[regexp {^(.*)_([0-9]+)$} $master -> base size]} {
            foreach cell [get_lib_cells -quiet */${base}_*] {
                set name [get_name $cell]
                if {[regexp {_([0-9]+)$} $name -> other] && $other > $size && $name ni $kit(dont_use)} {
                    set stronger 1
                }
            }
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            puts [format "eco: %-24s %-28s output slew %.3f ns on placement%s" [$inst getName] $master $slew \
                [expr {$stronger ? "" : ", no stronger size"}]]
            if {$stronger || $slew <= $share * $limit} continue
            set box [$iterm getBBox]
            set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
            set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$iterm getNet] getName]] \
                -location $location -buffer_name $eco(prefix)_drive -net_name $eco(prefix)_drive_net]
            lappend buffered [list [$inst getName] $slew [get_full_name $buffer]]
        }
    }
    return $buffered
}

# Every released net that the new gates read keeps its start driver, which the ECO rounds may resize
# only where the larger cell fits in place (eco/lib/eco_round.tcl). Where such a driver is over the share
# of the slew limit on placement once the new gates load it, a buffer next to the driver takes the new
# gates' pins over, so the driver sees only a short stub. On the second run of revision 0x0E7A0101 a new
# nand2_1 on _045002_ put its nor2_4 driver at 1.19 ns after extraction, and the round sized the driver
# up and moved it 13.6 um. Returns {net slew buffer} for each buffered net.
proc buffer_released_taps {insts limit share buffer_cell} {
    global eco
    set block [ord::get_db_block]
    set new {}
    foreach inst $insts {
        dict set new [$inst getName] 1
    }
    set taps {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![is_iterm $driver] || [dict exists $new [[$driver getInst] getName]]
                || [[[$driver getInst] getMaster] isBlock]} continue
            dict lappend taps [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }

    load_layer_rc
    estimate_parasitics -placement
    set buffered {}
    dict for {name pins} $taps {
        set driver [net_driver [$block findNet $name]]
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set slew [get_property $pin slew_max]
        puts [format "eco: released net %-36s driver %-32s output slew %.3f ns on placement, %d new loads" \
            $name [get_full_name $pin] $slew [llength $pins]]
        if {$slew <= $share * $limit} continue
        set box [$driver getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] -location $location \
            -buffer_name $eco(prefix)_tap -net_name $eco(prefix)_tap_net]
        lappend buffered [list $name $slew [get_full_name $buffer]]
    }
    return $buffered
}

# Chain lengths of the patched database, traced from each scan output back to its input through scan
# flops, lockup latches and buffers, in the form of the stitching stage's chain report, which the scan
# shift simulation reads. Returns the flops per chain.
proc write_chain_report {path} {
    global scan
    set block [ord::get_db_block]
    set lockup_cells "[regsub {_[0-9]+$} $scan(lockup_cell) {}]_*"
    set lengths {}
    for {set chain 0} {$chain < $scan(chains)} {incr chain} {
        set net [[$block findBTerm "$scan(outputs)\[$chain\]"] getNet]
        set flops 0
        set latches 0
        set start ""
        for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
            set input [lsearch -inline -glob [lmap port [$net getBTerms] {$port getName}] "$scan(inputs)\\\[*"]
            if {$input ne ""} {
                set start $input
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[$inst findITerm SCD] ne "NULL"} {
                incr flops
                set net [[$inst findITerm SCD] getNet]
            } elseif {[string match $lockup_cells [[$inst getMaster] getName]]} {
                incr latches
                set net [[$inst findITerm D] getNet]
            } elseif {[$inst findITerm A] ne "NULL" && [llength [$inst getITerms]] <= 6} {
                set net [[$inst findITerm A] getNet]
            } else {
                break
            }
        }
        if {$start ne "$scan(inputs)\[$chain\]"} {
            error "eco: scan chain $chain does not trace back from $scan(outputs)\[$chain\] to $scan(inputs)\[$chain\]"
        }
        lappend lengths [list $chain $flops $latches]
    }
    set channel [open $path w]
    puts $channel [format "%-5s %6s %7s  %s" chain flops lockups "traced on the patched database"]
    foreach line $lengths {
        puts $channel [format "%-5d %6d %7d" {*}$line]
    }
    close $channel
    return $lengths
}

# each signal net's pins
proc pin_snapshot {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# nets that are new or whose pins changed since a snapshot
proc changed_nets {before} {
    set changed {}
    dict for {name pins} [pin_snapshot] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# The detailed route can stop with DRT-1231 (a pin without an access point) on a net near the changes
# that the patch did not touch. Those nets lose their wires and the route starts again, at most three times.
proc route_in_detail {tag drc_report log_dir} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set log $log_dir/route_${tag}_$attempt.log
        if {![catch {tee -file $log [list detailed_route -output_drc $drc_report -save_guide_updates -verbose 1]} message]} {
            return
        }
        set channel [open $log]
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
        close $channel
        if {![llength $pins] || $attempt > 3} {
            error "eco: detailed route $tag stopped on attempt $attempt: $message"
        }
        set names {}
        foreach {line pin} $pins {
            set split [string last / $pin]
            set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend names [$net getName]
        }
        puts "eco: detailed route $tag stopped on DRT-1231, nets [join $names {, }] routed again"
    }
}

# violations in a detailed-route DRC report
proc drc_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
