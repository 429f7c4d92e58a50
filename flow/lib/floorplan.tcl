# Floorplan stage: netlist in, outline, macros, pins, taps and grid out
source flow/lib/open.tcl

load_libraries
read_verilog $flow_dir/1_synth.v
link_design $flow(top)

source $block_dir/floorplan.tcl

global_connect
report_design_area
write_db $flow_dir/2_floorplan.odb
stage_done floorplan
