# a root buffer at each clock pin, so that the port's weak driver sees one input and not the wire to the tree's centre
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster $cts_root_buffer]
foreach port_name [list $scan_core_port $scan_fabric_port] {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set root_net [odb::dbNet_create $block ${port_name}_root]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  set buffer [odb::dbInst_create $block $root_master ${port_name}_pin_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $root_net
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$root_master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$root_master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock pin buffer on $port_name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
global_connect
