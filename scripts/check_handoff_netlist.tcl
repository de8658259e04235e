source flow/scripts/settings.tcl
set netlist $::env(NETLIST)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set failures 0

proc expect {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(BUILD)/views/$sram_master.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(BUILD)/views/${sram_master}_TT_1p8V_25C.lib

# the netlist must parse and link against the kit's cells and the sram
read_verilog $netlist
link_design vdv
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
expect {$instances > 0 && $macros == 8} "[file tail $netlist]: $instances instances, $macros srams, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"

# a netlist with supply pins connects every supply pin of every cell
set loose 0
set tied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      if {[$iterm getNet] eq "NULL"} {
        incr loose
      } else {
        incr tied
      }
    }
  }
}
if {[info exists ::env(SUPPLY_PINS)]} {
  expect {$loose == 0 && [$block findBTerm VPWR] ne "NULL" && [$block findBTerm VGND] ne "NULL"} \
    "[file tail $netlist]: ports VPWR and VGND, $tied supply pins connected, $loose loose"
} else {
  expect {$tied == 0} "[file tail $netlist]: no supply connections ($tied)"
}

if {$failures} {
  puts "netlist check: $failures failed"
  exit 1
}
puts "netlist check: all passed"
