# deliberate test fault: the base's final database with one leaf buffer of the clock tree moved one site, written as
# the first round's database, so that the touch count must reject the round although it is far inside its limit
read_db build/flow/final.odb
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set buffer [$block findInst clkbuf_leaf_0_clk_regs]
set status [$buffer getPlacementStatus]
$buffer setPlacementStatus PLACED
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + $site_width}] $y
$buffer setPlacementStatus $status
file mkdir build/eco/round-1
write_db build/eco/round-1/final.odb
