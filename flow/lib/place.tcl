source $::env(TECH_SETUP)
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/common.tcl
set block_dir $::env(BLOCK_DIR)
set report_dir $block_dir/reports
file mkdir $report_dir

proc stage_time {label} {
  global stage_start
  set now [clock seconds]
  puts [format "place: %s took %d s" $label [expr {$now - $stage_start}]]
  set stage_start $now
}
set stage_start [clock seconds]

# VIEWS
read_db $block_dir/2_floorplan.odb
read_libraries
read_constraints place
source $tech_rc_script
set_dont_use $tech_dont_use

# Signals stay on M1 to M7. M8 and M9 carry only the power mesh.
set_routing_layers -signal $tech_min_routing_layer-$tech_max_routing_layer \
  -clock $tech_min_clock_layer-$tech_max_routing_layer

# Block settings for this stage, if any
set place_density 0.60
set place_padding 0
set place_from_seats 0
if {[file exists flow/$::env(BLOCK)/place.tcl]} {
  source flow/$::env(BLOCK)/place.tcl
}

stage_time "set-up"

# GLOBAL PLACEMENT
# CI stops after this step and checks constraints, macros and supplies, none
# of which depends on the timing-driven rounds that take most of its time, so
# CI places without them.
# Routability rounds inflate cells where the router's estimate overflows;
# without them the macro channels overflowed at global route.
set timing_driven -timing_driven
set routability_driven -routability_driven
if {[info exists ::env(PLACE_GLOBAL_ONLY)]} {
  set timing_driven {}
  set routability_driven {}
}
# Seats given by the floorplan are kept as the starting point. Global
# placement starts only placed cells from their location, so the seated
# cells are marked placed here, after the floorplan's power grid check.
set initial_place {}
if {$place_from_seats} {
  set initial_place -skip_initial_place
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed] && ![$inst isPlaced]} {
      $inst setPlacementStatus PLACED
    }
  }
}
global_placement {*}$timing_driven {*}$routability_driven {*}$initial_place -density $place_density \
  -pad_left $place_padding -pad_right $place_padding
stage_time "global placement"

# SCAN CHAINS
# Chains are stitched by location once the flops have a place.
if {[file exists flow/lib/scan_stitch.tcl]} {
  source flow/lib/scan_stitch.tcl
}
global_connect

# SPARE CELLS
# The groups come after the scan stitch, so that no spare joins a chain, and
# their places depend only on the floorplan, so that CI's placement has the
# release's groups.
set spare_plan [file exists flow/$::env(BLOCK)/spares.tcl]
if {$spare_plan} {
  source flow/lib/spares.tcl
}

# CI stops here and checks this database. It is legalized first, so that
# every cell's supply pins meet the rails when the supply check traces them.
if {[info exists ::env(PLACE_GLOBAL_ONLY)]} {
  if {$spare_plan} {
    insert_spares $report_dir/3_1_gplace_spares.rpt
    global_connect
  }
  detailed_placement
  if {$spare_plan} {
    fix_spares
  }
  global_connect
  write_db $block_dir/3_1_gplace.odb
  exit
}
write_db $block_dir/3_1_gplace.odb

# TIE CELLS
repair_tie_fanout [join $tech_tie_low /]
repair_tie_fanout [join $tech_tie_high /]

# The spares' own ties are made after the design's ties are repaired, which
# would otherwise give each tied pin a tie cell of its own.
if {$spare_plan} {
  insert_spares $report_dir/3_place_spares.rpt
  global_connect
  stage_time "spare cells"
}

# REPAIR
# The resizer leaves nets under case analysis alone, so the scan enable would
# reach every flop unbuffered. The functional case analysis of the test
# controls is lifted for port buffering and design repair, and set again.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 $test_controls
stage_time "repair_design"

# The stage margin from the technology set-up is in the SDC's setup
# uncertainty, so repair_timing works against the margined slack.
repair_timing -setup -repair_tns 100
stage_time "repair_timing"

# DETAILED PLACEMENT
# Cells added by repair get their supplies here.
global_connect
detailed_placement
if {$spare_plan} {
  fix_spares
}
optimize_mirroring
check_placement
stage_time "detailed placement"

# REPORTS
estimate_parasitics -placement
report_tns -digits 1 > $report_dir/3_place_timing.rpt
report_wns -digits 1 >> $report_dir/3_place_timing.rpt
report_checks -scenes SS -path_delay max -path_group core_clk -group_path_count 10 \
  -format summary >> $report_dir/3_place_timing.rpt
report_checks -scenes SS -path_delay max -sort_by_slack -group_path_count 10 -format end \
  >> $report_dir/3_place_timing.rpt
report_checks -scenes SS -path_delay max -path_group core_clk -group_path_count 3 \
  -fields {capacitance slew fanout} -digits 1 >> $report_dir/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/3_place_drv.rpt
tee -file $report_dir/3_place_area.rpt {report_design_area}
check_setup -verbose -unconstrained_endpoints > $report_dir/3_place_unconstrained.rpt

write_db $block_dir/3_place.odb
write_def $block_dir/3_place.def

# PICTURE
# The picture is for reading; a failure to draw it is reported and does not
# stop the stage.
if {[catch {exec openroad -python -no_splash -exit scripts/layout_image.py --blockages \
  $block_dir/3_place.odb $report_dir/3_place.png >@ stdout 2>@ stderr} message]} {
  puts "place: placement picture not drawn: $message"
}

# CONGESTION ESTIMATE
# Global routing on the placed database, allowed to overflow, gives the
# congestion figure. Nothing of it is kept. The unbuffered clock nets are
# left to the tree, and three rip-up rounds are enough for an estimate.
set_global_routing_layer_adjustment $tech_min_routing_layer-$tech_max_routing_layer 0.25
tee -file $report_dir/3_place_congestion.rpt [list global_route -allow_congestion \
  -congestion_iterations 3 -skip_large_fanout_nets 500 \
  -congestion_report_file $report_dir/3_place_congestion.markers -verbose]
stage_time "congestion estimate"
