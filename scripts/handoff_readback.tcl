set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/salmon_pal"}]
set views [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$block_dir/handoff"}]
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "$block_dir/handoff_readback"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$views/readback.rpt"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set top [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "salmon_pal"}]
if {![info exists ::env(TECH_SETUP)]} {
  set ::env(TECH_SETUP) build/tech/setup.tcl
}
set limit_ps 5.0
set time_limit_s 1200

proc fail {message} {
  puts "FAIL hand-off read-back: $message"
  exit 1
}

# VIEWS
set files [list $top.gds $top.lef $top.v $top.spef ${top}_func.sdc ${top}_shift.sdc]
foreach corner {SS TT FF} {
  lappend files ${top}_$corner.lib
  dict set view_libs $corner $views/${top}_$corner.lib
}
foreach name $files {
  if {![file exists $views/$name]} {
    fail "no $views/$name"
  }
}
file mkdir $work_dir

# FAULT
# With FAULT=1 the slow view stands in for the fast one, as if the fast view
# had been written at the wrong corner.
if {[info exists ::env(FAULT)] && $::env(FAULT)} {
  dict set view_libs FF [dict get $view_libs SS]
  puts "fault: the SS Liberty view is read as the FF view"
}

# WRAPPER
# A top of the block's ports with the block as its one instance, from the
# port declarations of the netlist view.
set channel [open $views/$top.v r]
set ports {}
set declared {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
    lappend declared $line
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
    lappend names $name
  } elseif {[llength $declared] && [regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
    break
  }
}
close $channel
if {![dict size $ports]} {
  fail "no port declarations in $views/$top.v"
}
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
set channel [open $work_dir/wrapper.v w]
puts $channel "module ${top}_readback ([join $names {, }]);"
puts $channel [join $declared \n]
puts $channel "  $top u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# SESSIONS
# The block is timed flat at SS and FF from its netlist and SPEF, and each
# Liberty view in a session of its own, at most THREADS sessions at a time.
set sessions {}
foreach corner {SS FF} {
  lappend sessions flat_$corner [list CORNER $corner] "sta -no_splash -exit scripts/handoff_readback_flat.tcl"
}
foreach corner {SS TT FF} {
  lappend sessions views_$corner [list CORNER $corner VIEW_LIB [dict get $view_libs $corner] WRAPPER $work_dir/wrapper.v] \
    "openroad -no_splash -threads 1 -exit scripts/handoff_readback_views.tcl"
}
lappend sessions netlist {} "openroad -no_splash -threads 1 -exit scripts/handoff_readback_netlist.tcl"

set ::env(HANDOFF_DIR) $views
set ::env(BLOCK) $top
set running {}
set endings {}
foreach {name settings command} $sessions {
  foreach {key value} $settings {
    set ::env($key) $value
  }
  set log $work_dir/$name.log
  file delete $log
  if {[catch {open "|timeout $time_limit_s $command >& $log" w} channel]} {
    fail "cannot start $name: $channel"
  }
  lappend running $name $channel
  if {[llength $running] == 2 * $threads} {
    foreach {session channel} $running {
      if {[catch {close $channel} status]} {
        dict set endings $session $status
      }
    }
    set running {}
  }
}
foreach {session channel} $running {
  if {[catch {close $channel} status]} {
    dict set endings $session $status
  }
}

# Every session must end on its last line, else it did not run through.
set figures {}
foreach {name settings command} $sessions {
  set channel [open $work_dir/$name.log r]
  set output [read $channel]
  close $channel
  if {![regexp -line {^(FIGURE \S+ done all 1|NETLIST done)$} $output]} {
    set ending [expr {[dict exists $endings $name] ? " ([string trim [dict get $endings $name]])" : ""}]
    fail "$name did not run through$ending, see $work_dir/$name.log"
  }
  dict set logs $name $output
  foreach {-> corner port kind value} [regexp -all -line -inline {^FIGURE (\S+) (\S+) (\S+) (.*)$} $output] {
    dict set figures [string range $name 0 [string first _ $name]-1] $corner $port $kind $value
  }
}

set problems {}
set lines {}

# ABSTRACT
# Signal pins sit on the block's edge on the signal layers, supply pins on the
# grid's top layer M9 alone, and M1 to M8 are obstructed over the whole block.
set output [dict get $logs views_SS]
regexp -line {^MACRO (\S+) (\S+) (\S+)$} $output -> class width height
if {![info exists class] || $class ne "BLOCK"} {
  lappend problems "the LEF macro is not a BLOCK"
}
set lef_ports {}
set supply {}
foreach {-> name direction type layer edge x0 y0 x1 y1} [regexp -all -line -inline {^PIN (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $output] {
  if {$type in {POWER GROUND}} {
    dict lappend supply $name $layer
    continue
  }
  dict set lef_ports $name [string tolower $direction]
  dict lappend edges $edge $name
  dict set pin_layers $edge $layer 1
  if {$edge eq "inside"} {
    lappend problems "LEF pin $name lies inside the block"
  }
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    lappend problems "LEF pin $name is on $layer"
  }
}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supply $name]} {
    lappend problems "no $name pin in the LEF"
  } elseif {[lsort -unique [dict get $supply $name]] ne "M9"} {
    lappend problems "$name pins on [lsort -unique [dict get $supply $name]], not on M9 alone"
  }
}
set obstructed {}
foreach {-> layer x0 y0 x1 y1} [regexp -all -line -inline {^OBS (\S+) (\S+) (\S+) (\S+) (\S+)$} $output] {
  if {$x0 == 0 && $y0 == 0 && $x1 == $width && $y1 == $height} {
    lappend obstructed $layer
  } elseif {[regexp {^M\d$} $layer]} {
    lappend obstructed "$layer (part)"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {$layer ni $obstructed} {
    lappend problems "$layer is not obstructed over the whole block"
  }
}
if {[lsearch -glob $obstructed M9*] >= 0} {
  lappend problems "M9 is obstructed over the supply pins"
}
lappend lines "abstract: $class $width x $height um, [dict size $lef_ports] signal pins, supply pins VDD and VSS on\
  [lsort -unique [concat {*}[dict values $supply]]], obstructions on [join [lsort -unique $obstructed] { }]"
foreach edge {west north east south inside} {
  if {[dict exists $edges $edge]} {
    lappend lines [format "  %-6s %3d pins on %s" $edge [llength [dict get $edges $edge]] [join [lsort [dict keys [dict get $pin_layers $edge]]] { and }]]
  }
}

# PORT LISTS
# The netlist's ports, the LEF's signal pins and each Liberty view's ports
# must be the same names with the same directions.
foreach corner {SS TT FF} {
  set lib_ports {}
  foreach {-> name direction} [regexp -all -line -inline {^LIBPORT (\S+) (\S+)$} [dict get $logs views_$corner]] {
    dict set lib_ports $name $direction
  }
  dict set port_lists "Liberty $corner" $lib_ports

  # The timer lists no supply pins, so the view's text is read for them.
  set channel [open [dict get $view_libs $corner] r]
  set text [read $channel]
  close $channel
  foreach {name type} {VDD primary_power VSS primary_ground} {
    if {![regexp [format {pg_pin\("%s"\) \{\s*voltage_name : %s;\s*pg_type : %s;} $name $name $type] $text]} {
      lappend problems "$name is no $type pin of the Liberty $corner view"
    }
  }
}
dict set port_lists LEF $lef_ports
dict for {source listed} $port_lists {
  foreach name [dict keys $ports] {
    if {![dict exists $listed $name]} {
      lappend problems "$name is missing from the $source view"
    } elseif {[dict get $listed $name] ne [dict get $ports $name]} {
      lappend problems "$name is [dict get $listed $name] in the $source view"
    }
  }
  foreach name [dict keys $listed] {
    if {![dict exists $ports $name]} {
      lappend problems "$name of the $source view is not a port of the netlist"
    }
  }
}
lappend lines "ports: [dict size $ports] in the netlist, the LEF and each Liberty view"

# NETLIST
set output [dict get $logs netlist]
regexp -line {^NETLIST instances (\d+)$} $output -> instances
regexp -line {^NETLIST without_liberty (\d+)(.*)$} $output -> unmatched unmatched_names
if {![info exists instances] || ![info exists unmatched]} {
  fail "the netlist session printed no counts, see $work_dir/netlist.log"
}
if {$unmatched} {
  lappend problems "$unmatched cells of the netlist have no Liberty view:$unmatched_names"
}
lappend lines "netlist: $instances instances linked to the kit's LEF and Liberty"
foreach corner {SS FF} {
  if {[regexp -line {^Found (\d+) unannotated drivers} [dict get $logs flat_$corner] -> count]} {
    lappend lines "SPEF at $corner: $count drivers unannotated (nets with no wire)"
  }
}

# TIMING
# Each port's slack (inputs) or clock-to-output (outputs) through the Liberty
# view against the block's own timing on its SPEF, per port group.
set groups {
  west {west_*} north_in {reg_req reg_write reg_addr* reg_wdata*} scan_in {scan_in*} resets {rst_*}
  east {east_*} north_out {reg_ack reg_rdata*} scan_out {scan_out*}
}
proc group_of {port} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return other
}
# A port with no path on either side shows an infinite figure.
proc gap {flat model} {
  set flat_none [string match -nocase *inf $flat]
  set model_none [string match -nocase *inf $model]
  if {$flat_none && $model_none} {
    return 0.0
  }
  if {$flat_none || $model_none} {
    return Inf
  }
  return [expr {$model - $flat}]
}

# Two gaps are properties of the model and are listed, not judged. The views
# hold one clock-to-output, the late one, which also stands for the early one.
# The block bounds its resets by set_max_delay -ignore_clock_latency, and the
# model turns each bound into a setup arc that counts the clock latency.
proc known {group kind} {
  return [expr {$kind eq "early" || ($group eq "resets" && $kind eq "setup")}]
}

lappend lines "" "difference, Liberty view against the block's own timing (ps; slack for inputs, clock-to-output for outputs)"
lappend lines [format "%-10s %-6s %5s   %-30s %-30s" group kind ports "worst at SS" "worst at FF"]
set compared 0
foreach {group patterns} $groups {
  foreach kind {setup hold late early} {
    set row {}
    set count 0
    foreach corner {SS FF} {
      set worst 0.0
      set where -
      dict for {port kinds} [dict get $figures flat $corner] {
        if {[group_of $port] ne $group || ![dict exists $kinds $kind]} continue
        if {![dict exists $figures views $corner $port $kind]} {
          lappend problems "$port $kind at $corner is missing from the Liberty view's timing"
          continue
        }
        set difference [gap [dict get $kinds $kind] [dict get $figures views $corner $port $kind]]
        if {$corner eq "SS"} {
          incr count
        }
        if {abs($difference) > abs($worst)} {
          set worst $difference
          set where $port
        }
        if {![known $group $kind]} {
          incr compared
          if {abs($difference) > $limit_ps} {
            dict lappend misses "$group $kind $corner" "$port [format %+.1f $difference]"
          }
        }
      }
      lappend row [format "%+8.1f %-21s" $worst $where]
    }
    if {$count} {
      lappend lines [format "%-10s %-6s %5d   %s %s%s" $group $kind $count {*}$row [expr {[known $group $kind] ? "  (known)" : ""}]]
    }
  }
}
if {!$compared} {
  fail "no port figures to compare"
}
lappend lines "known: early clock-to-output, the views give the late one for both" \
  "known: resets, the views' arcs count the clock latency that the block's bound leaves out"
if {[info exists misses]} {
  dict for {key list} $misses {
    lappend problems "$key: [llength $list] ports over $limit_ps ps, first [lrange $list 0 2]"
  }
}

# DERATES
# The views carry no derate, so the block's own derates shift its figures by
# what a top adds with its own. Listed, not judged.
lappend lines "" "block's derates (5%, 10% on the macros), shift of the block's own figures (ps, known, not in the views)"
foreach {group patterns} $groups {
  foreach kind {setup hold late early} {
    set row {}
    set found 0
    foreach corner {SS FF} {
      set worst 0.0
      dict for {port kinds} [dict get $figures flat $corner] {
        if {[group_of $port] ne $group || ![dict exists $kinds $kind] || ![dict exists $kinds ${kind}_derated]} continue
        set found 1
        set difference [gap [dict get $kinds $kind] [dict get $kinds ${kind}_derated]]
        if {abs($difference) > abs($worst)} {
          set worst $difference
        }
      }
      lappend row [format %+8.1f $worst]
    }
    if {$found} {
      lappend lines [format "%-10s %-6s   SS %s   FF %s" $group $kind {*}$row]
    }
  }
}

# AS BUILT
lappend lines "" "the block's own figures, no derate (ps): setup and hold need at the pin, clock-to-output"
foreach corner {SS FF} {
  foreach {group patterns} $groups {
    set setup {}
    set hold {}
    set late {}
    set early {}
    set relation [expr {$group eq "north_in" ? 10000.0 : 1000.0}]
    dict for {port kinds} [dict get $figures flat $corner] {
      if {[group_of $port] ne $group} continue
      if {[dict exists $kinds setup] && ![string match -nocase *inf [dict get $kinds setup]]} {
        lappend setup [expr {$relation - [dict get $kinds setup]}]
      }
      if {[dict exists $kinds hold] && ![string match -nocase *inf [dict get $kinds hold]]} {
        lappend hold [expr {-[dict get $kinds hold]}]
      }
      if {[dict exists $kinds late] && ![string match -nocase *inf [dict get $kinds late]]} {
        lappend late [dict get $kinds late]
        lappend early [dict get $kinds early]
      }
    }
    if {[llength $setup]} {
      lappend lines [format "%s %-10s setup %7.1f to %7.1f   hold %s" $corner $group \
        [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::max {*}$setup] \
        [expr {[llength $hold] ? [format "%7.1f to %7.1f" [tcl::mathfunc::min {*}$hold] [tcl::mathfunc::max {*}$hold]] : "none"}]]
    }
    if {[llength $late]} {
      lappend lines [format "%s %-10s clock-to-output %7.1f to %7.1f" $corner $group \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }
  foreach clock {core_clk reg_clk} {
    if {[dict exists $figures flat $corner $clock insertion]} {
      lassign [dict get $figures flat $corner $clock insertion] least mean most count
      lappend lines [format "%s %-10s insertion delay %.1f mean, %.1f to %.1f over %d registers" $corner $clock $mean $least $most $count]
    }
  }
}

# VERDICT
foreach problem $problems {
  lappend lines "miss: $problem"
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $problems]} {
  puts "FAIL hand-off read-back: [llength $problems] misses, first: [lindex $problems 0]"
  exit 1
}
puts "PASS hand-off read-back: LEF, netlist and Liberty ports agree, $compared port figures of the SS and FF views within $limit_ps ps of the block's own timing"
exit 0
