# 87.5 MHz constraints
# the parasitics are read again after the sdc, because the timer keeps the net models that the port budgets' mean
# clock arrival built and would miss the sdc's port loads
read_sdc flow/constraints/vdv_eco_func.sdc
kit_read_spef $::env(ROUTE_ECO_SPEF) {slow fast typical}

# the clock tree is frozen
# its nets and the cells that drive them are kept, and no sequential cell may change size, because a resized sink is
# moved by legalization and its leaf net routed again
set block [ord::get_db_block]
set kept_nets {}
set kept_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  lappend kept_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set kept_cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
dict for {name inst} $kept_cells {
  $inst setDoNotTouch 1
}
set fixed_sizes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    set usable [expr {[lsearch [lmap pattern $dont_use_cells {string match $pattern $name}] 1] < 0}]
    if {[$master isSequential] && $usable} {
      lappend fixed_sizes $name
    }
  }
}
set_dont_use [get_lib_cells [lmap name $fixed_sizes {string cat */ $name}]]
puts "eco edits: [llength $kept_nets] clock nets and [dict size $kept_cells] drivers kept, [llength $fixed_sizes] sequential cells not resized"

# fill is placed again after the round, so legalization finds room
remove_fillers

# setup, then hold
# the stage's parasitics come from the flow's extraction, which put the base's worst endpoint at 11.428 ns 0.09 ns
# ahead of sign-off's, so the setup margin is the flow's own 0.1 ns and that gap, rounded up
set eco_setup_margin 0.2
repair_timing -setup -setup_margin $eco_setup_margin -verbose
repair_timing -hold -hold_margin $hold_repair_margin -verbose

# the flags go, so that the round's database differs from its start only by the repairs
unset_dont_use [get_lib_cells [lmap name $fixed_sizes {string cat */ $name}]]
dict for {name inst} $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
