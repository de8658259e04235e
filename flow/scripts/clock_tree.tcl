# planned clock trees (specification, section Clock tree)
# registers get leaves and branches, gated ones below their gate. The top splits the gates and free branches into
# quarters down from the clock pin buffer. Drivers sit at the centre of their loads, and detailed placement
# legalizes them afterwards. Delay buffers in front of early gates and branches then bring the registers' arrivals
# together

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# loads of a net as {iterm x y}, the driver left out
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $iterm $x $y]
  }
  return $loads
}

proc span {items} {
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# groups of at most size items whose bounding box half-perimeter is at most reach (um)
proc bisect {items size reach} {
  set count [llength $items]
  lassign [span $items] width height
  if {$count <= 1 || ($count <= $size && [um [expr {$width + $height}]] <= $reach)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]

  # the first half takes whole groups where it can, so that groups come out full
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {max(1, min($count - 1, ($count * ($groups / 2) + $groups / 2) / $groups))}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $size $reach] \
    [bisect [lrange $sorted $cut end] $size $reach]]
}

# a buffer at the centre of a group of loads, on a new net that takes them over; returns its input as a load
proc drive_group {items master name} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  set x [expr {$x / [llength $items]}]
  set y [expr {$y / [llength $items]}]
  set buffer [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  hang $items $net
  [$buffer findITerm X] connect $net
  set core [$block getCoreArea]
  set left [expr {max([$core xMin], min($x - [$cell getWidth] / 2, [$core xMax] - [$cell getWidth]))}]
  set bottom [expr {max([$core yMin], min($y - [$cell getHeight] / 2, [$core yMax] - [$cell getHeight]))}]
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

# one level: the items grouped and each group given a driver; the drivers' inputs are the next level's items
proc add_level {items size reach master prefix} {
  set inputs {}
  set index 0
  foreach group [bisect $items $size $reach] {
    lappend inputs [drive_group $group $master ${prefix}_$index]
    incr index
  }
  return $inputs
}

# connects a list of items to a driving net
proc hang {items net} {
  foreach item $items {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc is_clock_gate {inst} {
  return [string match *lclkp* [[$inst getMaster] getName]]
}

# the tree below a clock pin buffer's net
# a gate's registers get leaves and branches below the gate, the root's own registers and sram clock pins leaves,
# branches and mids, which stand level with the gates. Gates and mids are then grouped into taps, and the taps into
# trunk levels until few enough remain for the pin buffer
proc build_clock_tree {root_net name levels} {
  set gated {}
  set plain {}
  foreach load [net_loads $root_net] {
    set inst [[lindex $load 0] getInst]
    if {[is_clock_gate $inst]} {
      lappend gated $load
    } else {
      lappend plain $load
    }
  }

  # a gate that would drive more branches than its fanout gets spreaders between, since the gate cell is weak
  set top {}
  foreach load $gated {
    set gate [[lindex $load 0] getInst]
    set gate_net [[$gate findITerm GCLK] getNet]
    set gate_name [string map {. _ [ _ ] _ \\ {}} [$gate getName]]
    set items [add_level [net_loads $gate_net] {*}[dict get $levels leaf] clk_leaf_$gate_name]
    set items [add_level $items {*}[dict get $levels branch] clk_branch_$gate_name]
    if {[llength $items] > [dict get $levels gate_fanout]} {
      set items [add_level $items {*}[dict get $levels spread] clk_spread_$gate_name]
    }

    # the gate drives one buffer beside it, which takes the wire, and both sit at the centre of the branches
    set items [list [drive_group $items [dict get $levels drive] clk_drive_$gate_name]]
    hang $items $gate_net
    set box [[[lindex $items 0 0] getInst] getBBox]
    $gate setLocation [$box xMin] [expr {[$box yMin] + [[$gate getMaster] getHeight]}]
    lappend top [list [lindex $load 0] [lindex $items 0 1] [lindex $items 0 2]]
  }
  set items [add_level $plain {*}[dict get $levels leaf] clk_leaf_$name]
  lappend top {*}[add_level $items {*}[dict get $levels branch] clk_branch_$name]

  if {[dict exists $levels top]} {
    build_top $root_net $top clk_top_$name [dict get $levels top]
  } else {
    hang $top $root_net
  }
  puts [format "clock tree %s: %d gates, %d plain sinks, %d items below the top" $name [llength $gated] [llength $plain] \
    [llength $top]]
}

proc halves {items} {
  lassign [span $items] width height
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set cut [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# the top, from the clock pin buffer down: each driver splits its items into four quarters and drives a buffer at
# the centre of each, until a quarter holds no more than fanout items, which its buffer drives directly
proc build_top {net items prefix master {fanout 4}} {
  if {[llength $items] <= $fanout} {
    hang $items $net
    return
  }
  set index 0
  foreach half [halves $items] {
    foreach quarter [halves $half] {
      if {[llength $quarter] == 0} {
        continue
      }
      set input [drive_group $quarter $master ${prefix}_$index]
      hang [list $input] $net
      set buffer [[lindex $input 0] getInst]
      build_top [[$buffer findITerm X] getNet] $quarter ${prefix}_$index $master $fanout
      incr index
    }
  }
}

# the branch buffer that a register's clock comes through
proc tree_branch {inst} {
  while {![string match clk_branch_* [$inst getName]]} {
    set pin [$inst findITerm [expr {[[$inst getMaster] isSequential] ? "CLK" : "A"}]]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      return ""
    }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return $inst
}

# delay buffers in front of each branch whose latest register or sram clock pin is more than allowance (ns) ahead of
# the clock's latest register, a buffer for each step (ns) of the difference
proc pad_early_groups {clock allowance step master} {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure $clock] name pins means
  set branch_latest {}
  set latest -1e9
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [dict get $corners slow]]
    set latest [expr {max($latest, $time)}]
    set branch [tree_branch [sta::sta_to_db_inst [$pin instance]]]
    if {$branch eq ""} {
      continue
    }
    if {![dict exists $branch_latest $branch] || $time > [dict get $branch_latest $branch]} {
      dict set branch_latest $branch $time
    }
  }

  # sram clock pins count as registers of their branches
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name {clk0 clk1} {
      set pin [get_pins "[$inst getName]/$pin_name"]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set driver [[[$inst findITerm $pin_name] getNet] getFirstOutput]
      if {![dict exists $times $name slow] || $driver eq "NULL"} {
        continue
      }
      set time [sta::time_sta_ui [dict get $times $name slow]]
      set branch [tree_branch [$driver getInst]]
      if {$branch ne "" && (![dict exists $branch_latest $branch] || $time > [dict get $branch_latest $branch])} {
        dict set branch_latest $branch $time
      }
    }
  }
  set cell [[ord::get_db] findMaster $master]
  set added 0
  dict for {group time} $branch_latest {
    set count [expr {int(($latest - $time - $allowance) / $step)}]
    if {$count <= 0} {
      continue
    }
    set input [$group findITerm A]
    set box [$group getBBox]
    set index 0
    for {set i 0} {$i < $count} {incr i} {
      set net [$input getNet]
      set pad_name clk_pad_[string map {. _ [ _ ] _ \\ {}} [$group getName]]
      while {[$block findInst ${pad_name}_$index] ne "NULL"} {
        incr index
      }
      set pad_name ${pad_name}_$index
      set pad [odb::dbInst_create $block $cell $pad_name]
      set pad_net [odb::dbNet_create $block ${pad_name}_net]
      $pad_net setSigType CLOCK
      [$pad findITerm A] connect $net
      $input disconnect
      $input connect $pad_net
      [$pad findITerm X] connect $pad_net
      $pad setLocation [$box xMin] [$box yMin]
      $pad setPlacementStatus PLACED
      set input [$pad findITerm A]
      incr added
    }
  }
  puts [format "clock %s: latest register %.3f ns at ss, %d pad buffers added" $clock $latest $added]
}
