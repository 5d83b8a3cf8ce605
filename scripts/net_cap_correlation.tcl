set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/salmon_pal"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$block_dir/6_final.odb"}]
set grt_spef [expr {[info exists ::env(GRT_SPEF)] ? $::env(GRT_SPEF) : "$block_dir/5_1_grt.spef"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$block_dir/6_final.spef"}]
set setup [expr {[info exists ::env(TECH_SETUP)] ? $::env(TECH_SETUP) : "build/tech/setup.tcl"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$block_dir/net_cap_correlation.rpt"}]
set min_length_um 30.0
set tolerance 0.10
set required_share 0.90
set required_found 0.95

# Wire capacitance of each routed signal and clock net over 30 um, coupling
# counted in full and pin loads left out. The estimate judged is the global
# route stage's: its global routes priced GCell by GCell from the kit's
# extraction rules (flow/lib/net_estimate.tcl), as the stage wrote them to
# 5_1_grt.spef for its own report, matched to the final nets by name. A
# net counts under the layer that holds most of its routed length. Beside it
# stand, without deciding, the set-up's per-layer RC on the final database's
# global routes and on its placement, the routed wires' own lengths at that
# RC, the coupling share of the extracted capacitance, and the short nets.

proc wire_caps {} {
  set caps {}
  foreach net [get_nets *] {
    dict set caps [[sta::sta_to_db_net $net] getName] [$net wire_capacitance [sta::cmd_scene] max]
  }
  return $caps
}

# Ground and coupling capacitance of the named nets in fF, summed from the
# SPEF's *CAP sections. Names are matched with escapes removed on both sides.
proc spef_coupling {spef wanted} {
  set lookup {}
  foreach name [dict keys $wanted] {
    dict set lookup [string map {\\ {}} $name] $name
  }
  set channel [open $spef r]
  set scale ""
  set names {}
  set caps {}
  set net ""
  set in_caps 0
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
      if {[regexp {^\*D_NET (\S+)} $line -> key]} {
        set name [string map {\\ {}} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
        set net [expr {[dict exists $lookup $name] ? [dict get $lookup $name] : ""}]
        set ground 0.0
        set coupled 0.0
        set in_caps 0
      } elseif {$line eq "*CAP"} {
        set in_caps [expr {$net ne ""}]
      } elseif {[string match {\*RES*} $line] || [string match {\*CONN*} $line]} {
        set in_caps 0
      } elseif {$line eq "*END"} {
        if {$net ne ""} {
          dict set caps $net [list [expr {$scale * $ground}] [expr {$scale * $coupled}]]
        }
        set net ""
        set in_caps 0
      } elseif {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
        dict set names $key $name
      } elseif {[regexp {^\*C_UNIT (\S+) (PF|FF)$} $line -> value unit]} {
        set scale [expr {$value * ($unit eq "PF" ? 1e3 : 1.0)}]
      }
    } elseif {$in_caps} {
      set fields [split [string trim $line]]
      if {[llength $fields] == 3} {
        set ground [expr {$ground + [lindex $fields 2]}]
      } elseif {[llength $fields] == 4} {
        set coupled [expr {$coupled + [lindex $fields 3]}]
      }
    }
  }
  close $channel
  if {$scale eq ""} {
    error "no capacitance unit in $spef"
  }
  return $caps
}

if {[catch {
  foreach path [list $odb $grt_spef $spef $setup] {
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
  # generator always writes it beside the set-up.
  set channel [open [file join [file dirname $setup] [file tail $tech_rc_script]] r]
  set rc_text [read $channel]
  close $channel
  eval $rc_text
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  set layer_names {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      dict set layer_names [$layer getNumber] [$layer getName]
    }
  }
  set layer_caps {}
  foreach {line layer cap} [regexp -all -line -inline {^set_layer_rc -layer (\S+) .*-capacitance (\S+)} $rc_text] {
    dict set layer_caps $layer $cap
  }

  set routed {}
  set geometry {}
  set net_lengths {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    set total 0
    set longest 0
    set number 0
    set wire_cap 0.0
    foreach length [drt::route_layer_lengths [$net getWire]] {
      if {[dict exists $layer_names $number]} {
        set name [dict get $layer_names $number]
        incr total $length
        if {$length > $longest} {
          set longest $length
          set layer $name
        }
        if {[dict exists $layer_caps $name]} {
          set wire_cap [expr {$wire_cap + [dict get $layer_caps $name] * $length / $micron}]
        }
      }
      incr number
    }
    dict set net_lengths [$net getName] [expr {double($total) / $micron}]
    if {$total > $min_length_um * $micron} {
      dict set routed [$net getName] $layer
      dict set geometry [$net getName] [sta::capacitance_ui_sta $wire_cap]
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
  set layer_rc [wire_caps]
  estimate_parasitics -placement
  set placement [wire_caps]
  set coupling [spef_coupling $spef $routed]
  if {[dict size $coupling] < [dict size $routed] / 2} {
    error "only [dict size $coupling] of [dict size $routed] long nets found in $spef"
  }

  # With FAULT=1 the global route estimate reads 25% high.
  set net_estimate {}
  set scale 1.0
  if {[info exists ::env(FAULT)] && $::env(FAULT)} {
    set scale 1.25
    puts "fault: global route estimate 25% high"
  }
  dict for {name caps} [spef_coupling $grt_spef $routed] {
    dict set net_estimate $name [sta::capacitance_ui_sta [expr {$scale * ([lindex $caps 0] + [lindex $caps 1])}]]
  }
  set found [dict size $net_estimate]
  if {$found < $required_found * [dict size $routed]} {
    error "only $found of [dict size $routed] long nets have a global route estimate in $grt_spef"
  }
} message]} {
  puts "FAIL net capacitance correlation: $message"
  exit 1
}

# FIGURES
set figures {}
set topology {}
set coupling_shares {}
set coupling_per_um {}
set short_sums {}
dict for {name layer} $routed {
  set reference [expr {[dict exists $extracted $name] ? [dict get $extracted $name] : 0}]
  if {$reference <= 0} {
    puts "FAIL net capacitance correlation: $name has no extracted capacitance in $spef"
    exit 1
  }
  foreach {estimate caps} [list net_estimate $net_estimate layer_rc $layer_rc placement $placement routed_wires $geometry] {
    if {![dict exists $caps $name]} continue
    set error [expr {[dict get $caps $name] / $reference - 1.0}]
    foreach group [list all $layer] {
      dict lappend figures $estimate,$group $error
    }
  }
  set error [expr {[dict get $layer_rc $name] / [dict get $geometry $name] - 1.0}]
  foreach group [list all $layer] {
    dict lappend topology $group $error
  }
  if {[dict exists $coupling $name]} {
    lassign [dict get $coupling $name] ground coupled
    foreach group [list all $layer] {
      dict lappend coupling_shares $group [expr {$coupled / ($ground + $coupled)}]
      dict lappend coupling_per_um $group [expr {$coupled / [dict get $net_lengths $name]}]
    }
  }
}

# Short nets, by routed length, with the per-layer RC estimate
set bins {0 2 5 10 30}
set short {}
dict for {name length} $net_lengths {
  if {$length >= $min_length_um} continue
  set reference [expr {[dict exists $extracted $name] ? [dict get $extracted $name] : 0}]
  if {$reference <= 0} continue
  for {set index [expr {[llength $bins] - 2}]} {$index > 0 && $length < [lindex $bins $index]} {incr index -1} {}
  dict lappend short $index [expr {[dict get $layer_rc $name] / $reference - 1.0}]
  dict set short_sums $index [expr {([dict exists $short_sums $index] ? [dict get $short_sums $index] : 0.0) + [dict get $layer_rc $name] - $reference}]
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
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
  return [list [llength $errors] [expr {double($within) / [llength $errors]}] [expr {$sum / [llength $errors]}] \
    [quantile $errors 0.5] [quantile $errors 0.1] [quantile $errors 0.9]]
}

# REPORT
set report [open $report_file w]
set groups [concat all [lsort [lsort -unique [dict values $routed]]]]
puts $report "estimate against extraction, routed nets over $min_length_um um ($found of [dict size $routed] with a global route stage estimate)"
puts $report "estimate      layer   nets  within 10%   mean error  median error   p10 error   p90 error"
foreach estimate {net_estimate layer_rc placement routed_wires} {
  foreach group $groups {
    if {![dict exists $figures $estimate,$group]} continue
    lassign [summary [dict get $figures $estimate,$group] $tolerance] count share mean median low high
    puts $report [format "%-13s %-5s %6d  %8.1f%%  %+10.1f%%  %+11.1f%%  %+9.1f%%  %+9.1f%%" $estimate $group $count \
      [expr {100 * $share}] [expr {100 * $mean}] [expr {100 * $median}] [expr {100 * $low}] [expr {100 * $high}]]
  }
}

puts $report ""
puts $report "per-layer RC estimate against the routed wires at the same RC, and coupling in the extraction ([dict size $coupling] of [dict size $routed] nets found in the SPEF)"
puts $report "layer   within 10%  median   coupling share p10/p50/p90   coupling fF/um p10/p50/p90"
foreach group $groups {
  lassign [summary [dict get $topology $group] $tolerance] count share mean median
  set line [format "%-5s  %8.1f%%  %+6.1f%%" $group [expr {100 * $share}] [expr {100 * $median}]]
  if {[dict exists $coupling_shares $group]} {
    append line [format "   %5.0f%% %5.0f%% %5.0f%%         %6.3f %6.3f %6.3f" \
      {*}[lmap fraction {0.1 0.5 0.9} {expr {100 * [quantile [dict get $coupling_shares $group] $fraction]}}] \
      {*}[lmap fraction {0.1 0.5 0.9} {quantile [dict get $coupling_per_um $group] $fraction}]]
  }
  puts $report $line
}

puts $report ""
puts $report "per-layer RC estimate of the nets under $min_length_um um"
puts $report "length (um)    nets   error p10  median    p90   excess (fF)"
for {set index 0} {$index < [llength $bins] - 1} {incr index} {
  if {![dict exists $short $index]} continue
  set errors [dict get $short $index]
  puts $report [format "%4s to %-4s %7d  %+8.0f%% %+6.0f%% %+6.0f%%  %10.0f" [lindex $bins $index] [lindex $bins [expr {$index + 1}]] \
    [llength $errors] {*}[lmap fraction {0.1 0.5 0.9} {expr {100 * [quantile $errors $fraction]}}] \
    [expr {1e15 * [dict get $short_sums $index]}]]
}
close $report
puts [exec cat $report_file]

# VERDICT
# The global route stage estimate is judged over all nets and on each layer.
lassign [summary [dict get $figures net_estimate,all] $tolerance] count share
set worst_layer ""
set failed [expr {$share < $required_share}]
foreach layer [lsort -unique [dict values $routed]] {
  if {![dict exists $figures net_estimate,$layer]} continue
  lassign [summary [dict get $figures net_estimate,$layer] $tolerance] layer_count layer_share
  if {$worst_layer eq "" || $layer_share < $worst_share} {
    lassign [list $layer $layer_count $layer_share] worst_layer worst_count worst_share
  }
  if {$layer_share < $required_share} {
    set failed 1
  }
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "%s net capacitance correlation: global route stage estimate within %.0f%% of extracted for %.1f%% of %d routed nets over %.0f um, worst layer %s %.1f%% of %d (required %.0f%% overall and on each layer)" \
  $verdict [expr {100 * $tolerance}] [expr {100 * $share}] $count $min_length_um \
  $worst_layer [expr {100 * $worst_share}] $worst_count [expr {100 * $required_share}]]
exit [expr {$failed ? 1 : 0}]
