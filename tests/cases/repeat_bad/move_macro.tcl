# deliberate test input: the first SRAM of the database moved one placement site to the east
read_db $::env(DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} break
}
lassign [$inst getLocation] x y
set site [[lindex [$block getRows] 0] getSite]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [$site getWidth]}] $y
$inst setPlacementStatus $status
puts "moved [$inst getName] from ($x, $y) by [$site getWidth] dbu"
write_db $::env(OUT)
