source $::env(TECH_SETUP)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/common.tcl
set block_dir $::env(BLOCK_DIR)
set start_time [clock seconds]

# DATABASE AND VIEWS
read_db $block_dir/5_route.odb
read_libraries
set ::clock_tree_built 1
read_constraints global_route
source $tech_rc_script
set_dont_use $tech_dont_use
set block [ord::get_db_block]
set signal_layers $tech_min_routing_layer-$tech_max_routing_layer
set_routing_layers -signal $signal_layers -clock $clock_routing_layers

# EXTRACTED TIMING
# The routed database is extracted as at the finish stage, and each corner
# reads the same parasitics.
define_process_corner -ext_model_index 0 X
proc extracted_timing {spef} {
  read_extracted_parasitics $spef
  set figures {}
  foreach side {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  }
  return $figures
}

proc timing_line {label figures} {
  return [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label {*}$figures]
}

set before [extracted_timing $block_dir/5_3_eco_before.spef]
puts "eco: [timing_line {routed, extracted} $before]"
lassign $before setup_wns setup_tns hold_wns hold_tns

# PLACEMENT BEFORE THE REPAIR
proc placement_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

set report [open $block_dir/5_3_eco.rpt w]
puts $report [timing_line "before the ECO" $before]

# ECO_REPAIR=0 keeps the routed database as it is, for a pass that must
# reach sign-off before the repair's detailed route would end. Its misses
# then stand in the sign-off run.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
if {!$repair || ($setup_wns >= 0 && $hold_wns >= 0)} {
  puts $report [expr {$repair ? "no violation, the routed database is kept" : "repair left out (ECO_REPAIR=0), the routed database is kept"}]
  close $report
  write_db $block_dir/5_3_eco.odb
  exit
}

# REPAIR
# Setup first, on the worst fifth of its endpoints as at the earlier stages
# and for at most 3,000 moves, so that the stage ends in bounded time; then
# hold with the tree stage's margin. Both read the extracted parasitics.
set original [placement_state]
global_route -start_incremental
if {$setup_wns < 0} {
  repair_timing -setup -repair_tns 20 -max_iterations 3000
}
repair_timing -hold -hold_margin $clock_hold_margin_ps

# Cells that the repair left alone are locked while the new and resized
# ones are legalized, so that only those move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] &&
      [lindex [dict get $original $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTES OF THE CHANGED NETS
# Each net on a new, resized or moved cell loses its detailed route, and
# the incremental global route gives it new guides.
set changed {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $original $name] && [dict get $original $name] eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] $net
  }
}
set removed_cells 0
foreach name [dict keys $original] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts [format "eco: %d cells new, resized or moved, %d removed, %d nets rerouted" \
  $changed_cells $removed_cells [dict size $changed]]

# The repair round has the detailed route stage's bound on its rounds.
set route_iterations 30
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
detailed_route \
  -output_drc $block_dir/5_3_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $route_iterations \
  -verbose 1
set violations [drt::detailed_route_num_drvs]

set after [extracted_timing $block_dir/5_3_eco_after.spef]
puts "eco: [timing_line {after the ECO, extracted} $after]"
puts $report [format "%d cells new, resized or moved, %d removed, %d nets rerouted" \
  $changed_cells $removed_cells [dict size $changed]]
puts $report [timing_line "after the ECO" $after]
puts $report "detailed route: $violations violations, [expr {[clock seconds] - $start_time}] s"
close $report
write_db $block_dir/5_3_eco.odb

puts "eco: $violations routing violations, see $block_dir/5_3_eco_drc.rpt"

