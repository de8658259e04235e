# deliberate test fault: one sram address driver of the final database swapped for the weakest buffer,
# whose slew at the pin the routed check must reject
read_db build/flow/final.odb
set block [ord::get_db_block]
set sram [$block findInst {u_ring.u_ram\[0\].u_line_ram.u_sram}]
set driver [[[[$sram findITerm {addr1[0]}] getNet] getFirstOutput] getInst]
$driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]
write_db build/flow/final.odb
