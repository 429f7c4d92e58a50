# OpenRCX extraction of the open database, as sign-off extracts: the kit's rules for the RC corner, and
# each via cut given the kit's own resistance per contact from the magic technology file (the rules hold
# none, and the database carries the flow's estimate).
#
# extract_rc RC SPEF: RC is max (slow corner), nom (typical) or min (fast corner); writes SPEF and returns its net count.
proc extract_rc {corner spef} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$corner.calibre
    set magic_tech $::env(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.tech
    foreach path [list $rules $magic_tech] {
        if {![file readable $path]} { error "extract: cannot read $path" }
    }
    set channel [open $magic_tech]
    set text [read $channel]
    close $channel
    foreach {layer contact} {mcon mcon via m2c via2 m3c via3 via3 via4 via4} {
        if {![regexp "\n\\s*contact\\s+$contact\\s+(\[0-9\]+)\n" $text -> milliohms]} {
            error "extract: no resistance for contact $contact in $magic_tech"
        }
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$milliohms / 1000.0}]
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    set channel [open $spef]
    set nets [regexp -all -line {^\*D_NET } [read $channel]]
    close $channel
    if {!$nets} { error "extract: no routed net in $spef" }
    return $nets
}
