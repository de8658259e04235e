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

  if {[dict exists $levels lines]} {
    build_line_top $root_net $top [dict get $levels drive] [dict get $levels tap] [dict get $levels segment] [dict get $levels lines]
  } elseif {[dict exists $levels top]} {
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

# delay buffers in front of each branch whose latest register or sram clock pin is ahead of the clock's latest
# register, a chain from the cells given (master and delay at ss in ns) that makes up the difference less allowance
# the latest register or sram clock pin of each branch at ss, and the clock's latest register
proc branch_latest {clock} {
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
  return [list $latest $branch_latest]
}

proc pad_early_groups {clock allowance cells} {
  set block [ord::get_db_block]
  lassign [branch_latest $clock] latest branch_latest
  set added 0
  dict for {branch time} $branch_latest {
    set chain [pad_chain [expr {$latest - $time - $allowance}] $cells]
    add_pads $branch $chain
    incr added [llength $chain]
  }
  puts [format "clock %s: latest register %.3f ns at ss, %d pad buffers added" $clock $latest $added]
}

# a buffer placed at a point, driving the given items, returned as a load {iterm x y}
proc buffer_at {items master name x y} {
  set input [drive_group $items $master $name]
  set inst [[lindex $input 0] getInst]
  set cell [$inst getMaster]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set left [expr {max([$core xMin], min(int($x) - [$cell getWidth] / 2, [$core xMax] - [$cell getWidth]))}]
  set bottom [expr {max([$core yMin], min(int($y) - [$cell getHeight] / 2, [$core yMax] - [$cell getHeight]))}]
  $inst setLocation $left $bottom
  return [list [lindex $input 0] $x $y]
}

# taps fed by lines of repeaters from heads beside the pin buffer, a repeater every segment (um), the heads driven
# by head drivers beside the pin
proc build_line_top {root_net items master tap segment head_fanout} {
  set pin_buffer [[$root_net getFirstOutput] getInst]
  lassign [[$pin_buffer findITerm X] getAvgXY] found pin_x pin_y
  set taps [add_level $items {*}$tap $master clk_tap]
  set step [ord::microns_to_dbu $segment]
  set heads {}
  set index 0
  foreach tap_input $taps {
    lassign $tap_input iterm tap_x tap_y
    set dx [expr {abs($tap_x - $pin_x)}]
    set distance [expr {$dx + abs($tap_y - $pin_y)}]
    # repeaters evenly spaced, a segment up to a fifth longer than the step before one more is added
    set count [expr {max(0, int(ceil((double($distance) - 0.2 * $step) / $step)) - 1)}]
    set spacing [expr {double($distance) / ($count + 1)}]
    set load $tap_input
    for {set k $count} {$k >= 1} {incr k -1} {
      set along [expr {$k * $spacing}]
      if {$along <= $dx} {
        set x [expr {int($pin_x + ($tap_x > $pin_x ? 1 : -1) * $along)}]
        set y $pin_y
      } else {
        set x $tap_x
        set y [expr {int($pin_y + ($tap_y > $pin_y ? 1 : -1) * ($along - $dx))}]
      }
      set load [buffer_at [list $load] $master clk_line_${index}_$k $x $y]
    }
    lappend heads [buffer_at [list $load] $master clk_head_$index $pin_x $pin_y]
    incr index
  }
  set drivers {}
  set index 0
  for {set first 0} {$first < [llength $heads]} {incr first $head_fanout} {
    set group [lrange $heads $first [expr {$first + $head_fanout - 1}]]
    lappend drivers [buffer_at $group $master clk_head_driver_$index $pin_x $pin_y]
    incr index
  }
  hang $drivers $root_net
  puts "line top: [llength $taps] taps, [llength $heads] lines, [llength $drivers] head drivers"
}

# a chain of delay buffers in front of a branch, beside it, one for each master in the list
proc add_pads {branch masters} {
  set block [ord::get_db_block]
  set input [$branch findITerm A]
  set box [$branch getBBox]
  set prefix clk_pad_[string map {. _ [ _ ] _ \\ {}} [$branch getName]]
  set index 0
  foreach master $masters {
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
    set pad_net [odb::dbNet_create $block ${prefix}_${index}_net]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $pad_net
    [$pad findITerm X] connect $pad_net
    $pad setLocation [$box xMin] [$box yMin]
    $pad setPlacementStatus PLACED
    set input [$pad findITerm A]
  }
}

# the chain of up to three delay cells whose delays (ns, {master delay ...}) add up nearest to a delay without
# passing it by more than a tenth of the shortest
proc pad_chain {delay cells} {
  set best {}
  set best_sum 0.0
  set slack [expr {0.1 * [tcl::mathfunc::min {*}[dict values $cells]]}]
  set chains [list {}]
  for {set length 1} {$length <= 3} {incr length} {
    set longer {}
    foreach chain $chains {
      foreach master [dict keys $cells] {
        lappend longer [concat $chain [list $master]]
      }
    }
    set chains $longer
    foreach chain $chains {
      set sum [tcl::mathop::+ {*}[lmap master $chain {dict get $cells $master}]]
      if {$sum <= $delay + $slack && abs($delay - $sum) < abs($delay - $best_sum)} {
        set best $chain
        set best_sum $sum
      }
    }
  }
  return $best
}

# delay buffers in front of a branch, nearest first
proc branch_pads {branch} {
  set pads {}
  set driver [[[$branch findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clk_pad_* [[$driver getInst] getName]]} {
    lappend pads [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $pads
}

# on the routed wires: a branch later than the latest branch without delay buffers gives up as many of its own as
# that difference holds, then the early branches get more, as at the clock tree stage
proc rebalance_branches {clock allowance cells} {
  lassign [branch_latest $clock] latest times
  set floor -1e9
  dict for {branch time} $times {
    if {[llength [branch_pads $branch]] == 0} {
      set floor [expr {max($floor, $time)}]
    }
  }
  set removed 0
  set after {}
  dict for {branch time} $times {
    set taken 0.0
    foreach pad [branch_pads $branch] {
      set master [[$pad getMaster] getName]
      set delay [expr {[dict exists $cells $master] ? [dict get $cells $master] : 0.28}]
      if {$taken + $delay > $time - $floor + 0.5 * $delay} {
        break
      }
      set input_net [[$pad findITerm A] getNet]
      set output_net [[$pad findITerm X] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $pad} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output_net
      set taken [expr {$taken + $delay}]
      incr removed
    }
    dict set after $branch [expr {$time - $taken}]
  }
  set target [tcl::mathfunc::max $floor {*}[dict values $after]]
  set added 0
  dict for {branch time} $after {
    set chain [pad_chain [expr {$target - $time - $allowance}] $cells]
    add_pads $branch $chain
    incr added [llength $chain]
  }
  puts [format "clock %s: latest register %.3f ns at ss, branches without delay buffers up to %.3f ns,\
 %d delay buffers taken out and %d added" $clock $latest $floor $removed $added]
}
