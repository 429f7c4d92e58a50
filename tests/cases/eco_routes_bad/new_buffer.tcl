# Bad input for the ECO stage's check of changed nets without wires: a buffer put into a routed two-pin
# net outside any global route, as run 11b's round did with its 82 new buffers
#
# usage: DB=build/flow/5_3_route.odb openroad -exit tests/cases/eco_routes_bad/new_buffer.tcl
source flow/lib/unrouted.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# the first routed two-pin signal net between two cells
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    set load ""
    foreach iterm $iterms {
        if {[$iterm isInputSignal]} {
            set load $iterm
        }
    }
    if {$load ne ""} break
}
if {$load eq ""} {
    puts "no routed two-pin net in $::env(DB)"
    exit 2
}

# buffer beside the load, on a net of its own
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] eco_routes_bad_buffer]
$buffer setLocation {*}[[$load getInst] getLocation]
$buffer setPlacementStatus PLACED
set new_net [odb::dbNet_create $block eco_routes_bad_net]
$load disconnect
$load connect $new_net
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $new_net

set unrouted [unrouted_nets [list [$net getName] [$new_net getName]]]
if {[llength $unrouted]} {
    puts "FAIL  eco: changed nets without wires: [join $unrouted {, }]"
    exit 1
}
puts "eco: every changed net has wires"
