source $::env(TECH_SETUP)
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/common.tcl
set block_dir $::env(BLOCK_DIR)

# SDC OF ONE MODE
# Written with the extracted parasitics of both corners loaded, so that the
# ports' reference registers are those nearest the mean clock arrival.
if {[info exists ::env(FINISH_MODE)]} {
  set mode $::env(FINISH_MODE)
  read_db $block_dir/6_final.odb
  read_libraries
  foreach corner {SS FF} {
    read_spef -corner $corner $block_dir/6_final.spef
  }
  set ::clock_tree_built 1
  read_constraints routed $mode
  write_sdc -no_timestamp $block_dir/${top}_$mode.sdc
  exit
}

# LIBERTY VIEW OF ONE CORNER
# Each timing view is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output. The ports are
# left undriven, since write_timing_model counts a driving cell into every arc.
if {[info exists ::env(FINISH_CORNER)]} {
  set corner $::env(FINISH_CORNER)
  read_db $block_dir/6_final.odb
  foreach lib [concat $tech_libraries($corner) $tech_macro_libraries] {
    read_liberty $lib
  }
  rename set_driving_cell kit_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_constraints routed
  read_spef $block_dir/6_final.spef
  set_clock_latency -source 0 [all_clocks]
  set view $block_dir/${top}_$corner.lib
  write_timing_model -library_name ${top}_$corner -cell_name $top $view

  # The model lists the supply ports as plain inputs, which a top would
  # take for unconnected signals. They become supply pins.
  set channel [open $view r]
  set text [read $channel]
  close $channel
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  regsub {(nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" text
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    if {![regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text \
      "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}" text]} {
      error "finish: no $supply pin in $view"
    }
  }
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
  exit
}

# DATABASE AND VIEWS
# FF first, as in the ECO, so that the FF views keep their own timing groups.
read_db $block_dir/5_6_eco.odb
read_libraries {FF SS}
set ::clock_tree_built 1
read_constraints routed
source $tech_rc_script
set block [ord::get_db_block]
set start_time [clock seconds]

# FILL
# Plain filler only: decap cells placed after routing can break the spacing
# to the wires beside them.
filler_placement [lsearch -all -inline -glob $tech_fill_cells FILLER*]
check_placement
global_connect

# FINAL DATABASE AND NETLIST
write_db $block_dir/6_final.odb
write_def $block_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {*FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $block_dir/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
read_extracted_parasitics $block_dir/6_final.spef

# FINAL TIMING
set report [open $block_dir/6_final.rpt w]
foreach scene [get_scenes *] {
  set figures {}
  foreach side {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
  }
  puts $report [format "extracted %-4s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" $scene {*}$figures]
}
close $report
report_design_area

# HAND-OFF VIEWS
write_sdc -no_timestamp $block_dir/6_final.sdc
write_abstract_lef -bloat_occupied_layers $block_dir/$top.lef

# The abstract obstructs every layer that the block uses, the supply pins'
# layer too, where the obstruction would cover the pins. Nothing but the pins
# lies on that layer, above the signal layers, so its obstruction is dropped.
set tech [ord::get_db_tech]
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set channel [open $block_dir/$top.lef r]
set abstract [read $channel]
close $channel
set start [string first "\n  OBS\n" $abstract]
set obstructions [string range $abstract $start end]
foreach layer [lsort -unique $supply_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] <= [[$tech findLayer $tech_max_routing_layer] getRoutingLevel]} {
    error "finish: supply pins on $layer, a signal layer"
  }
  regsub -all "\n    LAYER $layer ;\n(     RECT\[^\n\]*\n)+" $obstructions "\n" obstructions
}
set channel [open $block_dir/$top.lef w]
puts -nonewline $channel [string range $abstract 0 $start-1]$obstructions
close $channel

# GDS
source flow/lib/gds.tcl
write_gds $block_dir 6_final
puts "finish: [expr {[clock seconds] - $start_time}] s to the GDS"

# TIMING VIEWS
# The Liberty view of each corner and the SDC of each mode are written in
# sessions of their own, on two threads each and as many at a time as the
# stage's threads allow. The stage fails if any of them does.
proc wait_for {sessions} {
  set failed {}
  foreach {name channel log view} $sessions {
    if {[catch {close $channel}]} {
      lappend failed "$name ($log)"
    } elseif {![file exists $view]} {
      lappend failed "$name wrote no view ($log)"
    }
  }
  return $failed
}

set views {}
foreach corner {SS TT FF} {
  lappend views FINISH_CORNER $corner $block_dir/${top}_$corner.lib
}
foreach mode {func shift} {
  lappend views FINISH_MODE $mode $block_dir/${top}_$mode.sdc
}
set parallel [expr {max(1, [info exists ::env(THREADS)] ? $::env(THREADS) / 2 : 1)}]
set running {}
set failed {}
foreach {key name view} $views {
  file delete $view
  set log $block_dir/logs/6_finish_$name.log
  file mkdir [file dirname $log]
  set ::env($key) $name
  lappend running $name [open "|openroad -threads 2 -exit flow/lib/finish.tcl >& $log" w] $log $view
  unset ::env($key)
  if {[llength $running] == 4 * $parallel} {
    lappend failed {*}[wait_for $running]
    set running {}
  }
}
lappend failed {*}[wait_for $running]
if {[llength $failed]} {
  error "finish: timing views failed: [join $failed {, }]"
}
puts "finish: Liberty views for SS, TT and FF, SDC for func and shift"
