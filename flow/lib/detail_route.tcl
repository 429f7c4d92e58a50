# Detailed-route stage
source flow/lib/open.tcl
source flow/lib/route_wires.tcl
open_stage $flow_dir/5_2_groute.odb 0
set_thread_count $flow(route_threads)
set reports $flow_dir/reports
puts "detailed route: start [clock format [clock seconds] -format %H:%M:%S]"

# Signal routing ends at met4 (open_stage sets the layers), since met5 carries the power grid and is
# shared with the chip.
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1
puts "detailed route: done [clock format [clock seconds] -format %H:%M:%S]"
write_db $flow_dir/5_3_route_first.odb

# antennas on the routed wires
# Repair at global route works on the guides; run 9 still had 100 nets over the rule after detailed
# routing. Each round gives the offending nets diodes on their routed wires and routes the changes again,
# for at most flow(antenna_rounds) rounds.
set round 0
while {[set violations [check_antennas]] > 0 && $round < $flow(antenna_rounds)} {
    incr round
    puts "detailed route: antenna round $round, $violations nets [clock format [clock seconds] -format %H:%M:%S]"
    repair_antennas $kit(diode_cell) -iterations 5 -ratio_margin $flow(antenna_ratio_margin)
    puts "detailed route: [unroute_macro_nets] nets on SRAM pins to route again"
    detailed_route -output_drc $reports/route_drc_antenna_$round.rpt -save_guide_updates -verbose 1
}
check_antennas -report_file $reports/route_antenna.txt

write_db $flow_dir/5_3_route.odb
stage_done route
