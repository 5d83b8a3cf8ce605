source $::env(TECH_SETUP)
set block_dir $::env(BLOCK_DIR)
set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "$block_dir/6_final.odb"}]
set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$block_dir/scan_chains.txt"}]
set spread_limit 25.0
set centre_tolerance 5.0
set area_range {1.0 3.0}
set tie_fanout 16
set failures {}
set figures {}

proc fail {item message} {
  lappend ::failures "$item: $message"
}

if {[catch {
  if {![file exists $stage_db]} {
    error "no $stage_db"
  }
  read_db $stage_db
  set block [ord::get_db_block]
  source flow/lib/spares.tcl

  # Spares that a metal-only change has taken are left out of the group's
  # checks, and their group no longer counts as complete.
  set used [dict create]
  if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set channel [open $::env(SPARES_USED) r]
    foreach name [split [string trim [read $channel]] "\n"] {
      if {$name ne ""} {
        dict set used [string trim $name] 1
      }
    }
    close $channel
  }

  # FAULT
  # The first spare flop goes into a chain: it takes the scan input of the
  # first flop whose SI is driven by another flop, and drives it.
  if {[info exists ::env(FAULT)] && $::env(FAULT)} {
    set spare [$block findInst spare_0_flop0]
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]]} continue
      set si [$inst findITerm SI]
      if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
      set link [$si getNet]
      set driver ""
      foreach iterm [$link getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} continue
      $spare setDoNotTouch 0
      set spare_si [$spare findITerm SI]
      [$spare_si getNet] setDoNotTouch 0
      $spare_si disconnect
      $spare_si connect $link
      $si disconnect
      set new [odb::dbNet_create $block spare_fault_link]
      [$spare findITerm QN] connect $new
      $si connect $new
      puts "fault: spare_0_flop0 put into the chain ahead of [$inst getName]"
      break
    }
  }

  # GROUPS
  set plan [dict create]
  foreach cell [spare_group_cells] {
    lassign $cell name master tie
    dict set plan $name [list $master $tie]
  }
  set groups [dict create]
  set spare_area 0.0
  set spare_count 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group name]} continue
    dict lappend groups $group $inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
    incr spare_count
    if {[string match *_SL [$master getName]]} {
      fail vt "[$inst getName] is SLVT ([$master getName])"
    }
  }

  set clock_port $::spare_clock
  proc on_clock_tree {net} {
    # Back from the net through buffers and inverters to a port.
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [expr {[$bterm getName] eq $::clock_port}]
      }
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|CLKBUF|INV|HB)} [$master getName]]} {
          return 0
        }
        set next [[[$iterm getInst] findITerm A] getNet]
      }
      set net $next
    }
    return 0
  }

  set channels [spare_keepouts 1]
  set complete {}
  set taken {}
  set taken_centres {}
  dict for {group insts} $groups {
    set names {}
    set group_ok 1
    set x 0.0
    set y 0.0
    foreach inst $insts {
      regexp {^spare_\d+_(\w+)$} [$inst getName] -> name
      lappend names $name
      set box [$inst getBBox]
      set x [expr {$x + [spare_um [expr {([$box xMin] + [$box xMax]) / 2.0}]]}]
      set y [expr {$y + [spare_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]}]
      if {![dict exists $plan $name]} {
        fail groups "[$inst getName] is not in the plan's mix"
        set group_ok 0
        continue
      }
      lassign [dict get $plan $name] master tie
      if {[[$inst getMaster] getName] ne $master} {
        fail groups "[$inst getName] is [[$inst getMaster] getName], not $master"
        set group_ok 0
      }
      if {![$inst isPlaced]} {
        fail keep "[$inst getName] is not placed"
      }
      if {[dict exists $used [$inst getName]]} {
        set group_ok 0
        dict set taken $group 1
        continue
      }
      if {[spare_overlaps $channels {*}[spare_box_um $box]]} {
        fail keep "[$inst getName] stands on a macro, its halo or a pin channel"
      }
      set sequential [[$inst getMaster] isSequential]
      if {!$sequential && ![$inst isDoNotTouch]} {
        fail keep "[$inst getName] is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
          set pin [[$iterm getMTerm] getName]
          if {$sequential && $pin eq $::spare_clock_pin} {
            if {$net eq "NULL" || ![on_clock_tree $net]} {
              fail ties "[$inst getName]/$pin is not on $::spare_clock's tree"
              set group_ok 0
            }
          } elseif {$net eq "NULL" || [$net getName] ne "spare_${group}_$tie"} {
            fail ties "[$inst getName]/$pin is not on its tie net spare_${group}_$tie"
            set group_ok 0
            if {$pin eq "SI"} {
              fail scan "[$inst getName]/SI is off its tie"
            }
          }
        } elseif {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
          if {$tie eq "-"} {
            set kind [string range $name 0 end-1]
            if {$net eq "NULL" || [$net getName] ne "spare_${group}_$kind"} {
              fail ties "[$inst getName] does not drive spare_${group}_$kind"
              set group_ok 0
              continue
            }
            if {![$net isDoNotTouch]} {
              fail keep "tie net [$net getName] is not dont_touch"
            }
            foreach load [$net getITerms] {
              if {$load eq $iterm} continue
              if {![string match spare_${group}_* [[$load getInst] getName]]} {
                fail ties "tie net [$net getName] reaches [[$load getInst] getName]"
                set group_ok 0
              }
            }
            if {[llength [$net getITerms]] - 1 > $tie_fanout} {
              fail ties [format "tie net %s has %d loads, over %d" [$net getName] [expr {[llength [$net getITerms]] - 1}] $tie_fanout]
            }
            if {[llength [$net getBTerms]]} {
              fail ties "tie net [$net getName] reaches a port"
              set group_ok 0
            }
          } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            fail outputs "[$inst getName]/[[$iterm getMTerm] getName] has a load on [$net getName]"
            set group_ok 0
            if {$sequential} {
              fail scan "[$inst getName] drives [$net getName]"
            }
          }
        }
      }
    }
    foreach name [dict keys $plan] {
      if {$name ni $names} {
        fail groups "group $group has no $name"
        set group_ok 0
      }
    }
    set centre [list $group [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
    if {$group_ok} {
      lappend complete $centre
    } elseif {[dict exists $taken $group]} {
      lappend taken_centres $centre
    }
  }

  # Every planned centre has a complete group near it, or the group whose
  # spares a metal-only change has taken.
  set centres [spare_centres]
  foreach centre $centres {
    lassign $centre cx cy
    set found 0
    foreach group [concat $complete $taken_centres] {
      lassign $group name gx gy
      if {abs($gx - $cx) + abs($gy - $cy) <= $centre_tolerance} {
        set found 1
        break
      }
    }
    if {!$found} {
      fail groups [format "no complete group within %.0f um of the planned centre (%.1f, %.1f)" $centre_tolerance $cx $cy]
    }
  }

  # Chains
  if {[file exists $chain_file]} {
    set channel [open $chain_file r]
    set text [read $channel]
    close $channel
    if {[regexp {\mspare_\d+_\w+} $text name]} {
      fail scan "$name is in $chain_file"
    }
  } else {
    fail scan "no chain file $chain_file"
  }

  # AREA AND SPREAD
  set distances {}
  set logic_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILL|DECAP|TAP)} [$master getName]]} continue
    set logic_area [expr {$logic_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
    set box [$inst getBBox]
    set x [spare_um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set best 1e9
    foreach group $complete {
      set d [expr {abs([lindex $group 1] - $x) + abs([lindex $group 2] - $y)}]
      if {$d < $best} {
        set best $d
        set nearest [$inst getName]
      }
    }
    lappend distances [list $best [$inst getName] $x $y]
  }
  set share [expr {100.0 * $spare_area / $logic_area}]
  lappend figures [format "%d groups (%d complete, %d planned), %d cells, %.1f um2, %.2f%% of the other cells' %.0f um2" \
    [dict size $groups] [llength $complete] [llength $centres] $spare_count $spare_area $share $logic_area]
  if {[dict size $taken]} {
    lappend figures "groups whose spares the change took: [lsort -integer [dict keys $taken]]"
  }
  if {$share < [lindex $area_range 0] || $share > [lindex $area_range 1]} {
    fail area [format "spares are %.2f%% of the cell area, outside %.0f%% to %.0f%%" $share {*}$area_range]
  }
  set distances [lsort -real -index 0 $distances]
  if {![llength $distances]} {
    error "no logic cells"
  }
  set worst [lindex $distances end]
  set p95 [lindex $distances [expr {int(ceil(0.95 * [llength $distances])) - 1}] 0]
  lappend figures [format "spread over %d cells: worst %.1f um (%s at %.1f, %.1f), 95th percentile %.1f um" \
    [llength $distances] {*}$worst $p95]
  foreach entry [lreverse $distances] {
    if {[lindex $entry 0] <= $spread_limit} break
    fail spread [format "%s at (%.1f, %.1f) is %.1f um from a complete group" {*}[lrange $entry 1 3] [lindex $entry 0]]
  }
} message]} {
  fail run $message
}

foreach figure $figures {
  puts "spares: $figure"
}
foreach failure [lrange $failures 0 49] {
  puts "SPARES FAIL $failure"
}
if {[llength $failures]} {
  puts "FAIL spare cells: [llength $failures] findings in $stage_db"
  exit 1
}
puts "PASS spare cells: groups, area, ties, outputs, scan, vt, keep-outs and spread in $stage_db"
