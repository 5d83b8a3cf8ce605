set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/salmon_pal"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$block_dir/6_final.odb"}]
set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$block_dir/scan_chains_final.txt"}]
set chain_count 16
set balance_limit 0.10

# The chains are traced in the database from each scan input through SI pins,
# the lockup latch, buffers and inverters to a scan output, and held to the
# chain file.
proc bus_port {block bus index} {
  foreach name [list "$bus\[$index\]" "$bus\\\[$index\\\]"] {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "no port $bus\[$index\]"
}

# The chain's next element behind a net: an SI pin, a latch D pin or a scan
# output, through any buffers or inverters that repair put on the link.
proc next_links {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop [$inst getName]]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch [$inst getName]]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      lappend found {*}[next_links [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

if {[catch {
  foreach path [list $odb $chain_file] {
    if {![file exists $path]} {
      error "no $path"
    }
  }
  read_db $odb
  set block [ord::get_db_block]

  set expected {}
  set channel [open $chain_file r]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\d+) (\d+) (\S+) (\S+) (\S+)$} $line -> chain position name master clock]} {
      error "unparsed line in $chain_file: $line"
    }
    if {![string match DLL* $master]} {
      dict lappend expected $chain $name
    }
  }
  close $channel
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $expected $chain]} {
      error "chain $chain is missing from $chain_file"
    }
  }
  if {[dict size $expected] != $chain_count} {
    error "$chain_file lists [dict size $expected] chains"
  }

  # Spare flops stay off the chains until a change takes them.
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }

  # FAULT
  # With FAULT=1 the scan input of chain 0 skips its first 80 flops, which
  # leaves them on no chain.
  if {[info exists ::env(FAULT)] && $::env(FAULT)} {
    set names [dict get $expected 0]
    set first [[$block findInst [lindex $names 0]] findITerm SI]
    set skipped [[$block findInst [lindex $names 80]] findITerm SI]
    set source [$first getNet]
    $first disconnect
    $skipped disconnect
    $skipped connect $source
    puts "fault: chain 0 enters at [lindex $names 80]"
  }

  # TRACE
  set lengths {}
  set problems {}
  set chained 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[bus_port $block scan_in $chain] getNet]
    set names {}
    while 1 {
      set links [next_links $net]
      if {[llength $links] != 1} {
        error "chain $chain: [llength $links] scan loads after [llength $names] flops"
      }
      lassign [lindex $links 0] kind name
      if {$kind eq "port"} break
      set inst [$block findInst $name]
      if {$kind eq "flop"} {
        lappend names $name
        set net [[$inst findITerm QN] getNet]
      } else {
        set net [[$inst findITerm Q] getNet]
      }
      if {$net eq "NULL" || [llength $names] > $scan_flops} {
        error "chain $chain: no way on after [llength $names] flops"
      }
    }
    if {$name ne [[bus_port $block scan_out $chain] getName]} {
      error "chain $chain ends on $name"
    }
    if {$names ne [dict get $expected $chain]} {
      lappend problems "chain $chain differs from the chain file"
    }
    lappend lengths [llength $names]
    incr chained [llength $names]
    foreach name $names {
      if {[string match spare_* $name]} {
        lappend problems "spare flop $name on chain $chain"
      }
    }
  }
  if {$chained != $scan_flops} {
    lappend problems "[expr {$scan_flops - $chained}] of $scan_flops scan flops on no chain"
  }
} message]} {
  puts "FAIL scan balance: $message"
  exit 1
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {double($longest - $shortest) / $shortest}]
set verdict [expr {$spread <= $balance_limit && ![llength $problems] ? "PASS" : "FAIL"}]
set line [format "%s scan balance: %d chains of %d to %d flops, spread %.1f%% (limit %.0f%%), %d of %d scan flops chained, %d spare flops on no chain" \
  $verdict $chain_count $shortest $longest [expr {100 * $spread}] [expr {100 * $balance_limit}] $chained $scan_flops $spare_flops]
puts [join [concat [list $line] $problems] ", "]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
