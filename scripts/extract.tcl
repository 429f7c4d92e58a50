# OpenRCX extraction of a routed database
#
# usage: DB=build/flow/6_final.odb SPEF=build/flow/6_final.spef [RC=max|nom|min] openroad -exit scripts/extract.tcl
# Sign-off takes max RC at the slow corner and min RC at the fast one; the typical corner's SPEF view
# takes nom. The extraction itself is
# flow/lib/rcx.tcl, which the ECO stage uses too.
proc fail {text} {
    puts "FAIL  extract: $text"
    exit 1
}

foreach name {DB SPEF PDK_ROOT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner [expr {[info exists ::env(RC)] ? $::env(RC) : "max"}]
if {![file readable $::env(DB)]} { fail "cannot read $::env(DB)" }
read_db $::env(DB)
source flow/lib/rcx.tcl
if {[catch {extract_rc $corner $::env(SPEF)} nets]} {
    fail $nets
}
puts "extract: $nets nets with $corner RC in $::env(SPEF)"
