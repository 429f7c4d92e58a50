# Global-route against extracted wire capacitance, and the layer RC table that brings one onto the other
#
# usage: DB=build/flow/6_final.odb GROUTE_SPEF=build/flow/5_2_groute.spef SPEF=build/flow/6_final.spef \
#     LAYER_RC=flow/ogallala_evm/layer_rc.tcl openroad -exit scripts/rc_correlation.tcl
# optional: PLAIN_SPEF (OpenROAD's own estimate, which the layer factors are fitted on), GUIDE_NETS (the
# global-route stage's guide features) with GUIDE_RC (the guide capacitance table, fitted from them)
# The tables are written even when a figure misses, and the script then exits 1.
proc fail {text} {
    puts "FAIL  rc_correlation: $text"
    exit 1
}

foreach name {DB GROUTE_SPEF SPEF LAYER_RC} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {DB GROUTE_SPEF SPEF} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
set layers {met1 met2 met3 met4}

# {net {pF ohm}}: each net's wire capacitance, ground and coupling, and the sum of its resistors
# Capacitance is the *D_NET total. OpenROAD's global-route SPEF leaves out of *CAP the wire capacitance
# that the estimate lumps on pin nodes (half of each pin's stub to its gcell centre), and the total still
# holds it, as does the timer. A total below its own *CAP sum fails. Escapes are dropped from the names
# so that they match the database's.
proc spef_totals {path} {
    set channel [open $path]
    set units {PF 1.0 FF 1e-3 OHM 1.0 KOHM 1e3}
    set names {}
    set totals {}
    set net ""
    set section ""
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string index $line 0] ne "*"} {
            if {$section eq "*PORTS" || [string trim $line] eq ""} continue
            if {$section ni {*CAP *RES} || ![regexp {^\d+\s+\S+\s+(?:\S+\s+)?(\S+)\s*$} $line -> value]
                || ![string is double -strict $value]} {
                fail "$path line $number: $line"
            }
            set sum($section) [expr {$sum($section) + $value}]
            continue
        }
        set words [regexp -inline -all {\S+} $line]
        switch -glob -- [lindex $words 0] {
            {\*C_UNIT} -
            {\*R_UNIT} {
                lassign $words key value unit
                if {![dict exists $units $unit]} { fail "$path line $number: $line" }
                set scale([string index $key 1]) [expr {$value * [dict get $units $unit]}]
            }
            {\*D_NET} {
                lassign $words key net total
                if {$net eq "" || ![string is double -strict $total]} { fail "$path line $number: $line" }
                if {[dict exists $names $net]} { set net [dict get $names $net] }
                if {![info exists scale(C)] || ![info exists scale(R)]} { fail "$path has no units before its first net" }
                array set sum {*CAP 0.0 *RES 0.0}
            }
            {\*END} {
                if {$net eq ""} { fail "$path line $number: *END outside a net" }
                if {$total < $sum(*CAP) * 0.999 - 1e-6} {
                    fail "$path line $number: $net totals $total, below its *CAP sum $sum(*CAP)"
                }
                dict set totals [string map {\\ ""} $net] \
                    [list [expr {$total * $scale(C)}] [expr {$sum(*RES) * $scale(R)}]]
                set net ""
            }
            {\*[0-9]*} {
                if {$net eq ""} { dict set names [lindex $words 0] [lindex $words 1] }
            }
        }
        set section [lindex $words 0]
    }
    close $channel
    if {![dict size $totals]} { fail "no net in $path" }
    return $totals
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $sorted $middle] }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

set groute [spef_totals $::env(GROUTE_SPEF)]
set extracted [spef_totals $::env(SPEF)]
set plain $groute
if {[info exists ::env(PLAIN_SPEF)]} {
    set plain [spef_totals $::env(PLAIN_SPEF)]
}

# routed length by layer
# The decoder gives each path's points. A via moves the path to its other layer, and a junction or a new
# path starts afresh from its first point.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set decoder [odb::dbWireDecoder]
set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set lengths {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} continue
    set by_layer {}
    set layer ""
    set last {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $starts} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$opcode in $points} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                set step [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
                dict set by_layer $layer [expr {$step + ([dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0.0)}]
            }
            set last $point
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        }
    }
    dict set lengths [string map {\\ ""} [$net getName]] $by_layer
}
if {![dict size $lengths]} { fail "no routed signal net in $::env(DB)" }

# ratios
# Each net counts for a layer that holds 70% or more of its routed length.
set compared 0
set unmatched {}
set long_nets 0
set long_within 0
foreach {net by_layer} $lengths {
    if {![dict exists $groute $net] || ![dict exists $extracted $net]} {
        lappend unmatched $net
        continue
    }
    lassign [dict get $groute $net] groute_cap groute_res
    lassign [dict get $extracted $net] extracted_cap extracted_res
    if {$extracted_cap <= 0.0} continue
    incr compared
    set ratio [expr {$groute_cap / $extracted_cap}]
    set plain_ratio $ratio
    if {[dict exists $plain $net]} {
        set plain_ratio [expr {[lindex [dict get $plain $net] 0] / $extracted_cap}]
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $by_layer]]
    if {$total > 100.0} {
        incr long_nets
        if {abs($ratio - 1.0) <= 0.15} { incr long_within }
    }
    if {$total <= 0.0} continue
    set shares {}
    foreach layer $layers {
        dict set shares $layer [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] / $total : 0.0}]
    }
    foreach layer $layers {
        if {[dict get $shares $layer] >= 0.7} {
            lappend members($layer) [list $ratio $shares]
            if {$total > 100.0} {
                lappend long_members($layer) [list $ratio $shares]
                lappend plain_members($layer) [list $plain_ratio $shares]
            }
            if {$groute_res > 0.0 && $extracted_res > 0.0} {
                lappend resistance_ratios($layer) [expr {$groute_res / $extracted_res}]
                if {$total > 100.0} {
                    lappend long_resistance($layer) [expr {$groute_res / $extracted_res}]
                }
            }
        }
    }
}
if {!$compared} { fail "no net is in both SPEFs and the database" }
puts [format "rc_correlation: %d nets compared, %d routed nets missing from a SPEF" $compared [llength $unmatched]]
# A routed net that a SPEF lacks is named with the SPEF and the cell that drives it: a net that the ECO
# stage or the antenna repair created after global route has no global-route entry.
foreach net $unmatched {
    set missing {}
    if {![dict exists $groute $net]} { lappend missing "global-route" }
    if {![dict exists $extracted $net]} { lappend missing "extracted" }
    set driver "no driver"
    set db_net [$block findNet $net]
    if {$db_net ne "NULL"} {
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver "driven by [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
            }
        }
        foreach bterm [$db_net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver "driven by port [$bterm getName]" }
        }
    }
    puts "rc_correlation: missing from the [join $missing { and }] SPEF: $net, $driver"
}

# figures
set misses 0
foreach layer $layers {
    if {![info exists members($layer)]} {
        puts "MISS  $layer: no net lies mostly on it"
        incr misses
        continue
    }
    set ratio [median [lmap member $members($layer) { lindex $member 0 }]]
    set resistance [expr {[info exists resistance_ratios($layer)] ? [median $resistance_ratios($layer)] : 1.0}]
    set verdict [expr {abs($ratio - 1.0) <= 0.05 ? "PASS" : "MISS"}]
    if {$verdict eq "MISS"} { incr misses }
    puts [format "%-4s  %s: median capacitance ratio %.3f over %d nets, 0.95 to 1.05 allowed (resistance ratio %.3f)" \
        $verdict $layer $ratio [llength $members($layer)] $resistance]
}
set long_medians {}
foreach layer $layers {
    if {[info exists long_members($layer)]} {
        lappend long_medians [format "%s %.3f over %d" $layer [median [lmap member $long_members($layer) { lindex $member 0 }]] \
            [llength $long_members($layer)]]
    }
}
puts "rc_correlation: median capacitance ratio of nets over 100 um: [join $long_medians {, }]"
set long_resistance_medians {}
foreach layer $layers {
    if {[info exists long_resistance($layer)]} {
        lappend long_resistance_medians [format "%s %.3f over %d" $layer [median $long_resistance($layer)] \
            [llength $long_resistance($layer)]]
    }
}
puts "rc_correlation: median resistance ratio of nets over 100 um: [join $long_resistance_medians {, }]"
if {!$long_nets} {
    puts "MISS  no routed net is longer than 100 um"
    incr misses
} else {
    set share [expr {100.0 * $long_within / $long_nets}]
    set verdict [expr {$share >= 90.0 ? "PASS" : "MISS"}]
    if {$verdict eq "MISS"} { incr misses }
    puts [format "%-4s  nets over 100 um: %.1f%% of %d within 15%%, 90%% needed" $verdict $share $long_nets]
}

# layer RC table
# The layer factors serve placement, the clock tree and the resizer's own estimate, so they are fitted on
# OpenROAD's estimate (PLAIN_SPEF), not on the guide estimate. The factors are fitted on nets over 100 um. A shorter net's estimate is set mostly by the gcell grid,
# since the global route joins pins at gcell centres 6.9 um apart (run 11: 2.7 times the routed length
# below 10 um, 1.07 times over 100 um), and a factor fitted there undoes that error instead of the
# layer's capacitance. A net that lies mostly on one layer still has some length on others, so the
# factors are refined over a few passes. They multiply the factors that the global-route estimate was
# made with. A layer with fewer than 20 such nets keeps its factor, because a few nets say little about a
# layer.
if {[file exists $::env(LAYER_RC)] && [catch {source $::env(LAYER_RC)} message]} {
    fail "$::env(LAYER_RC): $message"
}
foreach layer $layers {
    set correction($layer) 1.0
    if {![info exists layer_rc_scale($layer)]} { set layer_rc_scale($layer) {1.0 1.0} }
}
for {set pass 0} {$pass < 5} {incr pass} {
    foreach layer [array names plain_members] {
        if {[llength $plain_members($layer)] < 20} continue
        set errors {}
        foreach member $plain_members($layer) {
            lassign $member ratio shares
            if {$ratio <= 0.0} continue
            set estimate [expr {1.0 - [tcl::mathop::+ {*}[dict values $shares]]}]
            dict for {other share} $shares {
                set estimate [expr {$estimate + $correction($other) * $share}]
            }
            lappend errors [expr {1.0 / ($ratio * $estimate)}]
        }
        if {[llength $errors]} {
            set correction($layer) [expr {$correction($layer) * [median $errors]}]
        }
    }
}
set lines [list [format "# Generated by scripts/rc_correlation.tcl from %s of %s and %s" $::env(DB) \
    [clock format [file mtime $::env(DB)] -format "%Y-%m-%d %H:%M"] \
    [expr {[info exists ::env(PLAIN_SPEF)] ? $::env(PLAIN_SPEF) : $::env(GROUTE_SPEF)}]]]
# Resistance keeps the rules' value per micron, which extraction also uses.
foreach layer $layers {
    lassign $layer_rc_scale($layer) resistance capacitance
    lappend lines [format "set layer_rc_scale(%s) {%.3f %.3f}" $layer $resistance [expr {$capacitance * $correction($layer)}]]
}
set channel [open $::env(LAYER_RC) w]
puts $channel [join $lines \n]
close $channel
puts "rc_correlation: layer RC table in $::env(LAYER_RC)"

# weighted least squares on the relative error: rows of {x y}, minimizing the sum of ((x.c - y) / y)^2
# A column that no row uses keeps a coefficient of 0.
proc relative_fit {rows} {
    set size [llength [lindex $rows 0 0]]
    for {set i 0} {$i < $size} {incr i} {
        set rhs($i) 0.0
        for {set j 0} {$j < $size} {incr j} { set normal($i,$j) 0.0 }
    }
    foreach row $rows {
        lassign $row x y
        set a [lmap value $x { expr {$value / $y} }]
        for {set i 0} {$i < $size} {incr i} {
            set ai [lindex $a $i]
            if {$ai == 0.0} continue
            set rhs($i) [expr {$rhs($i) + $ai}]
            for {set j 0} {$j < $size} {incr j} {
                set normal($i,$j) [expr {$normal($i,$j) + $ai * [lindex $a $j]}]
            }
        }
    }
    set used {}
    for {set i 0} {$i < $size} {incr i} {
        if {$normal($i,$i) > 0.0} { lappend used $i }
    }
    foreach i $used {
        set pivot $normal($i,$i)
        if {abs($pivot) < 1e-12} { fail "the guide capacitance fit is singular at column $i" }
        foreach k $used {
            if {$k == $i} continue
            set factor [expr {$normal($k,$i) / $pivot}]
            foreach j $used { set normal($k,$j) [expr {$normal($k,$j) - $factor * $normal($i,$j)}] }
            set rhs($k) [expr {$rhs($k) - $factor * $rhs($i)}]
        }
    }
    set coefficients {}
    for {set i 0} {$i < $size} {incr i} {
        lappend coefficients [expr {$i in $used ? $rhs($i) / $normal($i,$i) : 0.0}]
    }
    return $coefficients
}

# guide capacitance table
# The per-layer terms (capacitance per micron of guide and its growth with occupancy) are fitted on nets
# over 100 um of routed length, the pin-span terms on the nets short enough to take them. The threshold and
# the floor stay as the table gives them.
if {[info exists ::env(GUIDE_NETS)] && [info exists ::env(GUIDE_RC)]} {
    set groute_capacitance(local_gcells) 2.5
    set groute_capacitance(floor) 0.05
    if {[file exists $::env(GUIDE_RC)] && [catch {source $::env(GUIDE_RC)} message]} {
        fail "$::env(GUIDE_RC): $message"
    }
    if {![file readable $::env(GUIDE_NETS)]} { fail "cannot read $::env(GUIDE_NETS)" }
    set channel [open $::env(GUIDE_NETS)]
    set header [gets $channel]
    if {![regexp {^# gcell (\S+) um, layers ((?:met\d ?)+):} $header -> gcell_um guide_layers]} {
        fail "$::env(GUIDE_NETS) has no gcell and layer header: $header"
    }
    set layer_count [llength $guide_layers]
    set long_rows {}
    set short_rows {}
    while {[gets $channel line] >= 0} {
        set words [regexp -inline -all {\S+} $line]
        if {[llength $words] != 2 * $layer_count + 4} { fail "$::env(GUIDE_NETS): $line" }
        set net [lindex $words 0]
        if {![dict exists $extracted $net] || ![dict exists $lengths $net]} continue
        set capacitance [expr {[lindex [dict get $extracted $net] 0] * 1e3}]
        if {$capacitance <= 0.0} continue
        set guide_lengths [lrange $words 1 $layer_count]
        set pins [lindex $words end]
        set routed [tcl::mathop::+ 0.0 {*}[dict values [dict get $lengths $net]]]
        if {$routed > 100.0} {
            lappend long_rows [list [concat [lrange $words 1 [expr {2 * $layer_count}]] $pins] $capacitance]
        }
        if {[tcl::mathop::+ 0.0 {*}$guide_lengths] < $groute_capacitance(local_gcells) * $gcell_um} {
            lappend short_rows [list [lrange $words end-2 end] $capacitance]
        }
    }
    close $channel
    if {[llength $long_rows] < 100 || [llength $short_rows] < 100} {
        fail "too few nets to fit the guide capacitance ([llength $long_rows] long, [llength $short_rows] short)"
    }
    set long_fit [relative_fit $long_rows]
    set short_fit [relative_fit $short_rows]
    set lines [list [format "# Generated by scripts/rc_correlation.tcl from %s, %s and %s: %d nets over 100 um, %d short nets" \
        $::env(GUIDE_NETS) $::env(DB) $::env(SPEF) [llength $long_rows] [llength $short_rows]]]
    lappend lines "# per layer: fF per um of guide, and fF per um per unit of track occupancy"
    foreach layer $guide_layers index [lsearch -all $guide_layers *] {
        lappend lines [format "set groute_capacitance(%s) {%.5f %.5f}" $layer [lindex $long_fit $index] \
            [lindex $long_fit [expr {$layer_count + $index}]]]
    }
    lappend lines [format "set groute_capacitance(pin) %.5f" [lindex $long_fit end]]
    lappend lines "# nets with under local_gcells of guide length: fF per um of pin span in x and y, and fF per pin"
    lappend lines [format "set groute_capacitance(local) {%.5f %.5f %.5f}" {*}$short_fit]
    lappend lines "set groute_capacitance(local_gcells) $groute_capacitance(local_gcells)"
    lappend lines "# least estimate of a net, fF"
    lappend lines "set groute_capacitance(floor) $groute_capacitance(floor)"
    set channel [open $::env(GUIDE_RC) w]
    puts $channel [join $lines \n]
    close $channel
    puts "rc_correlation: guide capacitance table in $::env(GUIDE_RC)"
}
exit [expr {$misses > 0}]
