source $::env(TECH_SETUP)
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/common.tcl
set block_dir $::env(BLOCK_DIR)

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
  read_sdc constraints/func.sdc
  read_spef $block_dir/6_final.spef
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${top}_$corner -cell_name $top $block_dir/${top}_$corner.lib
  exit
}

# DATABASE AND VIEWS
read_db $block_dir/5_5_eco.odb
read_libraries
set ::clock_tree_built 1
read_constraints global_route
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

# GDS
# KLayout finds the .lyt's LEF files from the DEF's folder, so the run-time
# copy of the platform's .lyt lists them relative to it. A wrong path only
# warns, and the GDS then loses its vias.
proc relative_path {path base} {
  set target [file split [file normalize $path]]
  set from [file split [file normalize $base]]
  while {[llength $target] && [llength $from] && [lindex $target 0] eq [lindex $from 0]} {
    set target [lrange $target 1 end]
    set from [lrange $from 1 end]
  }
  return [file join {*}[lrepeat [llength $from] ..] {*}$target]
}

set channel [open $tech_platform_dir/KLayout/asap7.lyt r]
set technology [read $channel]
close $channel
set lef_entries ""
foreach lef $tech_lefs {
  append lef_entries "<lef-files>[relative_path $lef $block_dir]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set channel [open $block_dir/6_final.lyt w]
puts -nonewline $channel $technology
close $channel

set cell_gds {}
foreach vt $tech_vt_plan {
  lappend cell_gds {*}[glob $tech_platform_dir/gds/asap7sc7p5t_28_[string map {VT ""} $vt]_*.gds]
}
# The fakeram macros have no layout and stay empty cells.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=$top \
  -rd in_def=$block_dir/6_final.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$block_dir/6_final.gds \
  -rd tech_file=$block_dir/6_final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: [expr {[clock seconds] - $start_time}] s to the GDS"

# LIBERTY VIEWS
# The three corner sessions run side by side, each with its own log, and
# the stage fails if any of them does.
set sessions {}
foreach corner {SS TT FF} {
  set ::env(FINISH_CORNER) $corner
  set log $block_dir/logs/6_finish_$corner.log
  file mkdir [file dirname $log]
  lappend sessions $corner [open "|openroad -threads 2 -exit flow/lib/finish.tcl >& $log" w] $log
}
unset ::env(FINISH_CORNER)
set failed {}
foreach {corner channel log} $sessions {
  if {[catch {close $channel} message]} {
    lappend failed "$corner ($log)"
  } elseif {![file exists $block_dir/${top}_$corner.lib]} {
    lappend failed "$corner wrote no view ($log)"
  }
}
if {[llength $failed]} {
  error "finish: Liberty views failed: [join $failed {, }]"
}
puts "finish: Liberty views for SS, TT and FF"
