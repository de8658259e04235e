# extraction with the kit's rules for each timing corner: its maximum rc at the slow corner, its minimum at the
# fast one and its nominal rc at the typical one, which only the routed eco rounds time, and the contact and via
# resistances of its nominal technology lef, which the flow's technology lef leaves out
# the flow's own rules are nominal and its vias have no resistance, which timed clock nets up to 0.05 ns faster at ss
# than the kit's rules do
set kit_rc_rules {slow max fast min typical nom}

proc kit_cut_resistances {} {
  set tlef [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd techlef sky130_fd_sc_hd__nom.tlef]
  set file [open $tlef]
  set text [read $file]
  close $file
  set tech [ord::get_db_tech]
  # a layer's block starts with an unindented LAYER line and holds its TYPE and, for a cut, its RESISTANCE
  set cuts {}
  set layer ""
  set type ""
  foreach line [split $text \n] {
    if {[regexp {^LAYER (\S+)$} $line all name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^END (\S+)$} $line all name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s+TYPE (\S+) ;} $line all name]} {
      set type $name
    } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line all ohms]} {
      set db_layer [$tech findLayer $layer]
      if {$db_layer eq "NULL"} {
        error "cut layer $layer of $tlef is not in the database"
      }
      $db_layer setResistance $ohms
      dict set cuts $layer $ohms
    }
  }
  if {[dict size $cuts] != 5} {
    error "expected the resistances of 5 cut layers in $tlef, found [dict size $cuts]: $cuts"
  }
  return $cuts
}

# extracts the routed wires once for each corner into PREFIX_CORNER.spef
proc kit_extract {prefix} {
  global kit_rc_rules
  puts "cut resistances in ohms: [kit_cut_resistances]"
  define_process_corner -ext_model_index 0 X
  dict for {corner rules} $kit_rc_rules {
    extract_parasitics -ext_model_file \
      [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.$rules.calibre]
    write_spef ${prefix}_$corner.spef
  }
}

# reads each corner's spef into its timing corner, for the corners that the session defines
proc kit_read_spef {prefix {corners {slow fast}}} {
  foreach corner $corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
