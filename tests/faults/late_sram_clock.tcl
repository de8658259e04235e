# deliberate test fault: ten weak buffers in front of one sram's read clock in the final database, about 1.3 ns
# at ss, which the routed check must find outside the window
read_db build/flow/final.odb
set block [ord::get_db_block]
set sram [$block findInst {u_ring.u_ram\[0\].u_line_ram.u_sram}]
set iterm [$sram findITerm clk1]
set net [$iterm getNet]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
lassign [$iterm getAvgXY] found x y
for {set i 0} {$i < 10} {incr i} {
  set buffer [odb::dbInst_create $block $master late_sram_clock_$i]
  set next [odb::dbNet_create $block late_sram_clock_net_$i]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $next
  $buffer setLocation $x [expr {$y + 3000 * ($i + 1)}]
  $buffer setPlacementStatus PLACED
  set net $next
}
$iterm disconnect
$iterm connect $net
write_db build/flow/final.odb
