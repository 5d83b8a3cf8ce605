source $::env(TECH_SETUP)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/common.tcl
set block_dir $::env(BLOCK_DIR)
set start_time [clock seconds]

# ROUNDS
# Round 1 repairs the routed database (5_route.odb) into 5_3_eco.odb. Round
# 2 (ECO_ROUND=2) repairs 5_3_eco.odb into 5_4_eco.odb, reading round 1's
# extraction of it; it repairs only if that extraction still shows a setup
# or hold miss, or round 1 left routing violations, and otherwise keeps the
# database as it is. Both time the functional mode. Round 3 (ECO_ROUND=3)
# does the same on 5_4_eco.odb into 5_5_eco.odb with the shift mode's
# constraints alone, whose hold the functional rounds do not time: inputs
# at the tester's mean arrival and paths across the two trees.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_mode func
if {$eco_round == 1} {
  set eco_input $block_dir/5_route.odb
  set eco_name 5_3_eco
} elseif {$eco_round == 2} {
  set eco_input $block_dir/5_3_eco.odb
  set eco_name 5_4_eco
} elseif {$eco_round == 3} {
  set eco_input $block_dir/5_4_eco.odb
  set eco_name 5_5_eco
  set eco_mode shift
} else {
  error "eco: no round $eco_round"
}

# EXTRACTION SESSION
# extract_parasitics drops the router's patches from the database it runs
# on, so the routed database is extracted in a session of its own, and the
# repair session reads only its SPEF.
if {[info exists ::env(ECO_SPEF)]} {
  read_db $eco_input
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $tech_platform_dir/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
}

# DATABASE AND VIEWS
# The fast corner's libraries are read first. The FF views of the RVT XOR2,
# XNOR2 and HAxp5 cells have a timing group that the SS views lack
# (STA-1111), and read after SS it is dropped. On run10 that read the hold
# of u_act_cost.g_plane[0].sum23[1][5] 5.1 ps better at FF than sign-off.
read_db $eco_input
read_libraries {FF SS}
set ::clock_tree_built 1
if {$eco_mode eq "shift"} {
  set ::flow_setup_margin_ps 0
  read_sdc constraints/shift.sdc
} else {
  read_constraints global_route
}
source $tech_rc_script
set_dont_use $tech_dont_use
set block [ord::get_db_block]
set signal_layers $tech_min_routing_layer-$tech_max_routing_layer
set_routing_layers -signal $signal_layers -clock $clock_routing_layers

# EXTRACTED TIMING
# Each corner reads the same parasitics, as at the finish stage.
proc timing_figures {} {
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

if {$eco_round == 1} {
  set before_spef $block_dir/5_3_eco_before.spef
  file delete $before_spef
  exec env ECO_SPEF=$before_spef openroad -no_splash -threads $::env(THREADS) -exit flow/lib/eco.tcl \
    >& $block_dir/logs/5_3_eco_extract.log
  if {![file exists $before_spef]} {
    error "eco: the extraction session wrote no $before_spef, see $block_dir/logs/5_3_eco_extract.log"
  }
} else {
  # The round before extracted its database right after writing it.
  set before_spef [file rootname $eco_input]_after.spef
  if {![file exists $before_spef]} {
    error "eco: no extraction of $eco_input ($before_spef)"
  }
}
foreach corner {SS FF} {
  read_spef -corner $corner $before_spef
}
set before [timing_figures]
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

set report [open $block_dir/$eco_name.rpt w]
puts $report "round $eco_round, $eco_mode mode"
puts $report [timing_line "before the ECO" $before]

# ECO_REPAIR=0 keeps the routed database as it is, for a pass that must
# reach sign-off before the repair's detailed route would end. Its misses
# then stand in the sign-off run.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
if {!$repair} {
  puts $report "repair left out (ECO_REPAIR=0), the routed database is kept"
  close $report
  write_db $block_dir/$eco_name.odb
  exit
}
# The shift mode's tester arrival is one reference pin for all corners in a
# session that loads two: on run8 it sat 12 ps later at FF than the pin that
# sign-off, one corner at a time, takes, so reg_addr[2]'s shift hold read
# +6.4 ps here and -4.4 ps at sign-off. The shift round keeps the tree
# stage's 15 ps of hold margin for that.
set eco_hold_goal_ps [expr {$eco_mode eq "shift" ? $clock_hold_margin_ps : 5}]

# The functional rounds aim at 5 ps of hold and repair to 7 ps, because a
# round's own routes change the coupling of the nets beside them. On run10
# round 2 lifted its five endpoints under 5 ps to 15 ps and more, while
# u_decide.satd_rgb_local[9], left at 5.1 ps, read 4.6 ps after extraction.
set eco_hold_margin_ps [expr {$eco_mode eq "shift" ? $clock_hold_margin_ps : 7}]

# A round also routes again when the round before left routing violations.
# On run9, round 1's router stopped on a pin without access (DRT-1231), and
# its second and third routes in the same session stalled at 1,148
# violations, while round 2's first route in a new session found 175 and
# cleared them in two passes.
set input_violations 0
if {$eco_round > 1} {
  set input_drc [file rootname $eco_input]_drc.rpt
  if {![file exists $input_drc]} {
    error "eco: no routing report of $eco_input ($input_drc)"
  }
  set channel [open $input_drc r]
  set input_violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts $report "routing violations in the input: $input_violations"
}
if {$eco_round > 1 && $setup_wns >= 0 && $hold_wns >= $eco_hold_goal_ps && !$input_violations} {
  puts $report "round $eco_round: no setup or hold miss left, the database is kept"
  close $report
  write_db $block_dir/$eco_name.odb
  file copy -force $before_spef $block_dir/${eco_name}_after.spef
  file copy -force $input_drc $block_dir/${eco_name}_drc.rpt
  exit
}

# REPAIR
# Slew and capacitance first: routed detours leave long nets that the
# global route's estimate did not see. Then setup, on the worst fifth of
# its endpoints as at the earlier stages and for at most 3,000 moves, so
# that the stage ends in bounded time; then hold. All read the extracted
# parasitics.
set original [placement_state]
# Run7's ECO left one pin 1.9 ps over the 320 ps slew limit and setup
# 0.7 ps short, each read again by sign-off's own extraction: slew and
# capacitance are repaired with 5% to spare and setup with 3 ps, so that
# the sign-off reading does not fall on the limit.
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
if {$setup_wns < 3} {
  repair_timing -setup -setup_margin 3 -repair_tns 20 -max_iterations 3000
}
# The block is signed off flat on extracted parasitics, with no top level to
# lose hold to, so the functional rounds keep 5 ps of hold over the sign-off
# uncertainty, not the tree stage's 15 ps, which also allows for the routes
# to come (the shift round's 15 ps is explained above). On
# run6's routed database the 15 ps margin took 1,088 hold buffers, and their
# neighbors' routes with them.
repair_timing -hold -hold_margin $eco_hold_margin_ps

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
set changed_insts {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $original $name] && [dict get $original $name] eq $now} continue
  incr changed_cells
  dict set changed_insts $name 1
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
# NEIGHBORS
# A new cell beside an untouched one can leave the old cell's pin without an
# access point, and the router then stops (DRT-1231), as on run6's first
# ECO. The nets of every cell that abuts a new, resized or moved cell in
# its row are routed again too.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set neighbors 0
foreach name [dict keys $changed_insts] {
  set box [[$block findInst $name] getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x0 x1 other
    if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} continue
    if {[dict exists $changed_insts [$other getName]]} continue
    incr neighbors
    # A neighbor's clock net keeps its route, so that the tree's wiring
    # stays as it was timed before the ECO (run7's sign-off found 11 clock
    # pins at 261 ps of slew after its ECO; the cause is not yet traced). A
    # clock pin left without access is handled below.
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set changed [$net getName] $net
    }
  }
}

foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts [format "eco: %d cells new, resized or moved, %d removed, %d neighbors, %d nets rerouted" \
  $changed_cells $removed_cells $neighbors [dict size $changed]]

# The repair round has the detailed route stage's bound of 30 rounds;
# ECO_ROUTE_ITERATIONS lowers it for a pass short of time.
set route_iterations 30
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ECO_ROUTE_ITERATIONS)
}
# Should a pin still lack an access point, the router names it in the
# stage log (the Makefile's tee). Its net loses its wires and the route is
# tried again, up to three times.
set attempts 0
while {[catch {
  detailed_route \
    -output_drc $block_dir/${eco_name}_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter $route_iterations \
    -verbose 1
} message]} {
  incr attempts
  set log [open $block_dir/logs/$eco_name.log r]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$attempts > 3 || ![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  set pin_name [lindex $pins end]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ ""} $pin_name]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: detailed route failed on $pin_name, which names no connected pin"
  }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: $pin_name had no access point; its net is routed again (attempt [expr {$attempts + 1}])"
}
set violations [drt::detailed_route_num_drvs]

# VIOLATIONS LEFT
# On run7 the ECO's route fell to 123 violations in five rounds and then
# stalled for the other 25, clustered on a few nets. Once, the nets that
# the router's report names lose their wires and are routed again on
# their guides, with the rest of the block fixed around them.
set retry_line "detailed route retry: not needed"
if {$violations > 0} {
  set channel [open $block_dir/${eco_name}_drc.rpt r]
  set drc_text [read $channel]
  close $channel
  set retry_nets {}
  foreach {whole name} [regexp -all -inline -line {net:(\S+)} $drc_text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set retry_nets [$net getName] $net
  }
  file copy -force $block_dir/${eco_name}_drc.rpt $block_dir/${eco_name}_drc_first.rpt
}
if {$violations > 0 && ![dict size $retry_nets]} {
  set retry_line "detailed route retry: left out, the report names no signal net in $violations violations"
} elseif {$violations > 0} {
  global_route -start_incremental
  foreach net [dict values $retry_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set first_violations $violations
  detailed_route \
    -output_drc $block_dir/${eco_name}_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter $route_iterations \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set retry_line [format "detailed route retry: %d nets named in %d violations routed again, %d violations left" \
    [dict size $retry_nets] $first_violations $violations]
  puts "eco: $retry_line"
}

# The database is written before the extraction below drops its patches.
write_db $block_dir/$eco_name.odb
define_process_corner -ext_model_index 0 X
read_extracted_parasitics $block_dir/${eco_name}_after.spef
set after [timing_figures]
puts "eco: [timing_line {after the ECO, extracted} $after]"
puts $report [format "%d cells new, resized or moved, %d removed, %d nets rerouted" \
  $changed_cells $removed_cells [dict size $changed]]
puts $report [timing_line "after the ECO" $after]
puts $report $retry_line
puts $report "detailed route: $violations violations, [expr {[clock seconds] - $start_time}] s"
close $report

puts "eco: $violations routing violations, see $block_dir/${eco_name}_drc.rpt"

