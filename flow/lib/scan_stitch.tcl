# Scan stitching stage: chains by location on the globally placed database
source flow/lib/open.tcl
source $block_dir/scan.tcl
open_stage $flow_dir/4_1_global.odb 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a clock pin, and whether the cell takes that port's falling edge
proc clock_source {iterm} {
    set falling [expr {[[$iterm getMTerm] getName] eq "CLK_N"}]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $falling]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[$cell findITerm GCLK] ne "NULL"} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[$cell findITerm A] ne "NULL"} {
            if {[string match *inv* $master]} {
                set falling [expr {!$falling}]
            }
            set net [[$cell findITerm A] getNet]
        } else {
            error "clock of [[$iterm getInst] getName] comes from $master [$cell getName]"
        }
    }
    error "clock of [[$iterm getInst] getName] has no port behind it"
}

# scan flops with their place, domain and edge
# A flop's segment orders it within its chain: falling-edge flops first, then each domain in turn.
set enable [[$block findBTerm $scan(enable)] getNet]
set enables_connected 0
set falling_flops 0
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
    }
    lassign [clock_source $clock_pin] domain falling
    set rank [lsearch -exact $scan(domain_order) $domain]
    if {$rank < 0} {
        error "[$inst getName] is clocked from $domain, which scan(domain_order) does not list"
    }
    set segment [expr {$falling ? $rank : [llength $scan(domain_order)] + $rank}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $x $y [$inst getName] $inst $segment $domain $falling]
    incr falling_flops $falling

    set scan_enable [$inst findITerm SCE]
    if {[$scan_enable getNet] ne $enable} {
        $scan_enable connect $enable
        incr enables_connected
    }
}
set count [llength $flops]
puts "scan_stitch: $count scan flops, $enables_connected enables connected to $scan(enable)"

# chains in the order of their input pins from west to east
set pins {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    lassign [[$block findBTerm "$scan(inputs)\[$chain\]"] getFirstPinLocation] found x y
    lappend pins [list $chain $x]
}
set chain_order [lsort -integer -index 1 $pins]

# slabs
# Flops sorted west to east, then by height and name so that equal places give one order, are cut into
# slabs of equal count, one for each chain.
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
set pitch [expr {$scan(stripe_pitch) * $dbu}]
set chains {}
for {set slab 0} {$slab < $scan(chains)} {incr slab} {
    set first [expr {$slab * $count / $scan(chains)}]
    set last [expr {($slab + 1) * $count / $scan(chains) - 1}]
    set members [lrange $flops $first $last]

    # serpentine
    # An even number of stripes, north in the first and south in the next, brings the chain back to the
    # south edge where its pins are.
    set left [lindex $members 0 0]
    set right [lindex $members end 0]
    set stripes [expr {max(2, 2 * round(($right - $left) / (2.0 * $pitch)))}]
    set width [expr {double($right - $left + 1) / $stripes}]
    set stripe_members {}
    foreach member $members {
        dict lappend stripe_members [expr {min($stripes - 1, int(([lindex $member 0] - $left) / $width))}] $member
    }
    set order {}
    foreach stripe [lsort -integer [dict keys $stripe_members]] {
        if {$stripe % 2} {
            lappend order {*}[lsort -integer -decreasing -index 1 [dict get $stripe_members $stripe]]
        } else {
            lappend order {*}[lsort -integer -index 1 [dict get $stripe_members $stripe]]
        }
    }

    # segments, keeping the serpentine order inside each
    dict set chains [lindex $chain_order $slab 0] [lsort -integer -index 4 $order]
}

# synchronizer first stages
# A segment that ends on a first stage swaps it with the nearest flop before it that is not one. A
# segment made of first stages alone (a straggler in another domain's slab) exchanges its last flop
# with the nearest flop of the same segment in another chain that ends neither that chain's segment
# nor the chain, so that no chain changes length.
set swaps 0
set exchanges 0
foreach chain [lsort -integer [dict keys $chains]] {
    set members [dict get $chains $chain]
    set end [expr {[llength $members] - 1}]
    for {set position 0} {$position <= $end} {incr position} {
        set flop [lindex $members $position]
        lassign $flop x y name inst segment
        if {$position < $end && [lindex $members [expr {$position + 1}] 4] == $segment} continue
        if {![string match $scan(first_stages) $name]} continue
        set other $position
        while {$other >= 0 && [lindex $members $other 4] == $segment
               && [string match $scan(first_stages) [lindex $members $other 2]]} {
            incr other -1
        }
        if {$other >= 0 && [lindex $members $other 4] == $segment} {
            lset members $position [lindex $members $other]
            lset members $other $flop
            incr swaps
            continue
        }
        set best {}
        dict for {other_chain other_members} $chains {
            if {$other_chain == $chain} continue
            set last [expr {[llength $other_members] - 1}]
            for {set index 0} {$index < $last} {incr index} {
                set candidate [lindex $other_members $index]
                if {[lindex $candidate 4] != $segment || [lindex $other_members [expr {$index + 1}] 4] != $segment
                    || [string match $scan(first_stages) [lindex $candidate 2]]} continue
                set distance [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $other_chain $index]
                }
            }
        }
        if {![llength $best]} {
            error "chain $chain: no flop to exchange for the first stage $name"
        }
        lassign $best distance other_chain index
        set other_members [dict get $chains $other_chain]
        set exchanged [lindex $other_members $index]
        lset other_members $index $flop
        lset members $position $exchanged
        dict set chains $other_chain $other_members
        incr exchanges
    }
    dict set chains $chain $members
}

# stitching
# scan_in feeds the first flop's scan data pin and each flop's Q the next one's. The output port leaves
# the shared tie-low net for the last flop's Q. Where the chain passes from one rising-edge domain to
# another, the lockup latch is placed on the launching flop and is open while its clock is low.
set lockup_master [[ord::get_db] findMaster $scan(lockup_cell)]
set order_report [open $flow_dir/reports/scan_chain_order.txt w]
set summary {}
set latches 0
set tie_nets {}
foreach chain [lsort -integer [dict keys $chains]] {
    set members [dict get $chains $chain]
    set input [$block findBTerm "$scan(inputs)\[$chain\]"]
    set previous_net [$input getNet]
    lassign [$input getFirstPinLocation] found previous_x previous_y
    set previous_segment -1
    set previous_falling 0
    set previous_flop NULL
    set wire 0
    set chain_latches 0
    set domains {}
    set position 0
    foreach member $members {
        lassign $member x y name inst segment domain falling
        if {$previous_segment >= 0 && $segment != $previous_segment && !$previous_falling && !$falling} {
            set latch_name "scan_lockup_${chain}_$chain_latches"
            set latch [odb::dbInst_create $block $lockup_master $latch_name]
            $latch setLocation {*}[$previous_flop getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous_net
            set launch_clock [$previous_flop findITerm CLK]
            [$latch findITerm GATE_N] connect [$launch_clock getNet]
            set previous_net [odb::dbNet_create $block "${latch_name}_q"]
            [$latch findITerm Q] connect $previous_net
            puts $order_report [format "%d %5d %-6s %s" $chain $position latch $latch_name]
            lappend domains latch
            incr chain_latches
        }
        if {$segment != $previous_segment} {
            lappend domains [expr {$falling ? "$domain falling" : $domain}] 0
        }
        lset domains end [expr {[lindex $domains end] + 1}]

        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        set previous_net [[$inst findITerm Q] getNet]
        if {$previous_net eq "NULL"} {
            error "$name has no net on Q"
        }
        incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        set previous_x $x
        set previous_y $y
        set previous_segment $segment
        set previous_falling $falling
        set previous_flop $inst
        puts $order_report [format "%d %5d %-6s %s" $chain $position $domain $name]
        incr position
    }

    set output [$block findBTerm "$scan(outputs)\[$chain\]"]
    lassign [$output getFirstPinLocation] found x y
    incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    set tie_net [$output getNet]
    if {$tie_net ne "NULL" && [lsearch -exact $tie_nets $tie_net] < 0} {
        lappend tie_nets $tie_net
    }
    $output disconnect
    $output connect $previous_net

    incr latches $chain_latches
    lappend summary [list $chain [llength $members] $chain_latches [expr {double($wire) / $dbu / 1000.0}] \
        [lindex $members 0 2] [lindex $members end 2] $domains]
}
close $order_report

# The tie-low net that fed the output ports keeps its other loads, but not an output port's name.
foreach net $tie_nets {
    if {![string match "$scan(outputs)\\\[*" [$net getName]]} continue
    set ports [$net getBTerms]
    if {[llength $ports]} {
        $net rename [[lindex $ports 0] getName]
    } else {
        $net rename "[[[$net getFirstOutput] getInst] getName]_low"
    }
}

# chain report
set report [open $flow_dir/reports/scan_chains.txt w]
puts $report [format "%-5s %6s %7s %8s  %s" chain flops lockups "wire mm" "domains in order"]
set wire_total 0.0
foreach line $summary {
    lassign $line chain length chain_latches wire first last domains
    puts $report [format "%-5d %6d %7d %8.1f  %s" $chain $length $chain_latches $wire [join $domains " "]]
    set wire_total [expr {$wire_total + $wire}]
}
puts $report [format "%-5s %6d %7d %8.1f" total $count $latches $wire_total]
puts $report ""
puts $report "synchronizer first stages moved off a segment end: $swaps within a chain, $exchanges between chains"
puts $report "falling-edge flops, first in their chains: $falling_flops"
puts $report "scan enables connected by this stage: $enables_connected"
foreach line $summary {
    lassign $line chain length chain_latches wire first last
    puts $report "chain $chain: first $first, last $last"
}
close $report
puts "scan_stitch: $scan(chains) chains, $count flops, $latches lockup latches, [expr {$swaps + $exchanges}] first stages moved"

# The latches sit on their launching flops until legalized.
if {$latches} {
    set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
    detailed_placement
}
# the lockup latches join the supply nets
global_connect

write_db $flow_dir/4_1_scan.odb
stage_done scan_stitch
