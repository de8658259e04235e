# deliberate test fault: the base's final database with 4% of the counted instances moved one site, none of them on
# the clock tree, written as the first round's database, so that the touch count must reject the round on its limit
source flow/scripts/settings.tcl
read_db build/flow/final.odb
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set counted 0
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tap_master || $master in $filler_cells} {
    continue
  }
  incr counted
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    lappend candidates $inst
  }
}

# evenly spread over the design
set moves [expr {int(0.04 * $counted)}]
set step [expr {double([llength $candidates]) / $moves}]
for {set move 0} {$move < $moves} {incr move} {
  set inst [lindex $candidates [expr {int($move * $step)}]]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  $inst setPlacementStatus $status
}
puts "moved $moves of $counted instances"
file mkdir build/eco/round-1
write_db build/eco/round-1/final.odb
