# Bad input for the floorplan check: bank a0 of buffer A mirrored (MX) in its own place
source flow/lib/open.tcl
load_libraries
read_db $flow_dir/4_1_global.odb
set bank [lindex [find_macros sky130_sram_1kbyte_1rw1r_32x256_8 {*u_symbol_buffer?u_bank_a0*u_sram}] 0]
set left [[$bank getBBox] xMin]
set bottom [[$bank getBBox] yMin]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setLocation $left $bottom
$bank setPlacementStatus FIRM
write_db $flow_dir/floorplan_bad.odb
