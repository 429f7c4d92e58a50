# CI checks on the globally placed database, one mode a session
#
# env: MODE (func or shift). Fails on an unconstrained endpoint, an illegal macro or an unconnected
# supply pin. OpenSTA only warns about a name in the SDC that matches nothing, so make reads those
# warnings from this session's log.
source flow/lib/open.tcl
load_libraries
read_db $flow_dir/4_1_scan.odb
set mode $::env(MODE)
read_sdc [dict get $flow(sdc_modes) $mode]
source $kit(layer_rc)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# endpoints
if {![check_setup -verbose -unconstrained_endpoints]} {
    lappend failures "$mode: unconstrained endpoints"
}

# macros: placed and fixed, on the manufacturing grid, inside the core, overlapping nothing
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name origin ($x, $y) is off the $grid dbu manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies partly outside the core"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "[$first getName] overlaps [$second getName]"
        }
    }
}

# supplies: every supply pin on a net of its kind, and each grid connected
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open_pins < 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr open_pins
        }
    }
}
if {$open_pins} {
    lappend failures "$open_pins supply pins not on a supply net"
}
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "$net grid: $message"
    }
}

if {[llength $failures]} {
    puts "ci-place $mode: FAIL"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "ci-place $mode: pass ([llength $macros] macros, supplies connected, every endpoint constrained)"
