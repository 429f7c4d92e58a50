# ECO 1 patch stage: revision 0x0E7A0101 on the released final database, routed
#
# env: FLOW_DIR, BLOCK_DIR, RELEASED_FLOW
source flow/lib/open.tcl
source flow/lib/route_wires.tcl
source flow/lib/unrouted.tcl
source eco/lib/functional.tcl
source eco/lib/start_cells.tcl
source $block_dir/scan.tcl
set released_flow [expr {[info exists env(RELEASED_FLOW)] ? $env(RELEASED_FLOW) : "build/flow"}]
open_stage $released_flow/6_final.odb 0
set block [ord::get_db_block]
set reports $flow_dir/reports
puts "eco1 patch: start [clock format [clock seconds] -format %H:%M:%S]"

# changed endpoints
compare_cones $released_flow/1_synth.v $flow_dir/1_synth.v eco1 $flow_dir/eco1_patch.tcl
check_registers
if {![llength $patch(endpoints)]} {
    error "eco1 patch: no endpoint differs between $released_flow/1_synth.v and $flow_dir/1_synth.v"
}

# cones in, dead logic out
set start_names [lmap inst [$block getInsts] {$inst getName}]
set start_cells [llength $start_names]
remove_fillers
set fillers [expr {$start_cells - [llength [$block getInsts]]}]
set before [pin_snapshot]
global_route -start_incremental
set left [apply_patch eco1]
set removed [sweep_unloaded $left]
set added $eco(added)
puts "eco1 patch: [llength $patch(endpoints)] endpoints patched, [llength $added] cells added, [llength $removed] removed"

# Start cells stay locked through the stage. Legalizing locks them anyway, but the antenna repair
# legalizes its diodes with every placed cell free: on a trial of the third run seven diodes at a new
# gate's input moved five start cells beside it by up to 1.84 um.
set start_places [lock_start_cells $start_names]

# new cells next to their pins, added registers into the chains
place_near_pins $added
set joined [join_scan_chains]
legalize_new_cells $added

# loaded start drivers and weak new drivers
# A buffer takes the new loads of a released net whose driver is over 0.8 of the constraints' slew limit
# (0.75 ns) on placement, since the rounds would size that driver up. One goes after each new gate that
# the kit has in one size alone and that is over half the limit, since the rounds cannot size it. The
# estimate leaves out the routed detours and diodes. The five start drivers that the second run's
# extraction put over the limit (0.75 to 1.19 ns) read 0.674 to 1.011 ns here on placement.
set tapped [buffer_released_taps $added 0.75 0.8 sky130_fd_sc_hd__buf_4]
set buffered [buffer_weak_drivers $added 0.75 0.5 sky130_fd_sc_hd__buf_2]
set buffers [lmap entry [concat $tapped $buffered] {$block findInst [lindex $entry 2]}]
if {[llength $buffers]} {
    legalize_new_cells $buffers
    set added [concat $added $buffers]
}
global_connect
check_placement -verbose
set chains [write_chain_report $reports/scan_chains.txt]

# Every net whose pins changed loses its wires. So do the nets on SRAM pins, which any later detailed
# route takes up again (flow/lib/route_wires.tcl).
set rerouted [changed_nets $before]
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set macro_nets [unroute_macro_nets]
puts "eco1 patch: [llength $rerouted] nets changed, $macro_nets nets on SRAM pins to route again"
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt

# detailed route and antennas, as the detailed-route stage does
set_thread_count $flow(route_threads)
route_in_detail eco1 $reports/eco1_drc.rpt $flow_dir/logs
puts "eco1 patch: detailed route, [drc_count $reports/eco1_drc.rpt] violations"
set round 0
while {[set violations [check_antennas]] > 0 && $round < $flow(antenna_rounds)} {
    incr round
    puts "eco1 patch: antenna round $round, $violations nets"
    repair_antennas $kit(diode_cell) -iterations 5 -ratio_margin $flow(antenna_ratio_margin)
    unroute_macro_nets
    route_in_detail eco1_antenna_$round $reports/eco1_drc_antenna_$round.rpt $flow_dir/logs
    puts "eco1 patch: antenna round $round routed, [drc_count $reports/eco1_drc_antenna_$round.rpt] violations"
}
set_thread_count $flow(threads)
check_antennas -report_file $reports/eco1_antenna.txt
set unrouted [unrouted_nets $rerouted]
if {[llength $unrouted]} {
    error "eco1 patch: [llength $unrouted] changed nets without wires, [join [lrange $unrouted 0 9] {, }]"
}
set moved [unlock_start_cells $start_places]
if {[llength $moved]} {
    error "eco1 patch: [llength $moved] start cells moved, [join [lrange $moved 0 9] {, }]"
}
write_db $flow_dir/5_3_route.odb

# the start cells that remain, which the ECO rounds keep in place
set channel [open $flow_dir/start_cells.txt w]
foreach name $start_names {
    if {[$block findInst $name] ne "NULL"} {
        puts $channel $name
    }
}
close $channel

# report
set channel [open $reports/eco1_patch.txt w]
puts $channel "released database: $released_flow/6_final.odb ($start_cells cells, $fillers fill cells removed)"
puts $channel "endpoints patched: [llength $patch(endpoints)]"
foreach endpoint $patch(endpoints) {
    lassign $endpoint name pin signal
    puts $channel [format "    %-60s %s" [expr {$name eq "" ? "port" : $name}] $pin]
}
puts $channel "released nets whose new loads were buffered next to the driver: [llength $tapped]"
foreach entry $tapped {
    puts $channel [format "    %-36s %.3f ns on placement, new loads behind %s" {*}$entry]
}
puts $channel "new gates buffered at their output: [llength $buffered]"
foreach entry $buffered {
    puts $channel [format "    %-24s %.3f ns on placement, now drives %s" {*}$entry]
}
puts $channel "scan chains traced: [join [lmap line $chains {format "%d: %d flops" [lindex $line 0] [lindex $line 1]}] {, }]"
puts $channel "registers added: [llength $joined]"
foreach pair $joined {
    puts $channel [format "    %-60s ahead of %s in its scan chain" {*}$pair]
}
puts $channel "cells added: [llength $added]"
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $channel [format "    %-24s %-32s (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $channel "cells removed: [llength $removed]"
foreach cell $removed {
    puts $channel [format "    %-40s %s" {*}$cell]
}
puts $channel "nets rerouted: [expr {[llength $rerouted] + $macro_nets}] ([llength $rerouted] changed, $macro_nets on SRAM pins)"
foreach name $rerouted {
    puts $channel "    $name"
}
puts $channel "detailed-route violations: [drc_count $reports/eco1_drc.rpt], antenna rounds: $round"
close $channel
stage_done eco1_patch
