set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/salmon_pal"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$block_dir/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$block_dir/6_final.spef"}]
set setup [expr {[info exists ::env(TECH_SETUP)] ? $::env(TECH_SETUP) : "build/tech/setup.tcl"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$block_dir/net_cap_correlation.rpt"}]
set min_length_um 30.0
set tolerance 0.10
set required_share 0.90

# Wire capacitance of each routed signal and clock net over 30 um: the global
# route estimate from the set-up's per-layer RC, judged against extraction,
# and the placement estimate beside it. A net counts under the layer that
# holds most of its routed length.
proc wire_caps {} {
  set caps {}
  foreach net [get_nets *] {
    dict set caps [[sta::sta_to_db_net $net] getName] [$net wire_capacitance [sta::cmd_scene] max]
  }
  return $caps
}

if {[catch {
  foreach path [list $odb $spef $setup] {
    if {![file exists $path]} {
      error "no $path"
    }
  }
  source $setup
  foreach lib [concat $tech_libraries(SS) $tech_macro_libraries] {
    read_liberty $lib
  }
  read_db $odb

  # The set-up names its RC script relative to the flow's run folder, and the
  # generator always writes it beside the set-up. With FAULT=1 every layer's
  # capacitance reads 25% high.
  set channel [open [file join [file dirname $setup] [file tail $tech_rc_script]] r]
  set rc_text [read $channel]
  close $channel
  if {[info exists ::env(FAULT)] && $::env(FAULT)} {
    set scaled {}
    foreach line [split $rc_text \n] {
      if {[regexp {^(.* -capacitance )(\S+)(.*)$} $line -> head value tail]} {
        set line "$head[expr {1.25 * $value}]$tail"
      }
      lappend scaled $line
    }
    set rc_text [join $scaled \n]
    puts "fault: layer capacitance 25% high"
  }
  eval $rc_text
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  set layer_names {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      dict set layer_names [$layer getNumber] [$layer getName]
    }
  }
  set routed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    set total 0
    set longest 0
    set number 0
    foreach length [drt::route_layer_lengths [$net getWire]] {
      if {[dict exists $layer_names $number]} {
        incr total $length
        if {$length > $longest} {
          set longest $length
          set layer [dict get $layer_names $number]
        }
      }
      incr number
    }
    if {$total > $min_length_um * $micron} {
      dict set routed [$net getName] $layer
    }
  }
  if {![dict size $routed]} {
    error "no routed net over $min_length_um um in $odb"
  }

  # The SPEF is read first, since read_spef keeps the estimate of a net that
  # it does not list, while each estimate replaces the parasitics of every net.
  read_spef $spef
  set extracted [wire_caps]
  if {![grt::have_routes]} {
    error "$odb holds no global routes"
  }
  estimate_parasitics -global_routing
  set global_route [wire_caps]
  estimate_parasitics -placement
  set placement [wire_caps]
} message]} {
  puts "FAIL net capacitance correlation: $message"
  exit 1
}

# FIGURES
set figures {}
dict for {name layer} $routed {
  set reference [expr {[dict exists $extracted $name] ? [dict get $extracted $name] : 0}]
  if {$reference <= 0} {
    puts "FAIL net capacitance correlation: $name has no extracted capacitance in $spef"
    exit 1
  }
  foreach {estimate caps} [list global_route $global_route placement $placement] {
    set error [expr {[dict get $caps $name] / $reference - 1.0}]
    foreach group [list all $layer] {
      dict lappend figures $estimate,$group $error
    }
  }
}

proc summary {errors tolerance} {
  set within 0
  set sum 0.0
  foreach error $errors {
    if {abs($error) <= $tolerance} {
      incr within
    }
    set sum [expr {$sum + $error}]
  }
  set sorted [lsort -real $errors]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  return [list [llength $errors] [expr {double($within) / [llength $errors]}] [expr {$sum / [llength $errors]}] $median]
}

# REPORT
set report [open $report_file w]
puts $report "estimate      layer   nets  within 10%   mean error  median error"
foreach estimate {global_route placement} {
  foreach group [concat all [lsort [lsort -unique [dict values $routed]]]] {
    lassign [summary [dict get $figures $estimate,$group] $tolerance] count share mean median
    puts $report [format "%-13s %-5s %6d  %8.1f%%  %+10.1f%%  %+11.1f%%" $estimate $group $count \
      [expr {100 * $share}] [expr {100 * $mean}] [expr {100 * $median}]]
  }
}
close $report
puts [exec cat $report_file]

# VERDICT
# The global route estimate is judged over all nets and on each layer.
lassign [summary [dict get $figures global_route,all] $tolerance] count share
set worst_layer ""
set failed [expr {$share < $required_share}]
foreach layer [lsort -unique [dict values $routed]] {
  lassign [summary [dict get $figures global_route,$layer] $tolerance] layer_count layer_share
  if {$worst_layer eq "" || $layer_share < $worst_share} {
    lassign [list $layer $layer_count $layer_share] worst_layer worst_count worst_share
  }
  if {$layer_share < $required_share} {
    set failed 1
  }
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "%s net capacitance correlation: %.1f%% of %d routed nets over %.0f um within %.0f%% of extracted, worst layer %s %.1f%% of %d (required %.0f%% overall and on each layer)" \
  $verdict [expr {100 * $share}] $count $min_length_um [expr {100 * $tolerance}] \
  $worst_layer [expr {100 * $worst_share}] $worst_count [expr {100 * $required_share}]]
exit [expr {$failed ? 1 : 0}]
