set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/salmon_pal"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$block_dir/6_final.spef"}]
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "$block_dir/slack_correlation"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$block_dir/slack_correlation.rpt"}]
set window_ps 50.0
set time_limit_s 900

# Each stage is timed in a session of its own, two at a time on half the
# threads each. A pre-route figure must be no more optimistic than the routed,
# extracted one, and within 50 ps of it.
set stages [list \
  place $block_dir/3_place.odb \
  cts $block_dir/4_cts.odb \
  global_route $block_dir/5_1_grt.odb \
  routed $block_dir/6_final.odb]
foreach {stage odb} $stages {
  set name [string toupper $stage]_ODB
  if {[info exists ::env($name)]} {
    dict set stages $stage $::env($name)
  }
}
foreach path [concat [dict values $stages] [list $spef]] {
  if {![file exists $path]} {
    puts "FAIL slack correlation: no $path"
    exit 1
  }
}
file mkdir $work_dir
set ::env(SPEF) $spef
set sessions {}
set endings {}
foreach {stage odb} $stages {
  set ::env(STAGE) $stage
  set ::env(ODB) $odb
  set log $work_dir/$stage.log
  file delete $log
  set command "timeout $time_limit_s openroad -no_splash -threads [expr {max(1, $threads / 2)}] -exit scripts/stage_slack.tcl"
  if {[catch {open "|$command >& $log" w} channel]} {
    puts "FAIL slack correlation: cannot start $stage: $channel"
    exit 1
  }
  lappend sessions $stage $channel
  if {[llength $sessions] == 4} {
    foreach {running channel} $sessions {
      if {[catch {close $channel} status]} {
        dict set endings $running $status
      }
    }
    set sessions {}
  }
}

set figures {}
foreach {stage odb} $stages {
  set output ""
  if {[file exists $work_dir/$stage.log]} {
    set channel [open $work_dir/$stage.log r]
    set output [read $channel]
    close $channel
  }
  if {![regexp -line {^FIGURE \S+ wns (\S+) median (\S+) margin (\S+)$} $output -> wns median margin]} {
    set ending [expr {[dict exists $endings $stage] ? " ([dict get $endings $stage])" : ""}]
    puts "FAIL slack correlation: $stage did not time$ending: [lindex [split [string trim $output] \n] end]"
    exit 1
  }
  dict set figures $stage [list $wns $median $margin]
}

# FIGURES
lassign [dict get $figures routed] routed_wns routed_median routed_margin
set failed 0
set lines [list "stage          margin   WNS   routed   median of 500   routed"]
foreach stage {place cts global_route} {
  lassign [dict get $figures $stage] wns median margin
  set notes {}
  foreach {label value reference} [list WNS $wns $routed_wns median $median $routed_median] {
    set gap [expr {$reference - $value}]
    if {$gap < 0} {
      lappend notes "$label [format %.1f [expr {-$gap}]] ps optimistic"
    } elseif {$gap > $window_ps} {
      lappend notes "$label [format %.1f $gap] ps pessimistic"
    }
  }
  if {[llength $notes]} {
    incr failed
  }
  lappend lines [format "%-13s %5s %7.1f %7.1f %11.1f %12.1f   %s" $stage $margin $wns $routed_wns $median $routed_median \
    [expr {[llength $notes] ? [join $notes ", "] : "ok"}]]
}
if {$routed_margin != 0} {
  lappend lines "fault: routed figures carry $routed_margin ps of extra uncertainty"
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "%s slack correlation: %d of 3 pre-route stages within 0 to %.0f ps below the routed WNS %.1f ps and median %.1f ps" \
  $verdict [expr {3 - $failed}] $window_ps $routed_wns $routed_median]
exit [expr {$failed ? 1 : 0}]
