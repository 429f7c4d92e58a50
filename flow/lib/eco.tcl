# ECO stage: setup and hold repair of the routed database against its own OpenRCX extraction, then the
# changed nets routed again
#
# Global-route parasitics are an estimate, and in run 9 endpoints that met the route margin there failed
# extracted sign-off by up to 1.49 ns. Here timing is read from max-RC extraction at the slow corner and
# min-RC at the fast one, as sign-off reads it. Each round opens incremental global routing, repairs, and
# legalizes the new and resized cells while the cells that were there before stay locked; every net whose
# pins changed or moved then loses its wires, the incremental global route closes and gives the new and
# changed nets their guides, and the detailed route connects them. Each round ends with the antenna check
# and repair of the detailed-route stage. Rounds run while an endpoint fails or a pin is over a slew or
# capacitance limit, at most flow(eco_rounds), and stop early on a round that gains nothing.
source flow/lib/open.tcl
source flow/lib/route_wires.tcl
source flow/lib/unrouted.tcl
set ::clock_tree_built 1
open_stage $flow_dir/5_3_route.odb
set reports $flow_dir/reports
set eco_dir $flow_dir/eco
file mkdir $eco_dir
lassign $kit(corners) slow fast
puts "eco: start [clock format [clock seconds] -format %H:%M:%S]"

# Each extraction runs in a process of its own on the database just written. OpenRCX changes the wires
# it extracts (it drops the router's patches, which left 2,495 met3 min-area markers at run 10's first
# sign-off), and in a session that had extracted, the round's detailed route stopped on wires that it
# refused as non-orthogonal (DRT-1010, three trials on run 9's database).
proc read_extraction {tag} {
    global eco_dir slow fast flow_dir
    write_db $flow_dir/5_4_eco.odb
    set script {
        jobs=""
        for rc in max min; do
            DB=$1 SPEF=$2/$3_$rc.spef RC=$rc openroad -no_init -no_splash -exit -threads 1 scripts/extract.tcl \
                > $2/$3_$rc.log 2>&1 &
            jobs="$jobs $!"
        done
        status=0
        for job in $jobs; do
            wait $job || status=1
        done
        exit $status
    }
    if {[catch {exec sh -c $script sh $flow_dir/5_4_eco.odb $eco_dir $tag} message]} {
        error "eco: extraction failed (logs $eco_dir/${tag}_max.log and ${tag}_min.log): $message"
    }
    read_spef -corner $slow $eco_dir/${tag}_max.spef
    read_spef -corner $fast $eco_dir/${tag}_min.spef
}

# Pins over a slew or capacitance limit, as a dictionary from each pin to its checks (slew, capacitance),
# with the report's lines in text. The timer's violator report (report_check_types -violators, and the
# violation counts) can leave out an SRAM output pin: on run 21's final database it listed nothing, while
# the same timer's report for the net of u_symbol_buffer.u_bank_a3.u_sram/dout1[1] (-net) gave 28.3 fF
# against its 27.56 fF limit, and sign-off failed on that pin alone. So the net of every SRAM output is
# also checked on its own.
proc parse_electrical {text violations_name} {
    upvar 1 $violations_name violations
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)} $line -> section]} continue
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
            if {$section eq ""} {
                error "eco: electrical report line without its check: $line"
            }
            if {![dict exists $violations $name] || $section ni [dict get $violations $name]} {
                dict lappend violations $name $section
            }
        }
    }
}

proc electrical_violations {text_name} {
    upvar 1 $text_name text
    set violations {}
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    parse_electrical $text violations
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            sta::redirect_string_begin
            report_check_types -max_slew -max_capacitance -net [get_nets [$net getName]]
            set net_text [sta::redirect_string_end]
            if {[string match *VIOLATED* $net_text]} {
                append text "\nSRAM output net [$net getName]\n" $net_text
                parse_electrical $net_text violations
            }
        }
    }
    return $violations
}

proc electrical_count {violations} {
    set count 0
    dict for {name sections} $violations {
        incr count [llength $sections]
    }
    return $count
}

# failing setup and hold endpoints, pins over a slew or capacitance limit (one for each pin and check),
# and the worst setup and hold slack
proc failing_endpoints {} {
    set setup [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
    set hold [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
    set electrical [electrical_count [electrical_violations text]]
    return [list $setup $hold $electrical [worst_slack -max] [worst_slack -min]]
}

# the violator report and the SRAM output nets over a limit, to a file
proc report_electrical {file} {
    electrical_violations text
    sta::redirect_string_begin
    report_check_types -max_fanout -violators
    append text \n [sta::redirect_string_end]
    set channel [open $file w]
    puts $channel $text
    close $channel
}

# each instance's master and location, and each net's pins
proc snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# The detailed route can stop with DRT-1231 (a pin without an access point) on a net that the round did not
# touch but that the router takes up near the changes (u_cp_sync.late_q[25] RESET_B on run 10's database).
# Those nets lose their wires and the route starts over on their guides, at most three times.
proc route_in_detail {tag} {
    global eco_dir reports
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set log $eco_dir/route_${tag}_$attempt.log
        set command [list detailed_route -output_drc $reports/eco_drc_$tag.rpt -save_guide_updates -verbose 1]
        if {![catch {tee -file $log $command} message]} {
            return
        }
        if {![file exists $log]} {
            error "eco: detailed route $tag stopped on attempt $attempt before its log: $message"
        }
        set channel [open $log]
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
        close $channel
        if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt > 3} {
            error "eco: detailed route $tag stopped on attempt $attempt: $message"
        }
        set names {}
        foreach {line pin} $pins {
            set split [string last / $pin]
            set name [string range $pin 0 [expr {$split - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $name]]
            }
            if {$inst eq "NULL"} {
                error "eco: no instance for pin $pin of DRT-1231"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            destroy_wire $net
            lappend names [$net getName]
        }
        puts "eco: detailed route $tag stopped on DRT-1231 at [llength $names] pins, nets [join $names {, }] routed again [clock format [clock seconds] -format %H:%M:%S]"
    }
}

# One buffer after the driver of each net that the extraction still puts over a slew or capacitance
# limit once repair_design has run, where that repair left the net as it was. repair_design finds such a
# net on its extracted parasitics but sizes its buffering on the placement estimate, which puts a long
# net on its average layer and without its antenna diodes under the limit. Run 20 left 31 pins over a
# limit after two rounds, on three nets that repair_design counted and did not change: scan_in[2] to the
# first flop of chain 2 (about 1.1 mm behind a buf_12 that repair had put there, 27 antenna diodes at the
# flop, 0.82 ns at ss), test_mode to three OR gates (1.2 mm, 0.81 ns), and an SRAM output 29 fF against
# its 27.6 fF limit. The repeater goes halfway between the driver and the centroid of the other loads,
# and an SRAM output's buffer next to the SRAM pin, so that the SRAM drives only a short wire. Legalizing
# and the detailed route of the round take both nets up like any other changed net.
proc pin_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# clock repeaters
# The tree builder's repair of clock wires works on placement estimates, and a trunk net that global
# routing detours can come out over the slew limit once extracted (run 26: clknet_1_0_0_clk, 2.9 mm of
# guides for a 2.2 mm span, 0.94 ns at ss). Every load beyond flow(eco_clock_reach) gets a clock buffer of
# its own halfway from the driver, which takes that leg off the driver's net.
proc repeat_clock_net {round net} {
    global flow kit
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [pin_center $iterm]
        }
    }
    if {$driver eq ""} {
        error "eco: round $round, clock net [$net getName] over its slew limit has no driver"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [pin_center $iterm]
        set reach [expr {abs([lindex $load 0] - [lindex $driver 0]) + abs([lindex $load 1] - [lindex $driver 1])}]
        if {$reach > $flow(eco_clock_reach)} {
            lappend far [list $iterm $load]
        }
    }
    if {![llength $far]} {
        error "eco: round $round, clock net [$net getName] over its slew limit has no load beyond $flow(eco_clock_reach) um"
    }
    foreach entry $far {
        lassign $entry iterm load
        set location [list [expr {([lindex $driver 0] + [lindex $load 0]) / 2.0}] \
            [expr {([lindex $driver 1] + [lindex $load 1]) / 2.0}]]
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        insert_buffer -buffer_cell $kit(cts_root_buffer) -load_pins $pin -location $location \
            -buffer_name eco_clock -net_name eco_clock_net
        puts "eco: round $round, clock net [$net getName] over its slew limit: $kit(cts_root_buffer) at\
            ([format %.1f [lindex $location 0]], [format %.1f [lindex $location 1]]) um for [[$iterm getInst] getName]"
    }
}

proc repair_extracted_electrical {round pins_before} {
    global flow kit
    set block [ord::get_db_block]
    set kinds {}
    dict for {name sections} [electrical_violations text] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "eco: round $round, no pin $name of the electrical report"
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        foreach section $sections {
            dict lappend kinds [$net getName] $section
        }
    }
    set inserted 0
    dict for {name sections} $kinds {
        set net [$block findNet $name]
        if {[$net getSigType] eq "CLOCK" && "slew" in $sections} {
            repeat_clock_net $round $net
            continue
        }
        if {[$net getSigType] in {CLOCK POWER GROUND}} continue
        # a net that repair changed is timed on estimates, which repair has already met
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} continue
        set driver ""
        set macro 0
        set loads {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [pin_center $iterm]
                set macro [$master isBlock]
            } elseif {[$master getName] ne $kit(diode_cell)} {
                lappend loads [pin_center $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [pin_center $bterm]
            }
        }
        if {$driver eq "" || ![llength $loads]} {
            error "eco: round $round, net $name over a limit has no driver or no load"
        }
        if {$macro && "capacitance" in $sections} {
            set cell $flow(eco_macro_buffer)
            set location $driver
        } else {
            set cell $flow(eco_repeater)
            set x 0.0
            set y 0.0
            foreach load $loads {
                set x [expr {$x + [lindex $load 0]}]
                set y [expr {$y + [lindex $load 1]}]
            }
            set location [list [expr {([lindex $driver 0] + $x / [llength $loads]) / 2.0}] \
                [expr {([lindex $driver 1] + $y / [llength $loads]) / 2.0}]]
        }
        set buffer [insert_buffer -buffer_cell $cell -net [get_nets $name] -location $location \
            -buffer_name eco_electrical -net_name eco_electrical_net]
        puts "eco: round $round, net $name over its [join [lsort -unique $sections] { and }] limit: [get_full_name $buffer] ([string map {sky130_fd_sc_hd__ {}} $cell]) after its driver at ([format %.1f [lindex $location 0]], [format %.1f [lindex $location 1]]) um"
        incr inserted
    }
    return $inserted
}

check_antennas -report_file $reports/eco_antenna_before.txt
set round 0
read_extraction round0
report_clock_slack $reports/eco_slack_before.txt
report_clock_slack $reports/eco_hold_before.txt min
report_electrical $reports/eco_electrical_before.txt
lassign [failing_endpoints] setup_failing hold_failing electrical_failing worst_setup worst_hold
puts "eco: extracted, $setup_failing setup and $hold_failing hold endpoints failing, $electrical_failing slew and capacitance violations, worst setup [format %.3f $worst_setup] ns, hold [format %.3f $worst_hold] ns"

set gained 1
while {($setup_failing || $hold_failing || $electrical_failing) && $gained && $round < $flow(eco_rounds)} {
    incr round
    set block [ord::get_db_block]
    set before [snapshot]
    set pins_before {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins_before [$net getName] [net_pins $net]
    }
    set failing_before [expr {$setup_failing + $hold_failing + $electrical_failing}]
    set worst_before [expr {min($worst_setup, $worst_hold)}]

    # The nets on SRAM pins lose their wires ahead of the repair, since each round routes them again
    # (DRT-1010, below). The design is then no longer fully routed, which keeps repair_timing on placement
    # estimates. On a fully routed design it builds its buffer trees from the global routes, which on a
    # routed database read from disk miss pins: a third repair on run 12e's second-round database stopped
    # on that (RSZ-0074).
    set macro_nets [unroute_macro_nets]
    if {[design_is_routed]} {
        error "eco: round $round, the design is still fully routed after $macro_nets nets on SRAM pins lost their wires"
    }

    # Incremental global routing opens ahead of the repair, so that it takes up every net that the repair
    # creates or changes. Run 11b opened it only after the repair: the 82 nets of its new buffers never got
    # guides, and the detailed router left them open.
    global_route -start_incremental

    # Repair estimates the nets it changes from placement and keeps the extraction of the others. It
    # removes no buffer: the global router would then join the two nets' routes at the buffer's pins,
    # and on a routed database read from disk it finds no route segment there (GRT-0703 on run 11's
    # database).
    estimate_parasitics -placement
    read_spef -corner $slow $eco_dir/round[expr {$round - 1}]_max.spef
    read_spef -corner $fast $eco_dir/round[expr {$round - 1}]_min.spef
    # Slew and capacitance first: on run 9's database sign-off found 18,391 pins over the 0.75 ns slew
    # limit at the slow corner where the global-route estimate had shown 30, and SRAM outputs over their
    # own capacitance limit.
    repair_design -slew_margin $flow(eco_slew_margin) -cap_margin $flow(eco_cap_margin)
    repair_extracted_electrical $round $pins_before
    repair_timing -setup -setup_margin $flow(eco_setup_margin) -repair_tns 100 -skip_buffer_removal
    set barred {}
    foreach cell [get_lib_cells -quiet {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal* */sky130_fd_sc_hd__clkdlybuf*}] {
        if {[get_name $cell] ni $kit(hold_buffers)} {
            lappend barred $cell
        }
    }
    set_dont_use $barred
    repair_timing -hold -hold_margin $flow(eco_hold_margin) -setup_margin 0.0 -max_buffer_percent 5
    unset_dont_use $barred
    set_dont_use $kit(dont_use)

    # Only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # nets whose pins changed, or whose cells changed or moved, lose their wires
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            dict set changed_cells $name 1
        }
    }
    set dirty_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
        if {!$dirty} {
            foreach iterm [$net getITerms] {
                # Nets on SRAM pins are routed again too: the detailed router cannot read back its own
                # access to the channel memory's off-track pins (DRT-1010, non-orthogonal wire, on run 9's
                # database).
                if {[dict exists $changed_cells [[$iterm getInst] getName]] || [[[$iterm getInst] getMaster] isBlock]} {
                    set dirty 1
                    break
                }
            }
        }
        if {$dirty} {
            destroy_wire $net
            lappend dirty_nets $name
        }
    }
    puts "eco: round $round, [dict size $changed_cells] cells new, resized or moved, [llength $dirty_nets] nets to route again [clock format [clock seconds] -format %H:%M:%S]"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt
    puts "eco: round $round, incremental global route closed [clock format [clock seconds] -format %H:%M:%S]"

    # Antenna diodes come only after the detailed route, on its wires. repair_antennas sets the global
    # router up afresh on a routed database, so inside the open incremental route it would drop the nets
    # taken up so far.
    set_thread_count $flow(route_threads)
    route_in_detail $round
    set antenna_round 0
    while {[set violations [check_antennas]] > 0 && $antenna_round < $flow(antenna_rounds)} {
        incr antenna_round
        puts "eco: round $round, antenna round $antenna_round, $violations nets"
        repair_antennas $kit(diode_cell) -iterations 5 -ratio_margin $flow(antenna_ratio_margin) -diode_only
        unroute_macro_nets
        route_in_detail ${round}_antenna_$antenna_round
    }
    set_thread_count $flow(threads)
    set unrouted [unrouted_nets $dirty_nets]
    if {[llength $unrouted]} {
        error "eco: round $round left [llength $unrouted] nets without wires, [join [lrange $unrouted 0 9] {, }]"
    }

    read_extraction round$round
    lassign [failing_endpoints] setup_failing hold_failing electrical_failing worst_setup worst_hold
    puts "eco: round $round extracted, $setup_failing setup and $hold_failing hold endpoints failing, $electrical_failing slew and capacitance violations, worst setup [format %.3f $worst_setup] ns, hold [format %.3f $worst_hold] ns [clock format [clock seconds] -format %H:%M:%S]"

    # A round that leaves no fewer failures and no better worst slack ends the rounds.
    set gained [expr {$setup_failing + $hold_failing + $electrical_failing < $failing_before
        || min($worst_setup, $worst_hold) > $worst_before}]
    if {!$gained} {
        puts "eco: round $round gained nothing, no further round"
    }
}

report_clock_slack $reports/eco_slack.txt
report_clock_slack $reports/eco_hold.txt min
report_electrical $reports/eco_electrical.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/eco_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/eco_hold_paths.txt
check_antennas -report_file $reports/eco_antenna.txt
puts "eco: $round rounds"
stage_done eco
