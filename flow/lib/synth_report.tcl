# Cells per unit instance and standard-cell area of the synthesized netlist
#
# usage: tclsh flow/lib/synth_report.tcl FLOW_DIR TOP
package require json
lassign $argv flow_dir top

proc read_json {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [json::json2dict $text]
}

# cells, flip-flops and macros of one module's statistics, submodules left out
proc figures {module} {
    set cells 0
    set flops 0
    set macros 0
    foreach {type number} [dict get $module num_cells_by_type] {
        if {[string match sky130_sram_* $type]} {
            incr macros $number
        } elseif {[string match sky130_fd_sc_hd__* $type]} {
            incr cells $number
            if {[regexp {__s?df} $type]} { incr flops $number }
        }
    }
    return [list $cells $flops $macros]
}

set flat [dict get [read_json $flow_dir/reports/synth_stat_flat.json] modules "\\$top"]
set units [dict get [read_json $flow_dir/reports/synth_stat_units.json] modules]
set report [open $flow_dir/reports/synth_cells.txt w]

lassign [figures $flat] cells flops macros
puts $report "Flat netlist (1_synth.v), mapped at ss_100C_1v60"
puts $report [format "  standard cells       %9d" $cells]
puts $report [format "  flip-flops           %9d" $flops]
puts $report [format "  macros               %9d" $macros]
puts $report [format "  standard-cell area   %12.1f um2" [dict get $flat area]]
puts $report ""
puts $report "Per unit instance (counting pass, each unit kept as a module, so the sum differs slightly)"
puts $report [format "  %-22s %-34s %8s %8s %7s %12s" instance module cells flops macros "area um2"]

set total_cells 0
set total_area 0.0
set channel [open $flow_dir/reports/synth_units.txt]
set instances [split [string trim [read $channel]] \n]
close $channel
foreach line [lsort $instances] {
    lassign [split $line " "] instance module
    set stats [dict get $units [expr {[string match {$*} $module] ? $module : "\\$module"}]]
    # a parameterized module reads as its name and parameters
    if {[regexp {^\$paramod\\([^\\]+)\\(.*)$} $module -> name parameters]} {
        set module $name
        foreach parameter [split $parameters \\] {
            if {[regexp {^(\w+)=s\d+'([01]+)$} $parameter -> key bits]} {
                set parameter "$key=[expr 0b$bits]"
            }
            append module " $parameter"
        }
    }
    lassign [figures $stats] cells flops macros
    set area [dict get $stats area]
    puts $report [format "  %-22s %-34s %8d %8d %7d %12.1f" $instance $module $cells $flops $macros $area]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
}
lassign [figures [dict get $units "\\$top"]] cells flops macros
set top_area [expr {[dict get [dict get $units "\\$top"] area] - $total_area}]
puts $report [format "  %-22s %-34s %8d %8d %7d %12.1f" (top) $top $cells $flops $macros $top_area]
puts $report [format "  %-22s %-34s %8d %8s %7s %12.1f" sum "" [expr {$total_cells + $cells}] "" "" [dict get [dict get $units "\\$top"] area]]
close $report
