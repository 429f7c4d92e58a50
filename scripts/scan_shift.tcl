# Netlist of a stitched database for the scan shift simulation
#
# usage: SCAN_DB=build/flow/4_1_scan.odb SCAN_NETLIST=out.v openroad -exit scripts/scan_shift.tcl
read_db $::env(SCAN_DB)

# Taps and end caps have supply pins only and no simulation model of use, so they are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {!$signal_pins} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
