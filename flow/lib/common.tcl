# Slow and fast corners by default. The macros' one view serves every corner.
proc read_libraries {{corners {SS FF}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::tech_libraries($corner) $::tech_macro_libraries] {
      read_liberty -corner $corner $lib
    }
  }
}

# One mode's constraints with the stage's setup margin.
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so in shift test_mode would leave every register behind the gates
# unclocked, although sign-off times them, and the tester's mean arrival
# would be taken over the ungated registers alone. On release1 that put the
# reference 10.5 ps late at FF. The gates' SE pins are held at 0 instead.
proc read_constraints {stage {mode func}} {
  set ::flow_setup_margin_ps $::tech_setup_margin_ps($stage)
  if {$mode eq "shift"} {
    set gate_enables {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *]] {
      if {[get_property $pin lib_pin_name] eq "SE"} {
        lappend gate_enables $pin
      }
    }
    set_case_analysis 0 $gate_enables
  }
  read_sdc constraints/$mode.sdc
}

# ASAP7 has one set of extraction rules, so every corner reads the same
# parasitics. The caller defines the process corner once.
proc read_extracted_parasitics {spef {corners {SS FF}}} {
  extract_parasitics -ext_model_file $::tech_platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
