# deliberate test fault: the base's final database with one leaf buffer of the clock tree moved one site, written as
# the first round's database, so that the touch count must reject the round although it is far inside its limit
# the buffer is the first by name that drives a clock net with a register's clock pin on it, so that the fault does
# not hang on the names that one tree builder gives
read_db build/flow/final.odb
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set buffer {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach load [$net getITerms] {
      set load_master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$load_master isSequential] && ![$load_master isBlock]
          && [[$load getMTerm] getSigType] eq "CLOCK"} {
        set buffer $inst
        break
      }
    }
    if {$buffer ne {}} {
      break
    }
  }
  if {$buffer ne {}} {
    break
  }
}
if {$buffer eq {}} {
  error "no buffer of the clock tree drives a register's clock pin"
}
puts "moved one site: [$buffer getName] ([[$buffer getMaster] getName])"
set status [$buffer getPlacementStatus]
$buffer setPlacementStatus PLACED
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + $site_width}] $y
$buffer setPlacementStatus $status
file mkdir build/eco/round-1
write_db build/eco/round-1/final.odb
