# Clock insertion delay of the final database at one corner, and the worst slack at each port group, for
# the integration notes
#
# usage: DB=build/flow/6_final.odb SPEF=build/flow/6_final.spef CORNER=ss_100C_1v60 \
#     REPORT=build/flow/reports/clock_insertion_ss_100C_1v60.txt openroad -exit scripts/clock_insertion.tcl
# Needs FLOW_DIR and BLOCK_DIR as the flow sets them. A session loads its corner alone, as the views do.
proc fail {text} {
    puts "FAIL  clock_insertion: $text"
    exit 1
}

foreach name {DB SPEF CORNER REPORT FLOW_DIR BLOCK_DIR} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {DB SPEF} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
source $::env(FLOW_DIR)/kit/kit.tcl
source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/clock_report.tcl

set corner $::env(CORNER)
set index [lsearch -exact $kit(corners) $corner]
if {$index < 0} { fail "$corner is none of the kit's corners $kit(corners)" }

# one corner
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lef) {
    read_lef $lef
}
define_corners $corner
read_liberty [lindex [list $kit(slow_lib) $kit(fast_lib)] $index]
foreach lib $kit(macro_lib) {
    read_liberty $lib
}
read_db $::env(DB)

# functional constraints as sign-off reads them
# Once the SDC has asked for clock arrivals the timer keeps its reduced nets, so the SPEF is read again.
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [dict get $flow(sdc_modes) func]
read_spef $::env(SPEF)
sta::set_analysis_type_cmd on_chip_variation

# Every loaded net must have parasitics, else the SPEF belongs to another database. The clock tree's
# dummy loads drive nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    fail "the SPEF covers some nets of $::env(DB) only in part"
}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set driver [get_pins -quiet $name]
    set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        fail "the SPEF gives no parasitics for the net of $name in $::env(DB)"
    }
}

# insertion at the registers
# Early is the earliest rise at each register clock pin and late the latest, both with the SDC's derates.
# Sign-off counts port budgets from the mean of the two.
set lines [list "Clock insertion delay at $corner, func mode, 5% OCV" \
    "database $::env(DB), parasitics $::env(SPEF)" "" \
    [format "%-5s %-28s %6s %8s %8s %8s %8s" clock "sinks" count mean min max spread]]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} { fail "clock $name reaches no register" }
    foreach {side property} {early arrival_min_rise late arrival_max_rise} {
        lassign [arrival_stats $pins $property] count mean low high
        set mean_of($name,$side) $mean
        lappend lines [format "%-5s %-28s %6d %8.3f %8.3f %8.3f %8.3f" $name "registers, $side" $count $mean $low $high \
            [expr {$high - $low}]]
    }

    # the clock port's first load, where the block's own tree starts
    # A port's net goes by the port's name.
    set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input"]
    if {[llength $loads] != 1} { fail "the $name port drives [llength $loads] pins, one expected" }
    foreach {side property} {early arrival_min_rise late arrival_max_rise} {
        set value [get_property [lindex $loads 0] $property]
        lappend lines [format "%-5s %-28s %6d %8.3f" $name "port load, $side" 1 $value]
    }
}

# port registers, mean of early and late at each
set groups {
    clk samples in {smp_i[*] smp_q[*] smp_valid smp_frame}
    clk res_ready in {res_ready}
    clk results out {res_data[*] res_valid}
    pclk apb_in in {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}
    pclk apb_out out {apb_prdata[*] apb_pready apb_pslverr}
}
lappend lines "" [format "%-5s %-28s %6s %8s %8s %8s %8s" clock "port registers, early/late mean" count mean min max \
    "from clock mean"]
foreach {clock group direction names} $groups {
    set pins [port_register_clock_pins [get_ports $names] $direction]
    if {![llength $pins]} { fail "no register on the $group ports" }
    set values {}
    foreach pin $pins {
        lappend values [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set clock_mean [expr {($mean_of($clock,early) + $mean_of($clock,late)) / 2.0}]
    lappend lines [format "%-5s %-28s %6d %8.3f %8.3f %8.3f %+8.3f" $clock $group [llength $values] $mean \
        [lindex $sorted 0] [lindex $sorted end] [expr {$mean - $clock_mean}]]
}

# worst slack from each input group and to each output group at this corner, setup and hold, as the
# mode's port delays leave it: the part of each port budget that the block does not use
set port_groups {
    samples in {smp_i[*] smp_q[*] smp_valid smp_frame}
    res_ready in {res_ready}
    apb_in in {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}
    scan_in in {scan_in[*]}
    results out {res_data[*] res_valid}
    apb_out out {apb_prdata[*] apb_pready apb_pslverr}
    scan_out out {scan_out[*]}
}
lappend lines "" [format "%-34s %8s %8s" "port slack" setup hold]
foreach {group direction names} $port_groups {
    set ports [get_ports $names]
    if {![llength $ports]} { fail "no port in the $group group" }
    set slacks {}
    foreach delay {max min} {
        if {$direction eq "in"} {
            set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        }
        if {![llength $paths]} { fail "no timed path on the $group ports ($delay)" }
        lappend slacks [get_property [lindex $paths 0] slack]
    }
    lappend lines [format "%-34s %8.3f %8.3f" $group {*}$slacks]
}

set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
