source $::env(TECH_SETUP)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/common.tcl
set block_dir $::env(BLOCK_DIR)
set start_time [clock seconds]

# DATABASE
# The global routes are stored in the database with the guides beside it.
read_db $block_dir/5_1_grt.odb
if {![grt::have_routes]} {
  read_guides $block_dir/5_1_grt.guide
}
set signal_layers $tech_min_routing_layer-$tech_max_routing_layer
set_routing_layers -signal $signal_layers -clock $clock_routing_layers

# DETAILED ROUTE
# The router stops after 30 rounds of repair at most, so that the stage
# ends in bounded time on a congested layout; it stops earlier once clean.
# ROUTE_ITERATIONS lowers the bound for a run that only needs a routed
# database to test the later stages on.
set route_iterations 30
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
detailed_route \
  -output_drc $block_dir/5_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $route_iterations \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
write_db $block_dir/5_route.odb

# REPORT
# Routed lengths per layer, indexed by the technology's layer number.
set tech [ord::get_db_tech]
set layer_names {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    dict set layer_names [$layer getNumber] [$layer getName]
  }
}
set lengths {}
set total 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set number 0
  foreach length [drt::route_layer_lengths [$net getWire]] {
    if {$length && [dict exists $layer_names $number]} {
      dict incr lengths [dict get $layer_names $number] $length
      incr total $length
    }
    incr number
  }
}
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set report [open $block_dir/5_route.rpt w]
set drt_time [expr {[clock seconds] - $start_time}]
puts $report [format "detailed route: %s violations, wire length %.0f um, %s s" $violations [expr {double($total) / $micron}] $drt_time]
dict for {layer length} $lengths {
  puts $report [format "  %-4s %10.0f um" $layer [expr {double($length) / $micron}]]
}
close $report

# Remaining violations do not stop the flow: the sign-off run judges the
# routed layout, and its DRC and routing checks list them.
puts "route: $violations routing violations, see $block_dir/5_route_drc.rpt"

