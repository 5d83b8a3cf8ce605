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

# ROUTE SESSION
# The repair session writes the database it has placed and routed globally,
# and each detailed route runs on it in a session of its own. A router that
# stops on an error keeps the aborted run's violations in its session: on
# release1 every later route in that session ended on the 271 violations of
# the aborted pass, with a DRC report that a reroute of the 146 nets it
# named left byte for byte the same, while round 2's new session on the
# same database found 197, its own changes' share, and cleared them. Run7
# and run9 had stalled after the same error.
if {[info exists ::env(ECO_ROUTE)]} {
  read_db $::env(ECO_ROUTE)
  set_routing_layers -signal $tech_min_routing_layer-$tech_max_routing_layer -clock $clock_routing_layers

  # The repair round has the detailed route stage's bound of 30 rounds;
  # ECO_ROUTE_ITERATIONS lowers it for a pass short of time.
  set route_iterations 30
  if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
    set route_iterations $::env(ECO_ROUTE_ITERATIONS)
  }
  detailed_route \
    -output_drc $block_dir/${eco_name}_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter $route_iterations \
    -verbose 1

  # The database is written before the extraction drops its patches.
  write_db $block_dir/$eco_name.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $tech_platform_dir/rcx_patterns.rules
  write_spef $block_dir/${eco_name}_after.spef
  exit
}

# DATABASE AND VIEWS
# The fast corner's libraries are read first. The FF views of the RVT XOR2,
# XNOR2 and HAxp5 cells have a timing group that the SS views lack
# (STA-1111), and read after SS it is dropped. On run10 that read the hold
# of u_act_cost.g_plane[0].sum23[1][5] 5.1 ps better at FF than sign-off.
# The shift round loads the fast corner alone, where shift hold binds
# (release1's sign-off: +3.49 ps at FF, +7.70 ps at SS). One session's input
# delays name one reference register for all of its corners, while sign-off
# picks that register at each corner on its own: with SS loaded too, the
# shift hold of reg_wdata[7] read 2.0 ps high at FF on release1's final
# database.
set eco_corners [expr {$eco_mode eq "shift" ? {FF} : {FF SS}}]
read_db $eco_input
read_libraries $eco_corners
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
foreach corner $eco_corners {
  read_spef -corner $corner $before_spef
}

# CONSTRAINTS
# The SDC is read after the parasitics, as sign-off reads it, because the
# tester's and the ports' reference registers are chosen from the clock
# arrivals when it is read. Read before them, the shift round chose its
# reference 4.5 ps late at FF on release1's final database.
set ::clock_tree_built 1
read_constraints routed $eco_mode

set before [timing_figures]
puts "eco: [timing_line {routed, extracted} $before]"
lassign $before setup_wns setup_tns hold_wns hold_tns

# SIGNAL LOADS OVER A SLEW
# Input pins of signal nets whose slew on the session's parasitics exceeds
# the bound, by net.
proc slow_loads_ps {bound_ps} {
  set loads {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $bound_ps} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
    dict lappend loads $net $pin
  }
  return $loads
}
set eco_slew_buffer BUFx4_ASAP7_75t_R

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
# A round aims at 5 ps of hold and repairs to 7 ps, because its own routes
# change the coupling of the nets beside them. On run10 round 2 lifted its
# five endpoints under 5 ps to 15 ps and more, while
# u_decide.satd_rgb_local[9], left at 5.1 ps, read 4.6 ps after extraction.
# The shift round now reads sign-off's figure (see the constraints above),
# so it needs no more than the functional rounds.
set eco_hold_goal_ps 5
set eco_hold_margin_ps 7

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
# Signal slew is held to 288 ps, 10% under the kit's 320 ps limit, for
# every repair of the round. repair_design finds a net from its extracted
# slew but buffers it against its own Steiner estimate, which reads low on
# a routed detour: on release1 net13941 (place13941 to _112316_/B2) was
# found at 312.1 ps and estimated at 300.6 ps, under the 304 ps that a 5%
# slew margin gave, so it was left alone and reached sign-off at 312.1 ps.
# Against 288 ps it gets a repeater. The 32 ps cover that estimate's 4% and
# leave about 20 ps over the round's own reroutes.
set eco_slew_goal_ps 288

# A round also repairs when a load is over the slew goal. Release11b's round
# 2 kept its input with two loads at 335 and 308 ps.
set slow_load_count 0
dict for {net loads} [slow_loads_ps $eco_slew_goal_ps] {
  incr slow_load_count [llength $loads]
}
puts $report "loads over the $eco_slew_goal_ps ps slew goal: $slow_load_count"

# CLOCK SINKS OVER THE SLEW LIMIT
# Register clock pins over the tree's sink limit on the extraction, at the
# slower of the round's corners (SS). On release13's first pass the global
# route stage had split 19 predictor registers spread over 96 um from their
# leaf, and two bank read registers at the far end read 61.2 ps at TT at
# sign-off, against 60 ps. The shift round, at FF alone, does not look.
set slow_sinks {}
if {$eco_mode eq "func"} {
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_sink_slew_ps} {
      lappend slow_sinks $pin
    }
  }
}
puts $report "register clock pins over $clock_sink_slew_ps ps at SS: [llength $slow_sinks]"

# EARLY PORT REGISTERS
# The tree stage balances the port registers on its own estimate of the
# clock wires, and routing moves some of them. On release14 the two SRAM
# read registers that end scan chains on clknet_leaf_83, left within 20 ps
# by the tree stage, were 34 ps before core_clk's mean at SS once routed,
# against the specification's 30 ps. A port register more than 25 ps early
# at a corner of the round gets a clock buffer of its own, shared with the
# early ones of its leaf, which delays it by one buffer and leaves the rest
# of the leaf as it was.
set early_ports {}
if {$eco_mode eq "func"} {
  set port_bound_ps [expr {$port_register_spread_ps - 5}]
  dict for {pin offset} [port_register_offsets [port_register_cells $port_register_inputs $port_register_outputs]] {
    if {$offset < -$port_bound_ps && $pin ni $slow_sinks} {
      lappend early_ports $pin
    }
  }
  puts $report "port register clock pins over $port_bound_ps ps early: [llength $early_ports]"
}
if {$eco_round > 1 && $setup_wns >= 0 && $hold_wns >= $eco_hold_goal_ps && !$input_violations && !$slow_load_count &&
    ![llength $slow_sinks] && ![llength $early_ports]} {
  puts $report "round $eco_round: no setup, hold, slew or port register miss left, the database is kept"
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

# Capacitance is repaired with 5% to spare and setup with 3 ps, so that the
# sign-off reading does not fall on the limit (run7 left setup 0.7 ps short).
set_max_transition $eco_slew_goal_ps [current_design]
global_route -start_incremental
repair_design -cap_margin 5

# LOADS OVER THE SLEW GOAL
# Some nets read under the goal on repair_design's estimate and well over it
# extracted. On release11b two nets from the engine's input multiplexer to
# the engine, about 144 um from one BUFx3, read 335 and 308 ps extracted,
# were left alone, and failed sign-off's 320 ps. Each load still over the
# goal on the extracted parasitics gets a buffer of its own, placed halfway
# along the line from its driver. Nets that repair_design changed have lost
# their extracted parasitics and read low here, so only those it left alone
# are taken.
set slow_loads [slow_loads_ps $eco_slew_goal_ps]
set units [$block getDbUnitsPerMicron]
set slew_buffers 0
# The mean place of a set of pins, in database units.
proc pin_centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / double([llength $pins])}]
    set sum_y [expr {$sum_y + $y / double([llength $pins])}]
  }
  return [list $sum_x $sum_y]
}

# A buffer of the given cell at the location (um) that drives the loads,
# named as given. With one load the resizer takes the net from the pin.
proc buffer_loads {cell loads location buffer_name net_name} {
  set options [list -buffer_cell $cell -load_pins $loads -location $location \
    -buffer_name $buffer_name -net_name $net_name]
  if {[llength $loads] > 1} {
    lappend options -net [get_nets -of_objects [lindex $loads 0]]
  }
  return [insert_buffer {*}$options]
}

dict for {net loads} $slow_loads {
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} continue
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
  lassign [pin_centre $loads] x1 y1
  set location [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]]
  set buffer [buffer_loads $eco_slew_buffer $loads $location eco_slew_$slew_buffers eco_slew_net_$slew_buffers]
  puts [format "eco: %s, %d loads over the slew goal, buffered by %s at (%.1f, %.1f)" [get_full_name $net] [llength $loads] \
    [get_full_name $buffer] {*}$location]
  incr slew_buffers
}

# Those registers get a buffer of their own at their centre, inserted by
# the resizer on their leaf net, so that the far end of the leaf carries
# one buffer input instead of the registers. Their clock then comes one
# buffer later, and the repairs below time it so.
set sink_buffers 0
set by_leaf {}
foreach pin $slow_sinks {
  dict lappend by_leaf [get_full_name [get_nets -of_objects $pin]] $pin
}
# A leaf's slow pins are split by halves along the longer side of their
# spread until each group holds at most six, and each group gets a BUFx4 at
# its centre, or a BUFx12f where a pin lies over 10 um from that centre. On
# release14 one leaf had 32 slow pins over 67 by 92 um:
# one BUFx4 left them at 126 ps at sign-off, and one BUFx12f at 141 ps. A
# leaf that a round has already buffered has its buffer resized instead.
proc pin_groups {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >
                  [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 2 : 1}]
  set ordered [lsort -integer -command [list apply {{axis first second} {
    expr {[lindex [[sta::sta_to_db_pin $first] getAvgXY] $axis] - [lindex [[sta::sta_to_db_pin $second] getAvgXY] $axis]}
  }} $axis] $pins]
  set half [expr {[llength $ordered] / 2}]
  return [concat [pin_groups [lrange $ordered 0 $half-1] $limit] [pin_groups [lrange $ordered $half end] $limit]]
}

dict for {name all_pins} $by_leaf {
  set leaf_driver [[[sta::sta_to_db_pin [lindex $all_pins 0]] getNet] getFirstOutput]
  if {$leaf_driver ne "NULL" && [string match eco_clkbuf_* [[$leaf_driver getInst] getName]]} {
    set inst [$leaf_driver getInst]
    if {[[$inst getMaster] getName] ne [lindex $clock_tree_buffers end]} {
      replace_cell [$inst getName] [lindex $clock_tree_buffers end]
      puts [format "eco: %s, %d register clock pins over %d ps, %s now %s" $name [llength $all_pins] \
        $clock_sink_slew_ps [$inst getName] [lindex $clock_tree_buffers end]]
    }
    continue
  }
  foreach pins [pin_groups $all_pins 6] {
    lassign [pin_centre $pins] sum_x sum_y
    set location [list [expr {$sum_x / $units}] [expr {$sum_y / $units}]]
    set span 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set span [expr {max($span, abs($x - $sum_x) + abs($y - $sum_y))}]
    }
    set cell [lindex $clock_tree_buffers [expr {$span > 10.0 * $units ? [llength $clock_tree_buffers] - 1 : 0}]]
    set buffer [buffer_loads $cell $pins $location eco_clkbuf_$sink_buffers eco_clknet_$sink_buffers]
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    puts [format "eco: %s, %d register clock pins over %d ps, buffered by %s at (%.1f, %.1f)" $name [llength $pins] \
      $clock_sink_slew_ps [get_full_name $buffer] {*}$location]
    incr sink_buffers
  }
}

set by_leaf {}
foreach pin $early_ports {
  dict lappend by_leaf [get_full_name [get_nets -of_objects $pin]] $pin
}
set port_buffers 0
dict for {name all_pins} $by_leaf {
  foreach pins [pin_groups $all_pins 6] {
    lassign [pin_centre $pins] sum_x sum_y
    set location [list [expr {$sum_x / $units}] [expr {$sum_y / $units}]]
    set buffer [buffer_loads [lindex $clock_tree_buffers 0] $pins $location eco_portbuf_$port_buffers eco_portnet_$port_buffers]
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    puts [format "eco: %s, %d port register clock pins over %d ps early, buffered by %s at (%.1f, %.1f)" $name [llength $pins] \
      $port_bound_ps [get_full_name $buffer] {*}$location]
    incr port_buffers
  }
}

if {$setup_wns < 3} {
  repair_timing -setup -setup_margin 3 -repair_tns 20 -max_iterations 3000
}
# The block is signed off flat on extracted parasitics, with no top level to
# lose hold to, so a round keeps 5 ps of hold over the sign-off uncertainty,
# not the tree stage's 15 ps, which also allows for the routes to come. On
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

# CUTS ON A GCELL LINE INSIDE A PIN
# The router cuts a route where the window of a search-and-repair pass meets
# a GCell line. Where such a cut lies on the net's own pin, a later window
# that starts on that line takes the pin as an end of the net without any
# of its access points, and the route stops (DRT-1231). Release1's round 1
# stopped so in the router's iteration 2, whose windows start on every
# seventh line from line 2, on u_cluster8.node_colors[7] SI: its untouched
# M2 route was cut at x = 116.850 um (line 205), 2 nm inside the pin's right
# edge, and all its access points lie left of the line. The pins that
# stopped run7 and run9 carry such cuts on release1's routed database too.
# Nets that keep their routes are searched for these cuts and routed again
# (68 on release1's routed database, 64 of them outside round 1's changed
# nets, none a clock net). Clock nets keep their routes, as above.
set grid [$block getGCellGrid]
set grid_x {}
foreach x [$grid getGridX] {
  dict set grid_x $x 1
}
set grid_y {}
foreach y [$grid getGridY] {
  dict set grid_y $y 1
}
set cut_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      dict lappend pins [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point {}
  set cut 0
  while {!$cut} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      continue
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    } else {
      continue
    }
    if {![llength $point] || ![dict exists $pins $layer]} continue
    lassign $point x y
    if {![dict exists $grid_x $x] && ![dict exists $grid_y $y]} continue
    foreach box [dict get $pins $layer] {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set cut 1
        break
      }
    }
  }
  if {$cut} {
    dict set changed [$net getName] $net
    incr cut_nets
  }
}

foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set rerouted_line [format "%d cells new, resized or moved, %d removed, %d neighbors, %d nets rerouted (%d for a cut in a pin)" \
  $changed_cells $removed_cells $neighbors [dict size $changed] $cut_nets]
puts "eco: $rerouted_line"

# DETAILED ROUTE
# The route runs in sessions of its own (see the route session above).
# Should a pin still lack an access point, the failed session's log names
# it; its net loses its wires here and a new session routes again, up to
# three times.
set route_input $block_dir/${eco_name}_repaired.odb
set route_log $block_dir/logs/${eco_name}_route.log
set after_spef $block_dir/${eco_name}_after.spef
set route_drc $block_dir/${eco_name}_drc.rpt
set attempts 1
while {1} {
  write_db $route_input
  file delete $block_dir/$eco_name.odb $after_spef $route_drc
  if {![catch {
    exec env ECO_ROUTE=$route_input openroad -no_splash -threads $::env(THREADS) -exit flow/lib/eco.tcl \
      |& tee $route_log >@ stdout 2>@ stderr
  } message]} break
  set channel [open $route_log r]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$attempts > 3 || ![llength $pins]} {
    error "eco: detailed route failed ($message), see $route_log"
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
  incr attempts
  puts "eco: $pin_name had no access point; its net is routed again in a new session (attempt $attempts)"
}
foreach output [list $block_dir/$eco_name.odb $after_spef $route_drc] {
  if {![file exists $output]} {
    error "eco: the route session wrote no $output, see $route_log"
  }
}
set channel [open $route_drc r]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

# EXTRACTED TIMING AFTER THE ECO
# The routed database stays with the route session, whose extraction is read
# here against the same netlist.
foreach corner $eco_corners {
  read_spef -corner $corner $after_spef
}
set after [timing_figures]
puts "eco: [timing_line {after the ECO, extracted} $after]"
puts $report $rerouted_line
puts $report [timing_line "after the ECO" $after]
puts $report "detailed route: $violations violations, [expr {[clock seconds] - $start_time}] s (route attempts: $attempts)"
close $report

puts "eco: $violations routing violations, see $route_drc"
