source $::env(TECH_SETUP)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/common.tcl
set block_dir $::env(BLOCK_DIR)

# Worst hold or removal slack over every corner of the paths from a port.
proc reset_port_slack_ps {port} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "cts: no timed path from $port in shift"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# SHIFT HOLD SESSION
# Shift hold across the two trees, at reg_rdata and at the bypassed reset
# inputs is timed only in the shift mode. It is repaired in a session of
# its own, with only that mode's constraints loaded, on the database that
# the functional repair below writes.
if {[info exists ::env(CTS_SHIFT)]} {
  read_db $block_dir/4_cts_func.odb
  read_libraries
  set ::clock_tree_built 1
  read_constraints cts shift
  source $tech_rc_script
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $tech_dont_use
  estimate_parasitics -placement
  set lines {}
  foreach label {before after} {
    if {$label eq "after"} {
      repair_timing -hold -hold_margin $clock_hold_margin_ps
      detailed_placement
      check_placement
      estimate_parasitics -placement
    }
    foreach scene [get_scenes *] {
      lappend lines [format "shift %-6s %-4s setup WNS %8.1f  hold WNS %8.1f TNS %10.1f ps" $label $scene \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]]]
    }
  }
  puts [join $lines "\n"]

  # RESET INPUTS
  # With the synchronizers bypassed, each reset port drives its
  # synchronizer's clear pins and the register port's core-up stage as a
  # plain input at the tester's mean arrival. repair_timing -hold does not
  # repair their removal checks (run7: -30.4 ps at SS, -28.1 at FF after
  # routing), and routing cost the hold of the core-up stage 19 ps. A chain
  # of buffers right after the port delays every load of the port alike,
  # until its worst hold or removal slack at every corner is
  # $reset_port_margin_ps. In the functional mode these paths only have a
  # 1000 ps maximum delay, and their hold is not timed.
  set db [ord::get_db]
  set block [ord::get_db_block]
  set reset_master [$db findMaster $reset_port_delay_buffer]
  foreach port $reset_ports {
    set bterm [$block findBTerm $port]
    set tail [$bterm getNet]
    set loads {}
    foreach iterm [$tail getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
    set count 0
    set start [reset_port_slack_ps $port]
    set slack $start
    while {$slack < $reset_port_margin_ps && $count < 40} {
      set buffer [odb::dbInst_create $block $reset_master reset_delay_${port}_$count]
      set net [odb::dbNet_create $block reset_delay_${port}_net_$count]
      $buffer setLocation $load_x $load_y
      $buffer setPlacementStatus PLACED
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $tail
      [$buffer findITerm Y] connect $net
      set tail $net
      incr count
      estimate_parasitics -placement
      set slack [reset_port_slack_ps $port]
    }
    set line [format "shift reset %-10s %2d delay buffers, worst hold or removal slack %8.1f ps (%.1f ps before)" \
      $port $count $slack $start]
    puts $line
    lappend lines $line
  }
  detailed_placement
  check_placement
  estimate_parasitics -placement
  foreach port $reset_ports {
    set line [format "shift reset %-10s legalized, worst hold or removal slack %8.1f ps" $port [reset_port_slack_ps $port]]
    puts $line
    lappend lines $line
  }
  write_db $block_dir/4_cts.odb
  set report [open $block_dir/4_cts.rpt a]
  puts $report [join $lines "\n"]
  close $report
  exit
}

# DATABASE AND VIEWS
# The functional mode is loaded first. Its scan input checks stay timed under
# the scan enable's case analysis, so chain hold is repaired with it.
read_db $block_dir/3_place.odb
read_libraries
read_constraints cts
source $tech_rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $tech_dont_use
set block [ord::get_db_block]
set start_time [clock seconds]

# MACRO CLOCK PINS
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $macro_clock_pin]
  lappend macro_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# SPARE FLOPS
# Spare flops join the tree after it is built, on the leaf nearest to each.
# Built with them as sinks, the tree clocked the west input port registers
# up to 81 ps after the mean at SS, which the port register rounds below
# could not bring back within 30 ps.
set spare_clocks {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set pin [$inst findITerm CLK]
  if {[$pin getNet] eq "NULL"} continue
  lappend spare_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# TREE
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -clustering_unbalance_ratio $clock_cluster_unbalance \
  -balance_levels \
  -dont_use_dummy_load

# MACROS ON THE REGISTER TREE
# Each macro clock pin gets a buffer of its own, fed from the branch of the
# leaf buffer nearest to the pin and placed halfway between the two. The
# macro is then clocked with the registers in front of it, and the leaf
# keeps its load. A clock with no buffered leaf takes the pin back.
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        incr registers
      }
    }
    if {$registers && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

set db [ord::get_db]
foreach {name root_name} $macro_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm $macro_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $pin connect [$block findNet $root_name]
    puts "cts: $name clock back on $root_name"
    continue
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set branch [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clkbuf_macro_[$inst getId]]
  set net [odb::dbNet_create $block clknet_macro_[$inst getId]]
  $net setSigType CLOCK
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + int($pin_x)) / 2}] [expr {($leaf_y + int($pin_y)) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "cts: %s clock from %s beside %s" $name [$branch getName] [$best getName]]
}

foreach {name root_name} $spare_clocks {
  set pin [[$block findInst $name] findITerm CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of $root_name for $name"
  }
  $pin connect $best
}
puts "cts: [expr {[llength $spare_clocks] / 2}] spare flops on their nearest leaves"

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints cts
estimate_parasitics -placement

# CLOCK NET REPEATERS
# The tree builder buffers its trunks but not the wire from a last branch
# buffer to its leaf buffers. Where that buffer is legalized off a macro,
# or a gated tree spans the core, such nets ran to 270 um with up to 277 ps
# of slew at SS, and the leaves at their far ends came up to 59 ps late
# with no earlier tap near them. Every clock net therefore gets a repeater
# at least every $clock_repeater_distance um. Only the clock buffers may be
# used, so the others are barred while the nets are repaired.
set other_buffers {}
foreach cell [get_lib_cells */BUF*] {
  if {[get_name $cell] ni $clock_tree_buffers} {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers
repair_clock_nets -max_wire_length $clock_repeater_distance
unset_dont_use $other_buffers
set_dont_use $tech_dont_use
estimate_parasitics -placement

# REGISTER CLOCK LATENCY
# In shift one tester clock drives both trees, and reg_clk's tree of about
# 90 registers is some 280 ps shorter than core_clk's. A chain of buffers
# between the reg_clk port and its tree brings reg_clk's mean arrival at SS
# up to core_clk's, so that shift hold across the trees, and at reg_rdata
# against the tester's mean arrival, needs few buffers. The functional mode
# times the two clocks as asynchronous and is not affected.
proc mean_arrival_ps {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

set chain_port [$block findBTerm $register_clock_port]
set chain_tail [$chain_port getNet]
set chain_loads {}
foreach iterm [$chain_tail getITerms] {
  if {[$iterm isInputSignal]} {
    lappend chain_loads $iterm
  }
}
lassign [[[lindex $chain_loads 0] getInst] getLocation] chain_x chain_y
set chain_master [$db findMaster $register_clock_delay_buffer]
set chain_count 0

proc extend_chain {count} {
  global block chain_tail chain_loads chain_x chain_y chain_master chain_count
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $chain_master clkbuf_reg_delay_$chain_count]
    set net [odb::dbNet_create $block clknet_reg_delay_$chain_count]
    $net setSigType CLOCK
    $buffer setLocation $chain_x $chain_y
    $buffer setPlacementStatus PLACED
    foreach iterm $chain_loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $chain_tail
    [$buffer findITerm Y] connect $net
    set chain_tail $net
    incr chain_count
  }
  estimate_parasitics -placement
}

set chain_gap [expr {[mean_arrival_ps core_clk SS] - [mean_arrival_ps $register_clock SS]}]
set chain_start_gap $chain_gap
if {$chain_gap > $register_clock_tolerance_ps} {
  extend_chain 4
  set chain_gap [expr {[mean_arrival_ps core_clk SS] - [mean_arrival_ps $register_clock SS]}]
  set stage_delay [expr {($chain_start_gap - $chain_gap) / 4.0}]
  set more [expr {int(floor($chain_gap / $stage_delay))}]
  if {$more > 0} {
    extend_chain $more
  }
  while {$chain_count < 60} {
    set chain_gap [expr {[mean_arrival_ps core_clk SS] - [mean_arrival_ps $register_clock SS]}]
    if {$chain_gap <= $register_clock_tolerance_ps} break
    extend_chain 1
  }
}
set chain_line [format "cts: %d buffers ahead of the %s tree, mean arrival %.1f ps below core_clk's at SS (%.1f ps before), %.1f ps at FF" \
  $chain_count $register_clock $chain_gap $chain_start_gap \
  [expr {[mean_arrival_ps core_clk FF] - [mean_arrival_ps $register_clock FF]}]]
puts $chain_line

# PORT REGISTER LEAVES
# The registers on port paths must lie within the spread of their clock's
# mean. A leaf whose port registers come within 10 ps of that bound at either
# corner gets the next stronger buffer if late, or the next weaker if early,
# for up to five rounds. An early leaf that already has the weakest buffer
# is fed through one more of it in each round: on release 1.0's placement
# two leaves began 73 and 85 ps early at SS and needed three such stages.
set port_registers [port_register_cells $port_register_inputs $port_register_outputs]

proc port_leaf_offsets {port_registers} {
  set offsets {}
  dict for {pin offset} [port_register_offsets $port_registers] {
    set leaf [[[sta::sta_to_db_pin $pin] getNet] getName]
    if {![dict exists $offsets $leaf] || abs($offset) > abs([dict get $offsets $leaf])} {
      dict set offsets $leaf $offset
    }
  }
  return $offsets
}

set bound [expr {$port_register_spread_ps - 10}]
set delay_count 0
set split_count 0
set split_leaves {}
# The centre of a set of leaves, each given as {leaf offset driver}: the
# mean place of their drivers.
proc leaf_centre {entries} {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    lassign [[lindex $entry 2] getLocation] leaf_x leaf_y
    set x [expr {$x + $leaf_x / double([llength $entries])}]
    set y [expr {$y + $leaf_y / double([llength $entries])}]
  }
  return [list $x $y]
}

for {set round 0} {$round < 5} {incr round} {
  set changed 0
  set late_leaves {}
  dict for {leaf offset} [port_leaf_offsets $port_registers] {
    if {abs($offset) <= $bound} continue
    set driver [[[$block findNet $leaf] getFirstOutput] getInst]
    # A leaf is never moved up the tree. On the derivative's placement that
    # loaded the upper nets, and the subtrees under them came up to 88 ps
    # late at SS (tree11).
    set branch [[$driver findITerm A] getNet]
    set index [lsearch -exact $clock_tree_buffers [[$driver getMaster] getName]]
    if {$offset < 0 && $index == 0} {
      set delay [odb::dbInst_create $block [$driver getMaster] clkbuf_port_delay_$delay_count]
      set delay_net [odb::dbNet_create $block clknet_port_delay_$delay_count]
      $delay_net setSigType CLOCK
      $delay setLocation {*}[$driver getLocation]
      $delay setPlacementStatus PLACED
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $delay_net
      [$delay findITerm A] connect $branch
      [$delay findITerm Y] connect $delay_net
      puts [format "cts: %s port registers %+.1f ps from the mean, %s fed through %s" $leaf $offset [$driver getName] [$delay getName]]
      incr delay_count
      incr changed
      continue
    }
    if {$offset > 0 && $index == [llength $clock_tree_buffers] - 1} {
      if {$leaf ni $split_leaves} {
        dict lappend late_leaves [[$branch getFirstOutput] getInst] [list $leaf $offset $driver]
      }
      continue
    }
    set index [expr {$offset > 0 ? $index + 1 : $index - 1}]
    if {$index < 0 || $index >= [llength $clock_tree_buffers]} continue
    replace_cell [$driver getName] [lindex $clock_tree_buffers $index]
    puts [format "cts: %s port registers %+.1f ps from the mean, %s now %s" $leaf $offset [$driver getName] [lindex $clock_tree_buffers $index]]
    incr changed
  }

  # A late leaf that already has the strongest buffer waits on the branch
  # above it. On the 1.3 floorplan the input port registers at the west
  # edge came 52 to 61 ps late at SS: the tree put their branch buffer east
  # of the macro columns, and the clock ran 44 um north, 80 um back west
  # and 45 um across a repeater's 19 leaves. The late leaves under one
  # parent are fed instead through new buffers from the ancestor nearest
  # to them of the two above the parent, each placed halfway between that
  # ancestor and the centre of its leaves, which adds a load or two to the
  # ancestor's net. Higher ancestors are not taken, since the path from
  # them skips the delay that balances the tree's upper levels: a leaf fed
  # from the repeater at the clock port came 195 ps early.
  dict for {parent leaves} $late_leaves {
    lassign [leaf_centre $leaves] x y
    set feed ""
    set nearest 1e30
    set ancestor $parent
    set levels 0
    while {[[$ancestor getMaster] getName] in $clock_tree_buffers && [incr levels] <= 2} {
      set input [[$ancestor findITerm A] getNet]
      if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} break
      set ancestor [[$input getFirstOutput] getInst]
      lassign [$ancestor getLocation] ancestor_x ancestor_y
      set distance [expr {abs($ancestor_x - $x) + abs($ancestor_y - $y)}]
      if {[[$ancestor getMaster] getName] in $clock_tree_buffers && $distance < $nearest} {
        set nearest $distance
        set feed $ancestor
      }
    }
    if {$feed eq ""} continue
    lassign [$feed getLocation] feed_x feed_y

    # At most six leaves a new buffer, taken in order along the longer side
    # of their spread, so that no new net is as long and loaded as the one
    # it replaces.
    set xs [lmap entry $leaves {lindex [[lindex $entry 2] getLocation] 0}]
    set ys [lmap entry $leaves {lindex [[lindex $entry 2] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >
                    [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 1 : 0}]
    set ordered [lsort -integer -command [list apply {{axis first second} {
      expr {[lindex [[lindex $first 2] getLocation] $axis] - [lindex [[lindex $second 2] getLocation] $axis]}
    }} $axis] $leaves]
    set groups [expr {int(ceil([llength $ordered] / 6.0))}]
    set size [expr {int(ceil([llength $ordered] / double($groups)))}]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
      set group [lrange $ordered $first [expr {$first + $size - 1}]]
      lassign [leaf_centre $group] x y
      set split [odb::dbInst_create $block [$parent getMaster] clkbuf_port_split_$split_count]
      set split_net [odb::dbNet_create $block clknet_port_split_$split_count]
      $split_net setSigType CLOCK
      $split setLocation [expr {round(($x + $feed_x) / 2.0)}] [expr {round(($y + $feed_y) / 2.0)}]
      $split setPlacementStatus PLACED
      [$split findITerm A] connect [[$feed findITerm Y] getNet]
      [$split findITerm Y] connect $split_net
      foreach entry $group {
        lassign $entry leaf offset driver
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $split_net
        lappend split_leaves $leaf
        puts [format "cts: %s port registers %+.1f ps from the mean, %s fed through %s from %s" \
          $leaf $offset [$driver getName] [$split getName] [$feed getName]]
      }
      incr split_count
      incr changed
    }
  }
  estimate_parasitics -placement
  if {!$changed} break
}

proc timing_summary {label} {
  set lines {}
  foreach scene [get_scenes *] {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    }
    lappend lines [format "%-10s %-4s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" $label $scene {*}$figures]
  }
  return [join $lines "\n"]
}
set before_repair [timing_summary "tree"]
puts $before_repair

# REPAIR
# Placement has repaired setup with an ideal clock. Here only the worst
# fifth of the endpoints is repaired, since a full pass over every endpoint
# ran for an hour without ending on the first full-size tree.
repair_timing -setup -repair_tns 20
repair_timing -hold -hold_margin $clock_hold_margin_ps
detailed_placement
check_placement
estimate_parasitics -placement
set after_repair [timing_summary "repaired"]
puts $after_repair

write_db $block_dir/4_cts_func.odb

# CLOCK REPORT
# Latencies of every register's active edge and of the registers on port paths.
set report [open $block_dir/4_cts.rpt w]
puts $report "clock tree of $::env(BLOCK), [expr {[clock seconds] - $start_time}] s"
puts $report ""

set buffers {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    dict incr buffers [[$inst getMaster] getName]
  }
}
puts $report "tree cells: [dict size $buffers] kinds"
dict for {master count} $buffers {
  puts $report [format "  %-24s %5d" $master $count]
}
puts $report ""

set worst_port_offset 0.0
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set by_corner {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict lappend by_corner $corner [list [sta::get_full_name [$pin instance]] [expr {$seconds * 1e12}]]
    }
  }
  dict for {corner entries} $by_corner {
    set times {}
    foreach entry $entries {
      lappend times [lindex $entry 1]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low 1e30
    set high -1e30
    set count 0
    foreach entry $entries {
      lassign $entry name time
      if {![dict exists $port_registers $name]} continue
      set low [expr {min($low, $time - $mean)}]
      set high [expr {max($high, $time - $mean)}]
      incr count
    }
    puts $report [format "%-8s %-8s registers %6d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %6.1f ps" \
      $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    if {$count} {
      puts $report [format "%-8s %-8s port registers %6d  from the mean %+6.1f to %+6.1f ps" $clock $corner $count $low $high]
      set worst_port_offset [expr {max($worst_port_offset, abs($low), abs($high))}]
    }
  }
}
foreach pin [get_pins */$macro_clock_pin] {
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  if {![dict exists $macro_clocks $name]} continue
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $arrival {
    puts $report [format "macro %-44s %s SS %6.1f FF %6.1f ps, slew %5.1f ps" $name $clock \
      [expr {[dict get $corners SS] * 1e12}] [expr {[dict get $corners FF] * 1e12}] [get_property $pin slew_max]]
  }
}
puts $report [format "port registers at most %.1f ps from the mean, limit %d ps: %s" $worst_port_offset \
  $port_register_spread_ps [expr {$worst_port_offset <= $port_register_spread_ps ? "met" : "missed"}]]
puts $report ""
puts $report $chain_line
puts $report ""
puts $report $before_repair
puts $report $after_repair
close $report

file delete $block_dir/4_cts.odb
exec env CTS_SHIFT=1 openroad -no_splash -threads $::env(THREADS) -exit flow/lib/cts.tcl \
  >& $block_dir/logs/4_cts_shift.log
if {![file exists $block_dir/4_cts.odb]} {
  error "cts: the shift hold session wrote no 4_cts.odb, see $block_dir/logs/4_cts_shift.log"
}

