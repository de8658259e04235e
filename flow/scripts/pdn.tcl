set stage_input 4_sram_io
source [file join [file dirname [info script]] open.tcl]

# supplies, the srams' included
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# rails, met4 over the logic, met5 across the whole block as the chip grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_met4_width -pitch $strap_met4_pitch \
  -offset [expr {$strap_met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_met5_width -pitch $strap_met5_pitch -extend_to_boundary \
  -offset [expr {$strap_met5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# the srams' met4 rings join the met5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_supplies
foreach net {VPWR VGND} {
  check_power_grid -net $net
}

write_db $build/5_pdn.odb
