# Global-route wire capacitance from the guides and their track occupancy
#
# OpenROAD's estimate gives each layer one capacitance per micron and joins every pin at the centre of its
# gcell. Extraction of this block shows capacitance per micron growing with the number of neighbours, and
# the gcell centres set the length of nets that span only a gcell or two. The block's layer RC table
# therefore also holds, per layer, a capacitance per micron and its growth with track occupancy along the
# guides, and a pin-span estimate for short nets (array groute_capacitance, in fF). The resizer keeps its
# own per-layer estimate for the nets that it changes.

# track occupancy of every gcell on every routing layer: the number of nets whose guides cover it over
# the number of tracks that cross it
proc guide_occupancy {} {
    global guide_grid
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set gcell [expr {[lindex $xs 1] - [lindex $xs 0]}]
    if {$gcell <= 0 || [lindex $ys 1] - [lindex $ys 0] != $gcell} {
        error "groute estimate: the gcell grid is not square ([lrange $xs 0 1], [lrange $ys 0 1])"
    }
    set guide_grid [dict create gcell $gcell x0 [lindex $xs 0] y0 [lindex $ys 0]]
    array unset ::guide_count
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        array unset seen
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            lassign [guide_cells $guide] x_first y_first x_last y_last
            for {set x $x_first} {$x <= $x_last} {incr x} {
                for {set y $y_first} {$y <= $y_last} {incr y} {
                    set seen($layer,$x,$y) 1
                }
            }
        }
        foreach key [array names seen] {
            incr ::guide_count($key)
        }
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getPitch] > 0} {
            set ::guide_tracks([$layer getName]) [expr {double($gcell) / [$layer getPitch]}]
        }
    }
}

# first and last gcell column and row of a guide
proc guide_cells {guide} {
    global guide_grid
    set box [$guide getBox]
    set gcell [dict get $guide_grid gcell]
    set x0 [dict get $guide_grid x0]
    set y0 [dict get $guide_grid y0]
    return [list [expr {([$box xMin] - $x0) / $gcell}] [expr {([$box yMin] - $y0) / $gcell}] \
        [expr {([$box xMax] - $x0 - 1) / $gcell}] [expr {([$box yMax] - $y0 - 1) / $gcell}]]
}

# each signal net's guide length and occupancy-weighted length per layer (um), and its pins' span (um)
# and count
# A guide's length is its extent along the layer's direction less one gcell, centre to centre.
proc guide_features {layers} {
    global guide_grid
    set block [ord::get_db_block]
    set gcell [dict get $guide_grid gcell]
    set dbu [$block getDbUnitsPerMicron]
    set features {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set guides [$net getGuides]
        if {![llength $guides]} continue
        foreach layer $layers {
            set length($layer) 0.0
            set occupied($layer) 0.0
        }
        array unset done
        foreach guide $guides {
            set layer [[$guide getLayer] getName]
            set box [$guide getBox]
            set key "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            if {[info exists done($key)] || ![info exists length($layer)]} continue
            set done($key) 1
            if {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
                set extent [expr {[$box xMax] - [$box xMin]}]
            } else {
                set extent [expr {[$box yMax] - [$box yMin]}]
            }
            set run [expr {double($extent - $gcell) / $dbu}]
            if {$run <= 0.0} continue
            lassign [guide_cells $guide] x_first y_first x_last y_last
            set sum 0
            set cells 0
            for {set x $x_first} {$x <= $x_last} {incr x} {
                for {set y $y_first} {$y <= $y_last} {incr y} {
                    incr sum $::guide_count($layer,$x,$y)
                    incr cells
                }
            }
            set occupancy [expr {double($sum) / $cells / $::guide_tracks($layer)}]
            set length($layer) [expr {$length($layer) + $run}]
            set occupied($layer) [expr {$occupied($layer) + $occupancy * $run}]
        }

        set pins 0
        set x_min Inf
        set x_max -Inf
        set y_min Inf
        set y_max -Inf
        set points {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} { lappend points $x $y }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        foreach {x y} $points {
            incr pins
            set x_min [expr {min($x_min, $x)}]
            set x_max [expr {max($x_max, $x)}]
            set y_min [expr {min($y_min, $y)}]
            set y_max [expr {max($y_max, $y)}]
        }

        if {!$pins} continue
        dict set features [string map {\\ ""} [$net getName]] [list \
            [lmap layer $layers { set length($layer) }] [lmap layer $layers { set occupied($layer) }] \
            [expr {double($x_max - $x_min) / $dbu}] [expr {double($y_max - $y_min) / $dbu}] $pins]
    }
    return $features
}

# estimated wire capacitance of one net in fF
# A net with under local_gcells of guide length takes the pin-span estimate, since its guides only say
# which gcells its pins lie in.
proc guide_net_capacitance {layers feature gcell_um} {
    global groute_capacitance
    lassign $feature lengths occupied span_x span_y pins
    if {[tcl::mathop::+ 0.0 {*}$lengths] < $groute_capacitance(local_gcells) * $gcell_um} {
        lassign $groute_capacitance(local) per_x per_y per_pin
        set estimate [expr {$per_x * $span_x + $per_y * $span_y + $per_pin * $pins}]
    } else {
        set estimate [expr {$groute_capacitance(pin) * $pins}]
        foreach layer $layers length $lengths weighted $occupied {
            lassign $groute_capacitance($layer) base growth
            set estimate [expr {$estimate + $base * $length + $growth * $weighted}]
        }
    }
    return [expr {max($estimate, $groute_capacitance(floor))}]
}

# SPEF with each listed net's capacitance brought to its estimate
# OpenROAD's SPEF leaves out of *CAP the half of each pin's stub that it lumps on the pin node, though
# the *D_NET total holds it. That part is put back on the pin nodes, shared by their stub resistances,
# so that the SPEF read back times as the estimate did. Every capacitance of a net is then scaled alike.
proc scale_spef {source target estimates} {
    set input [open $source]
    set output [open $target w]
    set names {}
    set net ""
    set section ""
    set scaled 0
    while {[gets $input line] >= 0} {
        set first [string index $line 0]
        if {$net eq ""} {
            if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> id total]} {
                set net [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
                set net [string map {\\ ""} $net]
                set header $id
                set body {}
                set caps {}
                set stubs {}
                set section ""
                continue
            }
            if {[regexp {^(\*\d+) (\S+)$} $line -> id name]} {
                dict set names $id $name
            }
            puts $output $line
            continue
        }
        set words [regexp -inline -all {\S+} $line]
        if {$first eq "*"} {
            set section [lindex $words 0]
            if {$section eq "*END"} {
                set cap_sum [tcl::mathop::+ 0.0 {*}[lmap entry $caps { lindex $entry 1 }]]
                set stub_sum [tcl::mathop::+ 0.0 {*}[dict values $stubs]]
                set factor 1.0
                if {[dict exists $estimates $net] && $total > 0.0} {
                    # estimates in fF, SPEF in pF
                    set factor [expr {[dict get $estimates $net] * 1e-3 / $total}]
                    incr scaled
                }
                set lumped [expr {max(0.0, $total - $cap_sum)}]
                if {$lumped > 0.0 && !$stub_sum} {
                    error "groute estimate: $net lumps [format %.3g $lumped] pF on pins without stubs"
                }
                puts $output [format "*D_NET %s %.6g" $header [expr {$total * $factor}]]
                if {"*CAP" ni $body} {
                    set at [lsearch -exact $body "*RES"]
                    set body [linsert $body [expr {$at < 0 ? [llength $body] : $at}] "*CAP"]
                }
                set index 0
                foreach item $body {
                    if {$item eq "*CAP"} {
                        puts $output $item
                        foreach entry $caps {
                            lassign $entry node value
                            puts $output [format "%d %s %.6g" [incr index] $node [expr {$value * $factor}]]
                        }
                        dict for {node resistance} $stubs {
                            puts $output [format "%d %s %.6g" [incr index] $node \
                                [expr {$lumped * $resistance / $stub_sum * $factor}]]
                        }
                    } else {
                        puts $output $item
                    }
                }
                puts $output $line
                set net ""
                continue
            }
            lappend body $line
            continue
        }
        if {$section eq "*CAP"} {
            if {[llength $words] != 3} {
                error "groute estimate: $source has a coupling or unreadable capacitance on $net: $line"
            }
            lappend caps [lrange $words 1 2]
        } elseif {$section eq "*RES"} {
            lassign $words id from to value
            # a pin stub joins a pin node (instance:pin or port) to an internal node of the net
            set prefix $header:
            set length [string length $prefix]
            foreach {pin node} [list $from $to $to $from] {
                if {![string equal -length $length $prefix $pin] && [string equal -length $length $prefix $node]} {
                    dict incr stubs $pin 0
                    dict set stubs $pin [expr {[dict get $stubs $pin] + $value}]
                }
            }
            lappend body $line
        } else {
            lappend body $line
        }
    }
    close $input
    close $output
    return $scaled
}

# global-route parasitics of every corner, scaled to the guide estimate, written as SPEF and read back
# OpenROAD's own estimate is kept beside it as ${spef_base}_plain_CORNER.spef, and the guide features go
# to a report when one is named, for the correlation that fits the table.
proc estimate_guide_parasitics {spef_base {feature_report ""}} {
    global kit groute_capacitance guide_grid
    estimate_parasitics -global_routing -spef_file $spef_base.spef
    guide_occupancy
    set layers [lsort [array names groute_capacitance met*]]
    set features [guide_features $layers]
    set gcell_um [expr {double([dict get $guide_grid gcell]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set estimates [dict map {net feature} $features {
        guide_net_capacitance $layers $feature $gcell_um
    }]
    if {$feature_report ne ""} {
        set channel [open $feature_report w]
        puts $channel "# gcell $gcell_um um, layers $layers: net, guide length per layer, occupancy-weighted length per layer, pin span x and y, pins"
        dict for {net feature} $features {
            puts $channel "$net [concat {*}$feature]"
        }
        close $channel
    }
    foreach corner $kit(corners) {
        set written ${spef_base}_$corner.spef
        set plain ${spef_base}_plain_$corner.spef
        if {![file exists $written]} {
            error "groute estimate: estimate_parasitics wrote no $written"
        }
        file rename -force $written $plain
        set scaled [scale_spef $plain $written $estimates]
        read_spef -corner $corner $written
        puts "groute estimate: $scaled nets scaled to the guide estimate in $written"
    }
}
