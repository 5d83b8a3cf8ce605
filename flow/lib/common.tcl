# Slow and fast corners by default. The macros' one view serves every corner.
proc read_libraries {{corners {SS FF}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::tech_libraries($corner) $::tech_macro_libraries] {
      read_liberty -corner $corner $lib
    }
  }
}

# The functional constraints with the stage's setup margin.
proc read_constraints {stage} {
  set ::flow_setup_margin_ps $::tech_setup_margin_ps($stage)
  read_sdc constraints/func.sdc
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
