# The change, flow/$BLOCK/metal_change.tcl, names metal_net: the two spare
# buffers of the complete group nearest to its loads re-drive it, each
# taking the half of the loads on its side of the longer axis. No cell is
# added, moved or removed, and the fill stays.
source $::env(TECH_SETUP)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/common.tcl
set block_dir $::env(BLOCK_DIR)
set metal_dir $::env(METAL_DIR)
file mkdir $metal_dir $metal_dir/logs
set start_time [clock seconds]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ROUTE SESSION
if {[info exists ::env(METAL_ROUTE)]} {
  read_db $::env(METAL_ROUTE)
  set_routing_layers -signal $tech_min_routing_layer-$tech_max_routing_layer -clock $clock_routing_layers
  detailed_route \
    -output_drc $metal_dir/6_final_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter 30 \
    -verbose 1
  write_db $metal_dir/5_routed.odb
  exit
}

# VIEWS SESSION
# The final database, netlist, DEF and GDS, and the extracted timing.
if {[info exists ::env(METAL_VIEWS)]} {
  read_db $metal_dir/5_routed.odb
  read_libraries {FF SS}
  set ::clock_tree_built 1
  read_constraints routed
  source $tech_rc_script
  global_connect
  write_db $metal_dir/6_final.odb
  write_def $metal_dir/6_final.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match {*FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $metal_dir/6_final.v
  define_process_corner -ext_model_index 0 X
  read_extracted_parasitics $metal_dir/6_final.spef
  set report [open $metal_dir/6_final.rpt a]
  foreach scene [get_scenes *] {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    }
    puts $report [format "extracted %-4s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" $scene {*}$figures]
  }
  foreach name [list $::env(METAL_NET) metal_redrive_0 metal_redrive_1] {
    foreach pin [get_pins -of_objects [get_nets $name]] {
      puts $report [format "%s %s: setup slack %.1f ps, hold slack %.1f ps, slew %.1f ps" $name [get_full_name $pin] \
        [get_property $pin slack_max] [get_property $pin slack_min] [get_property $pin slew_max]]
    }
  }
  close $report
  source flow/lib/gds.tcl
  write_gds $metal_dir 6_final
  exit
}

# EDIT SESSION
read_db $block_dir/6_final.odb
read_libraries {FF SS}
set ::clock_tree_built 1
read_constraints routed
source $tech_rc_script
set block [ord::get_db_block]
set_routing_layers -signal $tech_min_routing_layer-$tech_max_routing_layer -clock $clock_routing_layers
source flow/$::env(BLOCK)/metal_change.tcl
source flow/lib/spares.tcl

set net [$block findNet $metal_net]
if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
  error "metal: $metal_net is not a signal net inside the block"
}
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] < 2} {
  error "metal: $metal_net has [llength $loads] loads, two are needed"
}

# Complete groups: every planned cell present, inputs still on their ties.
proc spare_group_free {group} {
  set block [ord::get_db_block]
  foreach cell [spare_group_cells] {
    lassign $cell name master tie
    set inst [$block findInst spare_${group}_$name]
    if {$inst eq "NULL"} {
      return 0
    }
    if {$tie eq "-"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        return 0
      }
    }
  }
  return 1
}

set xs {}
set ys {}
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  lappend xs $x
  lappend ys $y
}
set load_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
set load_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
set best ""
set best_d 1e30
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_buf0$} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  set d [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $load_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $load_y)}]
  if {$d < $best_d && [spare_group_free $group]} {
    set best $group
    set best_d $d
  }
}
if {$best eq ""} {
  error "metal: no complete spare group"
}
set buffers [list [$block findInst spare_${best}_buf0] [$block findInst spare_${best}_buf1]]

# Loads in order along the longer side of their spread, in two halves.
set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >
                [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 2 : 1}]
set ordered [lsort -integer -command [list apply {{axis a b} {
  expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
}} $axis] $loads]
set half [expr {([llength $ordered] + 1) / 2}]
set halves [list [lrange $ordered 0 $half-1] [lrange $ordered $half end]]

# THE CHANGE
set global_route_start [clock seconds]
global_route -start_incremental
set changed [dict create]
dict set changed [$net getName] $net
set used {}
foreach buffer $buffers part $halves index {0 1} {
  $buffer setDoNotTouch 0
  set input [$buffer findITerm A]
  set tie [$input getNet]
  $tie setDoNotTouch 0
  $input disconnect
  $tie setDoNotTouch 1
  dict set changed [$tie getName] $tie
  $input connect $net
  set new [odb::dbNet_create $block metal_redrive_$index]
  [$buffer findITerm Y] connect $new
  foreach iterm $part {
    $iterm disconnect
    $iterm connect $new
  }
  dict set changed [$new getName] $new
  lappend used [$buffer getName]
}
foreach changed_net [dict values $changed] {
  set wire [$changed_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set channel [open $metal_dir/spares_used.txt w]
puts $channel [join $used "\n"]
close $channel

set report [open $metal_dir/6_final.rpt w]
puts $report [format "metal: %s (%d loads, centre %.1f, %.1f um) re-driven by %s, group %s at %.1f um" \
  $metal_net [llength $loads] [um $load_x] [um $load_y] [join $used " and "] $best [um $best_d]]
puts $report "metal: [dict size $changed] nets lost their wires: [lsort [dict keys $changed]]"
close $report
puts [format "metal: %s re-driven by %s; %d nets to route" $metal_net [join $used " and "] [dict size $changed]]

set route_input $metal_dir/5_edited.odb
write_db $route_input
exec env METAL_ROUTE=$route_input openroad -no_splash -threads $::env(THREADS) -exit flow/lib/eco_metal.tcl \
  |& tee $metal_dir/logs/metal_route.log >@ stdout 2>@ stderr
if {![file exists $metal_dir/5_routed.odb]} {
  error "metal: the route session wrote no database, see $metal_dir/logs/metal_route.log"
}
set channel [open $metal_dir/6_final_drc.rpt r]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set report [open $metal_dir/6_final.rpt a]
puts $report "metal: detailed route $violations violations, [expr {[clock seconds] - $start_time}] s"
close $report
exec env METAL_VIEWS=1 METAL_NET=$metal_net openroad -no_splash -threads $::env(THREADS) -exit flow/lib/eco_metal.tcl \
  |& tee $metal_dir/logs/metal_views.log >@ stdout 2>@ stderr
if {![file exists $metal_dir/6_final.gds]} {
  error "metal: no GDS, see $metal_dir/logs/metal_views.log"
}
puts "metal: [expr {[clock seconds] - $start_time}] s"
