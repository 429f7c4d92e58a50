# Global-route stage: repair on the guides' parasitics, antenna repair
source flow/lib/open.tcl
set ::clock_tree_built 1
open_stage $flow_dir/5_2_guides.odb
source flow/lib/endpoint_slack.tcl
source flow/lib/clock_report.tcl
source flow/lib/groute_estimate.tcl
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
set reports $flow_dir/reports
foreach {layer adjustment} $flow(groute_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
puts "global route: start [clock format [clock seconds] -format %H:%M:%S]"

# The guides come from flow/lib/global_route_guides.tcl, which routes the clock trunk nets first.
# This session reads them from the database.

# global-route parasitics, from the block's guide capacitance table where it has one
proc groute_parasitics {spef_base {feature_report ""}} {
    global block_dir
    set table $block_dir/guide_rc.tcl
    if {![file exists $table]} {
        estimate_parasitics -global_routing -spef_file $spef_base.spef
        return
    }
    uplevel #0 [list source $table]
    estimate_guide_parasitics $spef_base $feature_report
}

# port budgets from the mean arrival on the guides' parasitics
# The SDC counts the port budgets from the register nearest the mean clock arrival, which it chooses
# when it is read. Read only before any parasitics, as in run 11, it chose a clk register 0.10 ns away
# from the one it chooses on the guides. It is read again after the first estimate, and the parasitics
# are estimated again because the timer keeps the nets that it reduced for that choice.
estimate_parasitics -global_routing
read_sdc $flow(sdc)
groute_parasitics $flow_dir/5_2_repair
file delete {*}[glob -nocomplain $flow_dir/5_2_repair_*.spef]

# repair on global-route parasitics
report_clock_slack $reports/groute_slack_before.txt
global_route -start_incremental
repair_design -slew_margin $flow(route_slew_margin)
repair_timing -setup -setup_margin $flow(route_setup_margin) -repair_tns 100
set barred {}
foreach cell [get_lib_cells -quiet {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal* */sky130_fd_sc_hd__clkdlybuf*}] {
    if {[get_name $cell] ni $kit(hold_buffers)} {
        lappend barred $cell
    }
}
set_dont_use $barred
repair_timing -hold -hold_margin $flow(hold_margin) -setup_margin 0.0 -max_buffer_percent 20
unset_dont_use $barred
set_dont_use $kit(dont_use)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt
puts "global route: repaired [clock format [clock seconds] -format %H:%M:%S]"

# antennas
# The kit's antenna rules are checked on the guides, and each offending net gets a diode. The ratio
# margin leaves room for the detailed router's longer wires.
repair_antennas $kit(diode_cell) -iterations 5 -ratio_margin $flow(antenna_ratio_margin)
check_placement -verbose

# The diodes load their nets, which left 26 nets over the slew limit in run 7. Their repair waits for
# the ECO stage's extraction: an incremental route after it ended in congestion (GRT-0116) in runs 12
# and 13, twice in three attempts, with the guides read back from the database.
puts "global route: antennas [clock format [clock seconds] -format %H:%M:%S]"

# reports
# The repair estimated the nets that it changed with the layer RC table alone, so every net is
# estimated again.
groute_parasitics $flow_dir/5_2_groute $reports/groute_nets.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/groute_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/groute_hold_paths.txt
report_clock_slack $reports/groute_slack.txt
report_clock_slack $reports/groute_hold.txt min
tee -file $reports/groute_area.txt -quiet {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
write_endpoint_slacks $reports/groute_endpoints.txt
clock_route_report $reports/groute_clock_routes.txt

write_db $flow_dir/5_2_groute.odb
stage_done groute
