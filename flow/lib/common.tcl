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

# PORT REGISTERS
# The register cells at the ends of timed paths from the given input ports
# and to the given output ports, as a dict keyed by name.
proc port_register_cells {inputs outputs} {
  set cells {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $cells
}

# Each port register clock pin's offset from its clock's mean arrival (ps),
# the largest over the loaded corners. The mean is taken over every register
# clock pin of the clock, macros aside, as the port budgets count it.
proc port_register_offsets {port_registers} {
  set offsets {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sums {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $seconds}]
      }
    }
    dict for {pin corners} $pins {
      if {![dict exists $port_registers [sta::get_full_name [$pin instance]]]} continue
      dict for {corner seconds} $corners {
        set offset [expr {($seconds - [dict get $sums $corner] / [dict size $pins]) * 1e12}]
        if {![dict exists $offsets $pin] || abs($offset) > abs([dict get $offsets $pin])} {
          dict set offsets $pin $offset
        }
      }
    }
  }
  return $offsets
}
