# Floorplan and scan targets held against a placed database
#
# usage: CHECK_DB=build/flow/4_place.odb openroad -exit scripts/check_floorplan.tcl
# Exits 1 on any miss. Needs FLOW_DIR and BLOCK_DIR as the flow sets them.
source flow/lib/open.tcl
load_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}

proc miss {text} {
    global misses
    lappend misses $text
    puts "MISS  $text"
}

proc pass {text} {
    puts "ok    $text"
}

proc area {box} {
    global dbu
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# starting utilization
# Synthesized cells with scan flops plus the macros, over the core, as the floorplan stage recorded them.
set cell_property [odb::dbDoubleProperty_find $block starting_cell_area]
set macro_property [odb::dbDoubleProperty_find $block starting_macro_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
    miss "starting areas are not recorded in the database"
} else {
    set cells [$cell_property getValue]
    set macros [$macro_property getValue]
    set core [area [$block getCoreArea]]
    set utilization [expr {100.0 * ($cells + $macros) / $core}]
    set text [format "starting utilization %.1f%% = (%.0f + %.0f) / %.0f um2" $utilization $cells $macros $core]
    if {abs($utilization - 100.0 * $flow(utilization)) > 1.0} {
        miss "$text, target [expr {100.0 * $flow(utilization)}]%"
    } else {
        pass $text
    }
}
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $flow(aspect)) > 0.001} {
    miss [format "die is %.4f times as wide as tall, target %.1f" $ratio $flow(aspect)]
} else {
    pass [format "die %.2f x %.2f um, %.3f:1" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $ratio]
}

# macro orientations
# Buffer A's banks face south in R0 along the north, buffer B's mirrored (MX) along the south. The
# 512x32 macros stand R0 and MX in the rows, or turned MXR90 and R270 in an east column.
foreach {group master pattern} $flow(macros) {
    set $group [find_macros $master $pattern]
}
proc orientations {insts} {
    set found {}
    foreach inst $insts {
        lappend found [$inst getOrient]
    }
    return [lsort -unique $found]
}
foreach {group wanted} {buffer_a R0 buffer_b MX} {
    set found [orientations [set $group]]
    if {$found ne $wanted} {
        miss "$group orientations $found, wanted $wanted"
    } else {
        pass "$group [llength [set $group]] banks in $wanted"
    }
}
set channel [$channel_memory getOrient]
set accumulator [$accumulator_memory getOrient]
if {[list $channel $accumulator] ni {{R0 MX} {MXR90 R270}}} {
    miss "channel memory $channel and accumulator memory $accumulator, wanted R0 and MX (row) or MXR90 and R270 (column)"
} else {
    pass "channel memory $channel, accumulator memory $accumulator"
}
set a_bottom [[[lindex $buffer_a 0] getBBox] yMin]
set b_top [[[lindex $buffer_b 0] getBBox] yMax]
if {$a_bottom <= $b_top} {
    miss "buffer A does not stand north of buffer B"
}

# keep-outs
# Every macro has a halo, and no row or standard cell reaches into it.
set all_macros [concat $buffer_a $buffer_b $channel_memory $accumulator_memory]
set halos {}
foreach inst $all_macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
        miss "[$inst getName] has no keep-out on every side"
        continue
    }
    set box [$inst getBBox]
    lappend halos [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keep_out $halos {
        lassign $keep_out name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {$intruders < 5} {
                miss "row [$row getName] reaches into the keep-out of $name"
            }
            incr intruders
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keep_out $halos {
        lassign $keep_out name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {$intruders < 5} {
                miss "[$inst getName] lies in the keep-out of $name"
            }
            incr intruders
        }
    }
}
if {[llength $halos] == [llength $all_macros] && !$intruders} {
    pass "keep-outs on all [llength $all_macros] macros, no row or cell inside"
} elseif {$intruders} {
    miss "$intruders rows or cells in macro keep-outs"
}

# pin sides and layers
set sides {
    west {smp_* clk rst_n}
    east {res_*}
    south {apb_* pclk presetn scan_* test_mode}
}
set counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $side }
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == [$die xMin]} {
                set side west
            } elseif {[$box xMax] == [$die xMax]} {
                set side east
            } elseif {[$box yMin] == [$die yMin]} {
                set side south
            } elseif {[$box yMax] == [$die yMax]} {
                set side north
            } else {
                set side inside
            }
            if {$side ne $wanted} {
                miss "pin $name on the $side edge, wanted $wanted"
            }
            if {$layer ni {met2 met3}} {
                miss "pin $name on $layer, wanted met2 or met3"
            }
            dict incr counts $side
        }
    }
}
pass "signal pins by edge: $counts"

# routing layers
# Signals stay on li1 to met4. Supply straps lie on met1, met4 and met5, with only via patches between.
set high_wires 0
set routed 0
set stray_straps {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} continue
                set layer [[$shape getTechLayer] getName]
                if {$layer ni {met1 met4 met5}} {
                    dict set stray_straps "[$net getName] on $layer" 1
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            if {[[$decoder getLayer] getName] eq "met5"} {
                incr high_wires
                break
            }
        }
    }
}
foreach stray [dict keys $stray_straps] {
    miss "supply strap $stray"
}
if {![dict size $stray_straps]} {
    pass "supply straps on met1, met4 and met5 only"
}
if {$high_wires} {
    miss "$high_wires signal nets have wires on met5"
} elseif {$routed} {
    pass "$routed routed signal nets, none above met4"
} else {
    puts "note  no signal routing yet: signal layers checked through the pins only"
}

# scan chains
# Each stitched chain runs from scan_in[n] through scan flops (and any buffers or lockup latches) to
# scan_out[n]. While every scan_out is still tied off, the chains are not stitched and not checked.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# the cell behind a net, looking through buffers and inverters
proc source_of {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL" || [llength [$inst getITerms]] > 6} { return $inst }
        set net [$input getNet]
        if {$net eq "NULL"} { return $inst }
    }
    return NULL
}

set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set source [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$source ne "NULL" && [[$source getMaster] getName] ne $kit(tie_cell)} {
        incr stitched
    }
}
if {!$stitched} {
    puts "note  scan chains not stitched yet (scan_out tied off): chain count not checked"
} else {
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set length 0
        set steps 0
        while {$steps < 100000} {
            incr steps
            set driver [driver_of $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[$inst findITerm SCD] ne "NULL"} {
                incr length
            }
            foreach pin {SCD D A} {
                set data [$inst findITerm $pin]
                if {$data ne "NULL"} break
            }
            if {$data eq "NULL"} break
            set net [$data getNet]
        }
        set start [expr {$net ne "NULL" && [llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : ""}]
        if {$start ne "scan_in\[$chain\]"} {
            miss "scan_out\[$chain\] does not trace back to scan_in\[$chain\]"
        }
        lappend lengths $length
    }
    pass "scan chains: 8 stitched, lengths $lengths"
}

if {[llength $misses]} {
    puts "check_floorplan: FAIL, [llength $misses] misses"
    exit 1
}
puts "check_floorplan: pass"
