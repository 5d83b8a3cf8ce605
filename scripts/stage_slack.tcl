set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/salmon_pal"}]
set stage $::env(STAGE)
set odb $::env(ODB)
set setup [expr {[info exists ::env(TECH_SETUP)] ? $::env(TECH_SETUP) : "build/tech/setup.tcl"}]
set worst_count 500

# Setup slack at the slow corner, with the stage's margin in the uncertainty
# and its own parasitics: placement estimates before global route, the
# global routes priced by GCell after it, and the extracted SPEF for the
# routed design.
if {[catch {
  foreach path [list $odb $setup] {
    if {![file exists $path]} {
      error "no $path"
    }
  }
  source $setup
  foreach lib [concat $tech_libraries(SS) $tech_macro_libraries] {
    read_liberty $lib
  }
  read_db $odb
  if {$stage ne "place"} {
    set ::clock_tree_built 1
  }
  # With FAULT=1 the routed figures carry 100 ps of extra uncertainty, which
  # makes every pre-route stage read optimistic.
  if {$stage ne "routed"} {
    set ::flow_setup_margin_ps $tech_setup_margin_ps($stage)
  } elseif {[info exists ::env(FAULT)] && $::env(FAULT)} {
    set ::flow_setup_margin_ps 100
  } else {
    set ::flow_setup_margin_ps 0
  }
  read_sdc constraints/func.sdc
  # The set-up names its RC script relative to the flow's run folder, and the
  # generator always writes it beside the set-up.
  source [file join [file dirname $setup] [file tail $tech_rc_script]]
  switch $stage {
    place - cts {
      estimate_parasitics -placement
    }
    global_route {
      if {![grt::have_routes]} {
        error "$odb holds no global routes"
      }
      # The estimate that the global route stage wrote for its own report.
      set grt_spef [file rootname $odb].spef
      if {![file exists $grt_spef]} {
        error "no $grt_spef"
      }
      read_spef $grt_spef
    }
    routed {
      read_spef $::env(SPEF)
    }
  }

  # A net that the SPEF does not list would time with no wire at all.
  if {$stage eq "routed"} {
    set missing 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
      set timed_net [sta::find_net [$net getName]]
      if {$timed_net eq "NULL" || [$timed_net wire_capacitance [sta::cmd_scene] max] <= 0} {
        incr missing
      }
    }
    if {$missing} {
      error "$missing routed nets have no extracted parasitics in $::env(SPEF)"
    }
  }

  set slacks {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend slacks $slack
    }
  }
  if {[llength $slacks] < $worst_count} {
    error "only [llength $slacks] timed endpoints"
  }
  set worst [lrange [lsort -real $slacks] 0 [expr {$worst_count - 1}]]
} message]} {
  puts "ERROR $stage: $message"
  exit 1
}
puts [format "FIGURE %s wns %.1f median %.1f margin %d" $stage [lindex $worst 0] \
  [lindex $worst [expr {$worst_count / 2}]] $::flow_setup_margin_ps]
