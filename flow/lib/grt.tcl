source $::env(TECH_SETUP)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/common.tcl
set block_dir $::env(BLOCK_DIR)
set start_time [clock seconds]

# DATABASE AND VIEWS
read_db $block_dir/4_cts.odb
read_libraries
set ::clock_tree_built 1
read_constraints global_route
source $tech_rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $tech_dont_use

# LAYERS
# Signals stay on M2 to M7, with M1 for pin access only. M8 and M9 carry
# the power mesh.
set signal_layers $tech_min_routing_layer-$tech_max_routing_layer
set_routing_layers -signal $signal_layers -clock $clock_routing_layers

# M2 and M3 keep a quarter of their tracks for pin access. Over the macros,
# which block M1 to M4, M6 is the only horizontal layer, and every
# east-west net across the macro columns takes it: M4 to M7 keep 15%. At
# 0.25 on every layer the router was still removing overflow after 16 of
# its 30 rounds and 40 minutes on run4's tree database.
set_global_routing_layer_adjustment $tech_min_routing_layer-M3 0.25
set_global_routing_layer_adjustment M4-$tech_max_routing_layer 0.15

# CLOCK NET RULES
# The tree builder gives clock nets a double-spacing rule. On run4's tree
# database the router, with those rules, had not removed its overflow after
# 30 rounds (about 50 minutes) and began dropping them itself, so the clock
# nets route with the default rule.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "route: $released nets back on the default rule"

# GLOBAL ROUTE
# Ten rounds of overflow removal at most; what is left is reported below.
set congestion_report $block_dir/5_1_grt_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -congestion_iterations 10 -allow_congestion -verbose

# The congestion report lists one entry for each overflowed edge range.
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report r]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# REPAIR WITH ROUTED ESTIMATES
# Only on a clean global route: on run4's congested one (1,435 overflowed
# edges) the incremental reroute after repair_design's 157 buffers had not
# ended after 20 minutes. Slew and capacitance misses are then left to the
# ECO stage and sign-off.
if {![overflow_count $congestion_report]} {
  estimate_parasitics -global_routing
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  check_placement
}

# Setup is not repaired here: on the full-size block the pass took 25
# minutes for 60 ps. It is repaired on the extracted routed database by the
# ECO stage.

# Hold was repaired at the tree stage and is not repaired here. A hold pass
# on routed estimates showed no progress in 26 minutes on the full-size
# block, and one on placement estimates crashed the incremental global
# route that followed it (signal 11 in the router's dirty-net callback).
# What routing takes from hold is mended on the routed database by the ECO
# stage.

# ANTENNAS
# ASAP7's technology LEF has no antenna rules, so this only runs on a kit with them.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0 && [$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
if {$antenna_rules} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement
}

# CONGESTION
set overflow [overflow_count $congestion_report]
estimate_parasitics -global_routing
set grt_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set grt_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set grt_summary [format "global route: overflow %d, setup WNS %.1f ps, hold WNS %.1f ps" $overflow $grt_setup $grt_hold]
puts "route: $grt_summary"

write_guides $block_dir/5_1_grt.guide
write_db $block_dir/5_1_grt.odb

# The congestion picture is for reading before detailed routing; a failure
# to draw it is reported and does not stop the stage.
if {[ord::openroad_gui_compiled]} {
  set ::env(QT_QPA_PLATFORM) offscreen
  if {[catch {
    gui::show "
      gui::set_display_controls {Nets/*} visible false
      gui::set_display_controls {Instances/StdCells/*} visible false
      gui::set_display_controls {Heat Maps/Routing Congestion} visible true
      gui::set_heatmap Routing ShowLegend 1
      save_image -width 1600 $block_dir/5_1_grt_congestion.png
      gui::hide
    " false
  } message]} {
    puts "route: congestion picture not drawn: $message"
  }
}

set channel [open $block_dir/5_1_grt.rpt w]
puts $channel "$grt_summary, [expr {[clock seconds] - $start_time}] s"
close $channel

# Overflow does not stop the flow, so that a congested pass still reaches
# sign-off with its misses listed; the figure stands in the stage report.
if {$overflow} {
  puts "route: $overflow overflowed edge ranges after global route, see $congestion_report"
}
