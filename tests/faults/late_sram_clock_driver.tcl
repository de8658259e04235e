# deliberate test fault: the buffer that drives one sram's read clock in the final database swapped for a delay cell,
# about 0.9 ns slower at ss, which the clock report must find outside the window; the wires and the spef still fit
read_db build/flow/final.odb
set block [ord::get_db_block]
set sram [$block findInst {u_ring.u_ram\[0\].u_line_ram.u_sram}]
set driver [[[[$sram findITerm clk1] getNet] getFirstOutput] getInst]
if {![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} {
  error "[$driver getName] is a [[$driver getMaster] getName], not a clock buffer"
}
if {![$driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]]} {
  error "cannot swap [$driver getName] for a delay cell"
}
write_db build/flow/final.odb
