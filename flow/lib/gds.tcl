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

proc write_gds {block_dir name} {
  set channel [open $::tech_platform_dir/KLayout/asap7.lyt r]
  set technology [read $channel]
  close $channel
  set lef_entries ""
  foreach lef $::tech_lefs {
    append lef_entries "<lef-files>[relative_path $lef $block_dir]</lef-files>"
  }
  regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
  set channel [open $block_dir/$name.lyt w]
  puts -nonewline $channel $technology
  close $channel

  set cell_gds {}
  foreach vt $::tech_vt_plan {
    lappend cell_gds {*}[glob $::tech_platform_dir/gds/asap7sc7p5t_28_[string map {VT ""} $vt]_*.gds]
  }
  # The fakeram macros have no layout and stay empty cells.
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
  exec klayout -zz \
    -rd design_name=$::top \
    -rd in_def=$block_dir/$name.def \
    -rd in_files=[join $cell_gds " "] \
    -rd seal_file= \
    -rd out_file=$block_dir/$name.gds \
    -rd tech_file=$block_dir/$name.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}
