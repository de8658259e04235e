source [file join [file dirname [info script]] .. flow scripts settings.tcl]

set base_file $::env(TOUCH_BASE)
set round_file $::env(TOUCH_ROUND)
set listing_file $::env(TOUCH_LIST)
set touch_limit_pct 3.0

# fill and tap cells are no part of the count
set left_out [list $tap_master {*}$filler_cells]

# every counted instance by name: master, location, orientation, and whether it drives a clock net
proc instances {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::left_out} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    dict set found [$inst getName] [list $master [$inst getLocation] [$inst getOrient] $clock]
  }
  return $found
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_file
set base [instances [[$base_db getChip] getBlock]]
odb::dbDatabase_destroy $base_db

read_db $round_file
set round [instances [ord::get_db_block]]

# a resized cell that also moved counts once, as resized
set listing [open $listing_file w]
set counts [dict create added 0 removed 0 resized 0 moved 0]
set clock_cells 0
dict for {name now} $round {
  lassign $now master location orient clock
  if {![dict exists $base $name]} {
    set change added
  } else {
    lassign [dict get $base $name] base_master base_location base_orient base_clock
    if {$master ne $base_master} {
      set change resized
    } elseif {$location ne $base_location || $orient ne $base_orient} {
      set change moved
    } else {
      continue
    }
    set clock [expr {$clock || $base_clock}]
  }
  dict incr counts $change
  puts $listing "$change $name $master"
  if {$clock} {
    incr clock_cells
    puts $listing "clock $name"
  }
}
dict for {name was} $base {
  if {![dict exists $round $name]} {
    dict incr counts removed
    puts $listing "removed $name [lindex $was 0]"
    if {[lindex $was 3]} {
      incr clock_cells
      puts $listing "clock $name"
    }
  }
}
close $listing

set touched [tcl::mathop::+ {*}[dict values $counts]]
puts [format "touch count: %d base instances, fill and tap cells left out" [dict size $base]]
puts [format "touch count: added %d, removed %d, resized %d, moved %d" {*}[dict values $counts]]
# a functional fix has a budget of its own, from its cells and their repair
if {[info exists ::env(TOUCH_BUDGET)]} {
  set limit $::env(TOUCH_BUDGET)
  puts [format "touch count: %d touched, %.2f%% of the base, budget %d" $touched \
    [expr {100.0 * $touched / [dict size $base]}] $limit]
} else {
  set limit [expr {int(floor([dict size $base] * $touch_limit_pct / 100.0))}]
  puts [format "touch count: %d touched, %.2f%% of the base, limit %d (%.1f%%)" $touched \
    [expr {100.0 * $touched / [dict size $base]}] $limit $touch_limit_pct]
}
puts [format "touch count: %d clock-tree cells touched" $clock_cells]
if {$touched > $limit || $clock_cells > 0} {
  puts "touch count: FAIL"
  exit 1
}
puts "touch count: PASS"
