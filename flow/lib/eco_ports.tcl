source $::env(TECH_SETUP)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/common.tcl
set block_dir $::env(BLOCK_DIR)
set start_time [clock seconds]

# ROUND 4
# Round 4 takes the last functional and shift rounds' database (5_5_eco.odb)
# into 5_6_eco.odb. It mends what the earlier rounds do not look at: port
# registers that routing left late, and a scan chain that ends on a
# synchronizer's first stage. On release15 the tree stage fed four west
# leaves through clkbuf_port_split_1 from a max-length repeater two levels
# under the branch that feeds the other west leaves, and u_west.pix_q came
# up to 52.5 ps after core_clk's mean at SS, over sign-off's 50 ps port
# skew. The same placement ended chain 2 on u_reg_port.u_core_up.stage1,
# whose D comes from rst_core_n, which the crossing check fails. Each change
# is routed and extracted, and a second pass repairs the hold that the
# earlier clock takes.

# ROUTE SESSION
# As in the other rounds, each detailed route runs in a session of its own.
if {[info exists ::env(ECO_ROUTE)]} {
  read_db $::env(ECO_ROUTE)
  set_routing_layers -signal $tech_min_routing_layer-$tech_max_routing_layer -clock $clock_routing_layers
  detailed_route \
    -output_drc $::env(ECO_DRC) \
    -drc_report_iter_step 5 \
    -droute_end_iter 30 \
    -verbose 1
  write_db $::env(ECO_OUTPUT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $tech_platform_dir/rcx_patterns.rules
  write_spef [file rootname $::env(ECO_OUTPUT)].spef
  exit
}

set eco_input $block_dir/5_5_eco.odb
set eco_name 5_6_eco
set input_spef $block_dir/5_5_eco_after.spef
foreach input [list $eco_input $input_spef $block_dir/scan_chains.txt] {
  if {![file exists $input]} {
    error "eco round 4: no $input"
  }
}
if {![info exists ::env(ECO_PASS)]} {
  set report [open $block_dir/$eco_name.rpt w]
  puts $report "round 4, func mode"
}

# SESSION
proc open_session {odb spef} {
  read_db $odb
  read_libraries {FF SS}
  source $::tech_rc_script
  set_dont_use $::tech_dont_use
  set_routing_layers -signal $::tech_min_routing_layer-$::tech_max_routing_layer -clock $::clock_routing_layers
  foreach corner {FF SS} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints routed func
}

proc timing_line {label} {
  return [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Routes the database in a session of its own and reads back its extraction.
# A pin left without an access point loses its net's wires and the route
# runs again, up to three times, as in the other rounds.
proc route_pass {pass} {
  set block [ord::get_db_block]
  set input $::block_dir/${::eco_name}_pass${pass}_repaired.odb
  set output $::block_dir/${::eco_name}_pass$pass.odb
  set drc $::block_dir/${::eco_name}_pass${pass}_drc.rpt
  set log $::block_dir/logs/${::eco_name}_pass${pass}_route.log
  set attempts 1
  while {1} {
    write_db $input
    file delete $output [file rootname $output].spef $drc
    if {![catch {
      exec env ECO_ROUTE=$input ECO_OUTPUT=$output ECO_DRC=$drc \
        openroad -no_splash -threads $::env(THREADS) -exit flow/lib/eco_ports.tcl |& tee $log >@ stdout 2>@ stderr
    } message]} break
    set channel [open $log r]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempts > 3 || ![llength $pins]} {
      error "eco round 4: detailed route failed ($message), see $log"
    }
    set pin_name [lindex $pins end]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ ""} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      error "eco round 4: detailed route failed on [lindex $pins end], see $log"
    }
    odb::dbWire_destroy [[$iterm getNet] getWire]
    incr attempts
  }
  foreach file [list $output [file rootname $output].spef $drc] {
    if {![file exists $file]} {
      error "eco round 4: the route session wrote no $file, see $log"
    }
  }
  set channel [open $drc r]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts $::report "pass $pass: detailed route $violations violations (route attempts: $attempts)"
  return [list $output [file rootname $output].spef $violations]
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# PASS 2: HOLD
# The earlier clock takes hold from the port registers' own paths, so a
# second session repairs hold on pass 1's extraction as the other rounds
# do, to 7 ps for a 5 ps goal, and routes the cells that it adds.
if {[info exists ::env(ECO_PASS)]} {
  set report [open $block_dir/$eco_name.rpt a]
  set pass1_odb $block_dir/${eco_name}_pass1.odb
  set pass1_spef $block_dir/${eco_name}_pass1.spef
  open_session $pass1_odb $pass1_spef
  set block [ord::get_db_block]
  puts "eco: [timing_line {pass 1, extracted}]"
  puts $report [timing_line "after pass 1"]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set channel [open $block_dir/${eco_name}_pass1_drc.rpt r]
  set pass1_violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  if {$hold_wns >= 5 && $setup_wns >= 0 && !$pass1_violations} {
    puts $report "pass 2: no hold or setup miss left, pass 1's database is kept"
    file copy -force $pass1_odb $block_dir/$eco_name.odb
    file copy -force $pass1_spef $block_dir/${eco_name}_after.spef
    close $report
    exit
  }
  set original {}
  foreach inst [$block getInsts] {
    dict set original [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  if {$setup_wns < 3} {
    repair_timing -setup -setup_margin 3 -repair_tns 20 -max_iterations 3000
  }
  repair_timing -hold -hold_margin 7
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name] && [lindex [dict get $original $name] 0] eq [[$inst getMaster] getName] &&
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
  set changed {}
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name] &&
        [dict get $original $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    incr count
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  destroy_wires [dict values $changed]
  global_route -end_incremental
  puts $report "pass 2: $count cells new, resized or moved, [dict size $changed] nets rerouted"
  lassign [route_pass 2] pass2_odb pass2_spef pass2_violations
  foreach corner {FF SS} {
    read_spef -corner $corner $pass2_spef
  }
  puts "eco: [timing_line {pass 2, extracted}]"
  puts $report [timing_line "after pass 2"]
  file copy -force $pass2_odb $block_dir/$eco_name.odb
  file copy -force $pass2_spef $block_dir/${eco_name}_after.spef
  close $report
  exit
}

open_session $eco_input $input_spef
set block [ord::get_db_block]
puts "eco: [timing_line {round 4, extracted}]"
puts $report [timing_line "before round 4"]
global_route -start_incremental

# The placement's chain file stays as placement wrote it, and the order of
# the final database goes to a file of its own.
set chain_file $block_dir/scan_chains_final.txt
proc write_chains {path header chains} {
  set channel [open $path.new w]
  puts $channel $header
  dict for {chain lines} $chains {
    foreach line $lines {
      puts $channel $line
    }
  }
  close $channel
  file rename -force $path.new $path
}

# LATE PORT REGISTERS
# A port register more than 25 ps after its clock's mean at SS or FF, on a
# leaf that the tree stage fed through a port split buffer, has that split
# buffer fed from a higher ancestor instead. The ancestor is the one, up to
# four levels above the split buffer's present feed, whose output arrival at
# SS brings the split's port registers nearest the mean, counting the wire
# from the ancestor as the present one.
set port_bound_ps [expr {$port_register_spread_ps - 5}]
set offsets [port_register_offsets [port_register_cells $port_register_inputs $port_register_outputs]]
set late_splits {}
set late_count 0
dict for {pin offset} $offsets {
  if {$offset <= $port_bound_ps} continue
  incr late_count
  set leaf_driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$leaf_driver eq "NULL"} continue
  set leaf_input [[[$leaf_driver getInst] findITerm A] getNet]
  if {$leaf_input eq "NULL" || [$leaf_input getFirstOutput] eq "NULL"} continue
  set split [[$leaf_input getFirstOutput] getInst]
  if {![string match clkbuf_port_split_* [$split getName]]} {
    puts $report "late port register [get_full_name $pin] at [format %+.1f $offset] ps: its leaf is not fed by a port split buffer, left"
    continue
  }
  dict set late_splits [$split getName] 1
}
puts $report "port register clock pins over $port_bound_ps ps late: $late_count"

# Offsets by the database's clock pin, to find a split buffer's registers
set offsets_by_iterm {}
dict for {pin offset} $offsets {
  dict set offsets_by_iterm [sta::sta_to_db_pin $pin] $offset
}

proc output_arrival_ps {inst} {
  return [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] * 1.0}]
}

set changed_nets {}
dict for {split_name unused} $late_splits {
  set split [$block findInst $split_name]

  # The split's port registers, with their offsets
  set split_offsets {}
  foreach leaf_iterm [[[$split findITerm Y] getNet] getITerms] {
    if {[$leaf_iterm isOutputSignal]} continue
    set leaf_net [[[$leaf_iterm getInst] findITerm Y] getNet]
    if {$leaf_net eq "NULL"} continue
    foreach sink [$leaf_net getITerms] {
      if {[dict exists $offsets_by_iterm $sink]} {
        lappend split_offsets [dict get $offsets_by_iterm $sink]
      }
    }
  }
  set latest [tcl::mathfunc::max {*}$split_offsets]
  set earliest [tcl::mathfunc::min {*}$split_offsets]

  set feed [[[[$split findITerm A] getNet] getFirstOutput] getInst]
  set feed_arrival [output_arrival_ps $feed]
  set best ""
  set best_error [expr {max(abs($latest), abs($earliest))}]
  set ancestor $feed
  for {set level 1} {$level <= 4} {incr level} {
    set input [[$ancestor findITerm A] getNet]
    if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} break
    set ancestor [[$input getFirstOutput] getInst]
    if {[[$ancestor getMaster] getName] ni $clock_tree_buffers} break
    set gain [expr {$feed_arrival - [output_arrival_ps $ancestor]}]
    set error [expr {max(abs($latest - $gain), abs($earliest - $gain))}]
    if {$error < $best_error} {
      set best $ancestor
      set best_error $error
      set best_gain $gain
    }
  }
  if {$best eq ""} {
    puts $report [format "%s: port registers %+.1f to %+.1f ps, no ancestor brings them nearer the mean" \
      $split_name $earliest $latest]
    continue
  }
  set old_net [[$split findITerm A] getNet]
  lappend changed_nets $old_net [[$best findITerm Y] getNet] [[$split findITerm Y] getNet]
  [$split findITerm A] disconnect
  [$split findITerm A] connect [[$best findITerm Y] getNet]
  set line [format "%s: port registers %+.1f to %+.1f ps, fed from %s instead of %s (%.1f ps earlier at SS)" \
    $split_name $earliest $latest [$best getName] [$feed getName] $best_gain]
  puts "eco: $line"
  puts $report $line
}

# CHAIN ENDS
# A chain whose last flop takes its D from a reset input or from a register
# of the other clock, within 32 cells (the reset inputs come through the
# shift mode's delay buffers and hold buffers), ends on a crossing's capture, and
# the scan-out path gives that flop a second load. The nearest flop before
# it that takes neither is moved to the end of the chain, and the chain file
# follows.
proc d_cone_sources {net depth} {
  set found {}
  set seen {}
  set front [list $net]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend found port:[$bterm getName]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
        lappend found clock:[clock_port_of [[$inst findITerm CLK] getNet]]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return [lsort -unique $found]
}

# The clock port at the root of a clock net, through buffers and gates.
proc clock_port_of {net} {
  for {set steps 0} {$steps < 64 && $net ne "NULL"} {incr steps} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return unknown
}

# Whether a buffer leads to a scan_out port, through at most the given
# number of buffers.
proc reaches_scan_out {inst steps} {
  if {$steps == 0 || ![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [reaches_scan_out [$iterm getInst] [expr {$steps - 1}]]} {
      return 1
    }
  }
  return 0
}

proc foreign_sources {inst} {
  set own [clock_port_of [[$inst findITerm CLK] getNet]]
  set foreign {}
  foreach source [d_cone_sources [[$inst findITerm D] getNet] 32] {
    if {[string match port:rst_* $source] || ([string match clock:* $source] && $source ne "clock:$own")} {
      lappend foreign $source
    }
  }
  return $foreign
}

# Lines of the chain file are kept as they are written, with the escapes of
# the instance names, and taken apart into fields only to read them.
set channel [open $block_dir/scan_chains.txt r]
set header [gets $channel]
set chains {}
while {[gets $channel line] >= 0} {
  dict lappend chains [lindex [regexp -inline -all {\S+} $line] 0] $line
}
close $channel

proc chain_inst {line} {
  set name [lindex [regexp -inline -all {\S+} $line] 2]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco round 4: the chain file names $name, which the database lacks"
  }
  return $inst
}

set moved_chains 0
dict for {chain lines} $chains {
  set last_inst [chain_inst [lindex $lines end]]
  if {![regexp {^SDF} [[$last_inst getMaster] getName]]} continue
  set foreign [foreign_sources $last_inst]
  if {![llength $foreign]} continue
  set pick -1
  for {set index [expr {[llength $lines] - 2}]} {$index > 0} {incr index -1} {
    set inst [chain_inst [lindex $lines $index]]
    if {[regexp {^SDF} [[$inst getMaster] getName]] && ![llength [foreign_sources $inst]]} {
      set pick $index
      break
    }
  }
  if {$pick < 0} {
    error "eco round 4: chain $chain ends on [$last_inst getName] and has no flop to end it instead"
  }

  # ... -> p -> j -> s ... last -> out becomes ... -> p -> s ... last -> j -> out
  set pick_inst [chain_inst [lindex $lines $pick]]
  set next_inst [chain_inst [lindex $lines [expr {$pick + 1}]]]
  set into_pick [[$pick_inst findITerm SI] getNet]
  set pick_out [[$pick_inst findITerm QN] getNet]
  set last_out [[$last_inst findITerm QN] getNet]
  set moved {}
  foreach iterm [$last_out getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[reaches_scan_out [$iterm getInst] 16]} {
      lappend moved $iterm
    }
  }
  set moved_ports [$last_out getBTerms]
  if {![llength $moved] && ![llength $moved_ports]} {
    error "eco round 4: chain $chain's scan-out path from [$last_inst getName] not found"
  }
  [$next_inst findITerm SI] disconnect
  [$next_inst findITerm SI] connect $into_pick
  [$pick_inst findITerm SI] disconnect
  [$pick_inst findITerm SI] connect $last_out
  set names {}
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $pick_out
    lappend names [[$iterm getInst] getName]
  }
  foreach bterm $moved_ports {
    $bterm disconnect
    $bterm connect $pick_out
    lappend names [$bterm getName]
  }
  lappend changed_nets $into_pick $pick_out $last_out

  # Positions after the moved flop move up by one, and it takes the last.
  set renumbered [lrange $lines 0 [expr {$pick - 1}]]
  foreach line [concat [lrange $lines [expr {$pick + 1}] end] [list [lindex $lines $pick]]] {
    set fields [regexp -inline -all {\S+} $line]
    lappend renumbered [join [lreplace $fields 1 1 [llength $renumbered]] " "]
  }
  dict set chains $chain $renumbered
  incr moved_chains
  set line "chain $chain ended on [$last_inst getName] ([join $foreign ,]); [$pick_inst getName] moved to its end, driving [join $names ,]"
  puts "eco: $line"
  puts $report $line
}
puts $report "chains that ended on a crossing's capture: $moved_chains"

if {![llength $changed_nets]} {
  global_route -end_incremental
  write_chains $chain_file $header $chains
  puts $report "round 4: no late port register or chain end to mend, the database is kept"
  close $report
  write_db $block_dir/$eco_name.odb
  file copy -force $input_spef $block_dir/${eco_name}_after.spef
  exit
}

# PASS 1: THE NEW CONNECTIONS
destroy_wires [lsort -unique $changed_nets]
global_route -end_incremental
lassign [route_pass 1] pass1_odb pass1_spef pass1_violations
write_chains $chain_file $header $chains
close $report
exec env ECO_PASS=2 openroad -no_splash -threads $::env(THREADS) -exit flow/lib/eco_ports.tcl >@ stdout 2>@ stderr
if {![file exists $block_dir/$eco_name.odb] || ![file exists $block_dir/${eco_name}_after.spef]} {
  error "eco round 4: pass 2 wrote no $block_dir/$eco_name.odb"
}
