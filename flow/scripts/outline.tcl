source [file join [file dirname [info script]] settings.tcl]
read_db $::env(BUILD)/1_synth.odb

# cell and sram area of the synthesized netlist
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# a 1.6:1 box less its lower-right quarter, whose core holds that area at the starting utilization
set needed [expr {$area / $start_utilization}]
set a 1.2
set b [expr {-(2 * $core_margin_x + 3.2 * $core_margin_y)}]
set c [expr {4 * $core_margin_x * $core_margin_y - $needed}]
set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set notch_height [expr {ceil($height / 2 / 2.72) * 2.72}]
set notch_width [expr {ceil(1.6 * $height / 2 / 0.46) * 0.46}]
set width [expr {2 * $notch_width}]
set height [expr {2 * $notch_height}]
set core [expr {($width - 2 * $core_margin_x) * ($height - 2 * $core_margin_y) - $notch_width * $notch_height}]

puts [format "cell and sram area %.0f um2, core %.0f um2, utilization %.2f%%" $area $core [expr {100 * $area / $core}]]
puts [format "set die_width %.2f" $width]
puts [format "set die_height %.2f" $height]
puts [format "set notch_width %.2f" $notch_width]
puts [format "set notch_height %.2f" $notch_height]
