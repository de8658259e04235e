# each clock gate moves to the centre of its registers, so that its branch is no longer than a free one
proc place_clock_gates {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {[lindex $xs $middle] - $width / 2}] [expr {[lindex $ys $middle] - $height / 2}]
    incr moved
  }
  puts "clock gates moved to their registers: $moved"
}
