# deliberate test fault: one flip-flop of the final database moved into the notch,
# which the routed check must reject
read_db build/flow/final.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *dfxtp* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [ord::microns_to_dbu 2500] [ord::microns_to_dbu 500]
    break
  }
}
write_db build/flow/final.odb
