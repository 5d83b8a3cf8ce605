set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/salmon_pal"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$block_dir/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$block_dir/6_final.spef"}]
set setup [expr {[info exists ::env(TECH_SETUP)] ? $::env(TECH_SETUP) : "build/tech/setup.tcl"}]
set corners {SS TT FF}
set clock_names {core_clk reg_clk}
set limit_ps 30.0

# CORNER SESSION
# Run by openroad, one corner a session, since a session with several corners
# mixes their clock latencies. Each register's latency is the midpoint of its
# early and late clock arrival, and the mean is taken over every register
# clock pin of the clock, macros aside, as the port budgets count it.
proc mean_latency {pins} {
  set sum 0.0
  dict for {pin arrival} $pins {
    set sum [expr {$sum + [lindex $arrival 1]}]
  }
  return [expr {$sum / [dict size $pins]}]
}

if {[info commands read_db] ne ""} {
  if {[catch {
    set corner $::env(PORT_REGISTER_CORNER)
    source $setup
    foreach lib [concat $tech_libraries($corner) $tech_macro_libraries] {
      read_liberty $lib
    }
    read_db $odb
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    # The SDC asks for arrivals before any parasitics are read, so the SPEF
    # is read after it and every delay is computed again.
    read_spef $spef

    # A clock net that the SPEF leaves out would time with no wire at all.
    set clock_nets 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
      incr clock_nets
      set timed_net [sta::find_net [$net getName]]
      if {$timed_net eq "NULL" || [$timed_net wire_capacitance [sta::cmd_scene] max] <= 0} {
        error "clock net [$net getName] has no extracted parasitics in $spef"
      }
    }
    if {!$clock_nets} {
      error "no routed clock net in $odb"
    }

    if {[info commands ::clock_arrival::latencies] eq ""} {
      error "the SDC did not load the clock arrival helper"
    }
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict size $latencies]} {
      error "no clock reaches a register"
    }

    # Registers that capture a timed path from an input port. Paths under a
    # delay bound (the asynchronous resets and crossings) set no port budget.
    set port_registers {}
    set inputs [all_inputs -no_clocks]
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000] {
      if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
      dict set port_registers [get_full_name [[$end target_clk_path] pin]] 1
    }

    # Registers that launch into an output port with an output delay
    set outputs {}
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000] {
      if {[$end is_output_delay]} {
        lappend outputs [$end pin]
      }
    }
    if {[llength $outputs]} {
      foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        dict set port_registers [get_full_name $pin] 1
      }
    }

    # FAULT
    # With FAULT=1 the core_clk port register nearest the mean is read 60 ps
    # late at SS.
    set faulted ""
    if {[info exists ::env(FAULT)] && $::env(FAULT) && $corner eq "SS" && [dict exists $latencies core_clk]} {
      set pins [dict get $latencies core_clk]
      set mean [mean_latency $pins]
      set nearest 1e30
      dict for {pin arrival} $pins {
        set offset [expr {abs([lindex $arrival 1] - $mean)}]
        if {[dict exists $port_registers [get_full_name $pin]] && $offset < $nearest} {
          set nearest $offset
          set faulted $pin
        }
      }
      if {$faulted eq ""} {
        error "no core_clk port register to offset"
      }
      set arrival [dict get $pins $faulted]
      dict set latencies core_clk $faulted [list [lindex $arrival 0] [expr {[lindex $arrival 1] + 60e-12}]]
      puts "fault: [get_full_name $faulted] read 60 ps late at SS"
    }

    # ARRIVALS
    dict for {clock pins} $latencies {
      set mean [mean_latency $pins]
      puts [format "CLOCK %s mean %.2f registers %d" $clock [expr {$mean * 1e12}] [dict size $pins]]
      dict for {pin arrival} $pins {
        set name [get_full_name $pin]
        if {![dict exists $port_registers $name]} continue
        puts [format "PORT %s %.2f %s" $clock [expr {([lindex $arrival 1] - $mean) * 1e12}] $name]
      }
    }
  } message]} {
    puts "ERROR: $message"
    exit 1
  }
  puts "DONE"
  exit 0
}

# CORNERS
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "$block_dir/port_registers"}]
set time_limit_s 900

foreach path [list $odb $spef $setup constraints/func.sdc] {
  if {![file exists $path]} {
    puts "FAIL port registers: no $path"
    exit 1
  }
}
file mkdir $work_dir
set script [file normalize [info script]]
set clocks {}
foreach corner $corners {
  set log $work_dir/$corner.log
  set ::env(PORT_REGISTER_CORNER) $corner
  set start [clock seconds]
  set status [catch {exec timeout $time_limit_s openroad -no_splash -threads $threads -exit $script >& $log}]
  set channel [open $log r]
  set output [read $channel]
  close $channel
  foreach line [split $output \n] {
    if {[string match "fault: *" $line]} {
      puts $line
    }
  }
  if {$status || ![regexp -line {^DONE$} $output]} {
    set reason [lindex [split [string trim $output] \n] end]
    puts "FAIL port registers: $corner did not measure ($reason), see $log"
    exit 1
  }
  foreach line [split $output \n] {
    if {[regexp {^CLOCK (\S+) mean (\S+) registers (\d+)$} $line -> clock mean count]} {
      dict set clocks $corner $clock [list $mean $count]
      set offsets($corner,$clock) {}
    } elseif {[regexp {^PORT (\S+) (\S+) (\S+)$} $line -> clock offset name]} {
      lappend offsets($corner,$clock) [list $offset $name]
    }
  }
  puts "$corner: [expr {[clock seconds] - $start}] s"
}

# FIGURES
set lines [list [format "%-6s %-8s %9s %10s %6s %9s %9s %8s" corner clock "mean ps" registers port "early ps" "late ps" outside]]
set outside {}
set over_by_corner {}
set worst {0.0}
set problems {}
foreach corner $corners {
  if {![dict exists $clocks $corner]} {
    lappend problems "$corner gave no arrivals"
    continue
  }
  foreach clock $clock_names {
    if {![dict exists $clocks $corner $clock]} {
      lappend problems "$corner: $clock reaches no register"
      continue
    }
    lassign [dict get $clocks $corner $clock] mean count
    if {![llength $offsets($corner,$clock)]} {
      lappend problems "$corner: no $clock port register"
      continue
    }
    set sorted [lsort -real -index 0 $offsets($corner,$clock)]
    set over 0
    foreach item $sorted {
      lassign $item offset name
      if {abs($offset) > $limit_ps} {
        incr over
        dict incr over_by_corner $corner
        lappend outside [format "  %-3s %-8s %+7.1f ps  %s" $corner $clock $offset $name]
      }
      if {abs($offset) > [lindex $worst 0]} {
        set worst [list [expr {abs($offset)}] $offset $corner $clock $name]
      }
    }
    lappend lines [format "%-6s %-8s %9.1f %10d %6d %+9.1f %+9.1f %8d" $corner $clock $mean $count \
      [llength $sorted] [lindex $sorted 0 0] [lindex $sorted end 0] $over]
  }
}
puts [join $lines \n]
if {[llength $outside]} {
  puts [format "registers outside %.0f ps of their clock's mean:" $limit_ps]
  puts [join $outside \n]
}

# VERDICT
if {[llength $problems]} {
  puts "FAIL port registers: cannot measure, [join $problems {, }]"
  exit 1
}
set total 0
set counts {}
foreach clock $clock_names {
  incr total [llength $offsets(SS,$clock)]
  lappend counts "[llength $offsets(SS,$clock)] $clock"
}
lassign $worst size offset corner clock name
set worst_text [format "worst %+.1f ps from the %s mean at %s (%s)" $offset $clock $corner $name]
if {[llength $outside]} {
  set spread {}
  dict for {corner over} $over_by_corner {
    lappend spread "$over at $corner"
  }
  if {[llength $spread] > 1} {
    set spread [list [join [lrange $spread 0 end-1] ", "] [lindex $spread end]]
  }
  puts [format "FAIL port registers: %d port registers, of which %s lie more than %.0f ps from their clock's mean, %s" \
    $total [join $spread " and "] $limit_ps $worst_text]
  exit 1
}
puts [format "PASS port registers: %s port registers within %.0f ps of their clock's mean at SS, TT and FF, %s" \
  [join $counts " and "] $limit_ps $worst_text]
exit 0
