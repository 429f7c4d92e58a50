# Final stage: fill, supplies, and the database, DEF and netlist that sign-off and the GDS read
source flow/lib/open.tcl
set ::clock_tree_built 1
open_stage $flow_dir/5_4_eco.odb
set reports $flow_dir/reports

# Fill cells carry no metal, so they go in after routing without touching a wire.
filler_placement $kit(fill_cells)
global_connect
check_placement -verbose

# unique names
# The database lets a net share its name with an instance, but a Verilog netlist does not, so such a
# net takes a suffix. The placement stage names its fanout-buffer nets apart (run 9 had 707 clashes
# from it); this stays as a guard for any other stage.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from instances"

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

tee -file $reports/final_area.txt -quiet {report_design_area}
stage_done final
