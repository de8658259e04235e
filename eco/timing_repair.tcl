# 87.5 MHz constraints
# the parasitics are read again after the sdc, because the timer keeps the net models that the port budgets' mean
# clock arrival built and would miss the sdc's port loads
read_sdc flow/constraints/vdv_eco_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTE_ECO_SPEF)
}

# the clock tree is frozen
# every cell on a clock net is kept, registers and clock gates included, because moving or resizing a sink would
# route its leaf net again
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
    dict set kept_cells [[$iterm getInst] getName] [$iterm getInst]
  }
}
dict for {name inst} $kept_cells {
  $inst setDoNotTouch 1
}
puts "eco edits: [llength $kept_nets] clock nets and [dict size $kept_cells] cells on them kept"

# fill is placed again after the round, so legalization finds room
remove_fillers

# setup, then hold
# the stage's parasitics come from the flow's extraction, which put the base's worst endpoint at 11.428 ns 0.09 ns
# ahead of sign-off's, so the setup margin is the flow's own 0.1 ns and that gap, rounded up
set eco_setup_margin 0.2
repair_timing -setup -setup_margin $eco_setup_margin -verbose
repair_timing -hold -hold_margin $hold_repair_margin -verbose

# the flags go, so that the round's database differs from its start only by the repairs
dict for {name inst} $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
