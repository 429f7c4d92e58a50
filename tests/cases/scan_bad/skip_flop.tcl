# Bad input for the scan shift simulation: chain 3 skips the flop before its last, so it is one flop short
read_db $::env(FLOW_DIR)/4_1_scan.odb
set block [ord::get_db_block]
set last [[[[$block findBTerm {scan_out[3]}] getNet] getFirstOutput] getInst]
set scan_data [$last findITerm SCD]
set skipped [[[$scan_data getNet] getFirstOutput] getInst]
set before [[$skipped findITerm SCD] getNet]
$scan_data disconnect
$scan_data connect $before
puts "scan_bad: chain 3 skips [$skipped getName]"
write_db $::env(FLOW_DIR)/scan_bad.odb
