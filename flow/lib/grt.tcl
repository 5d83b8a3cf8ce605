source $::env(TECH_SETUP)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/common.tcl
source flow/lib/net_estimate.tcl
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

# CLOCK SINKS
# On run7's tree (rebuilt identically for run8) the tree builder left a
# register on a branch net of act_cost's gated tree, 65 um from its BUFx12f
# beside eight leaf buffers. The pin read 286 ps of slew at SS on this
# stage's estimate and 261 ps at TT at run7's sign-off, against the 60 ps
# clock slew limit. Such a register is moved to the nearest leaf buffer on
# its net, which lies closer and gives it about the same arrival. Then a
# leaf with only some registers over $clock_sink_slew_ps at SS on the
# routed estimate gives those a buffer of their own, and a leaf still over
# gets the next stronger clock buffer, for up to three rounds. Each change
# is printed in the stage log.
proc repair_clock_sinks {} {
  global clock_sink_slew_ps tech_clock_buffers
  set block [ord::get_db_block]
  set moved 0
  set split 0
  set resized 0
  # Parasitics are estimated only outside an incremental global route.
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -global_routing
    set worst {}
    foreach pin [sta::all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      set name [[[sta::sta_to_db_pin $pin] getNet] getName]
      if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
        dict set worst $name $slew
      }
    }
    global_route -start_incremental
    set changed 0
    if {$round == 0} {
      incr changed [move_branch_registers]
      set moved $changed
    } elseif {$round == 1} {
      incr changed [split_far_registers $clock_sink_slew_ps]
      set split $changed
    } else {
      dict for {name slew} $worst {
        if {$slew <= $clock_sink_slew_ps} continue
        set driver [[[$block findNet $name] getFirstOutput] getInst]
        set index [lsearch -exact $tech_clock_buffers [[$driver getMaster] getName]]
        if {$index < 0 || $index + 1 >= [llength $tech_clock_buffers]} {
          puts [format "grt: leaf %s at %.1f ps, driver %s not resized" $name $slew [[$driver getMaster] getName]]
          continue
        }
        set master [lindex $tech_clock_buffers [expr {$index + 1}]]
        replace_cell [$driver getName] $master
        puts [format "grt: leaf %s at %.1f ps, %s now %s" $name $slew [$driver getName] $master]
        incr resized
        incr changed
      }
    }
    if {$changed} {
      detailed_placement
    }
    global_route -end_incremental
    if {$round > 1 && !$changed} break
  }
  puts "grt: clock sinks: $moved registers moved to leaves, $split leaves split, $resized leaf buffers resized"

  # These edits bypass the resizer, which then refuses its next repair
  # (EST-0104) until parasitics have been estimated from placement once,
  # which clears its list of edited nets.
  estimate_parasitics -placement
}

# A leaf whose registers over the limit are only part of its load has
# sinks far from its buffer (on run7's tree, seven of one east leaf's
# twenty lay 30 um away, at 90 ps even with the buffer at BUFx16f). Those
# registers get a buffer of their own, of the leaf's master, at their
# centroid and fed from the leaf's input net, so that their arrival stays
# near the leaf's.
proc split_far_registers {limit_ps} {
  set block [ord::get_db_block]
  set far {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend far [[$iterm getNet] getName] $iterm
  }
  set split 0
  dict for {name iterms} $far {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {[llength $iterms] >= $loads} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split]
    set output [odb::dbNet_create $block clknet_split_$split]
    $output setSigType CLOCK
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    puts [format "grt: %d of %d registers on %s split to %s" [llength $iterms] $loads $name [$buffer getName]]
    incr split
  }
  return $split
}

proc move_branch_registers {} {
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" &&
              ![string match ICG* [[[$load getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend registers $iterm
      }
    }
    if {![llength $leaves] || ![llength $registers]} continue
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set target [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $target
      puts [format "grt: %s moved from branch %s to leaf %s" [[$iterm getInst] getName] [$net getName] [$target getName]]
      incr moved
    }
  }
  return $moved
}

# REPAIR WITH ROUTED ESTIMATES
# Only on a clean global route: on run4's congested one (1,435 overflowed
# edges) the incremental reroute after repair_design's 157 buffers had not
# ended after 20 minutes. Slew and capacitance misses are then left to the
# ECO stage and sign-off.
if {![overflow_count $congestion_report]} {
  # The clock sinks come first, so that the repairs below time the tree as
  # it will be routed. On run9 the setup repair ran ahead of them and counted
  # on a capture leaf that was 24.8 ps late behind a register hung on its
  # branch net; moving that register made the leaf early and left -21.2 ps.
  repair_clock_sinks
  estimate_parasitics -global_routing
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report

  # Setup is repaired on the routed estimate, so that this stage's slack is
  # the routed block's within the correlation window. On run8 the unrepaired
  # stage read -60.4 ps against the routed block's -25.1 ps before its ECO,
  # with 43 endpoints below zero.
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  check_placement
}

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
# The stage reports its timing on global routes priced GCell by GCell from
# the extraction rules. The repairs above ran on the set-up's per-layer RC.
set overflow [overflow_count $congestion_report]
estimate_net_parasitics $tech_platform_dir/rcx_patterns.rules $tech_rc_script $block_dir/5_1_grt.spef {SS FF}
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
