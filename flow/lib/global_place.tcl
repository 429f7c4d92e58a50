# Global placement stage
source flow/lib/open.tcl
open_stage $flow_dir/3_scan.odb 0

# conb_1 beside some cells breaks the npc.2 rule, so it keeps a site free on each side.
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1

# Wirelength-driven: on a 37,000-cell trial the timing-driven mode took over 8 minutes against 2, and
# the routability mode reported 38% of the tiles overflowed in every round (about the macros' share of
# the core) while only inflating cells. Timing is repaired after legalization instead.
remove_buffers
global_placement -density $flow(place_density) -pad_left $flow(place_padding) -pad_right $flow(place_padding)

# Legal positions let the CI and floorplan checks judge keep-outs and overlaps on this database.
detailed_placement
write_db $flow_dir/4_1_global.odb
stage_done global
