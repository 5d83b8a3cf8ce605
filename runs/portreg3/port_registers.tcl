# PORT REGISTERS
# The registers that a port reaches, or that reach a port, through logic
# alone, by full instance name.
proc port_register_names {inputs outputs} {
  set names {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $names
}

# {clock {register {corner offset_ps}}} against each clock's mean arrival
# at every corner, {leaf {corner mean_offset_ps}} for every leaf net, and
# {register clock_pin} in the database.
proc port_register_offsets {port_registers} {
  set registers {}
  set clock_pins {}
  set leaf_sums {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sums {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $seconds}]
      }
    }
    dict for {pin corners} $pins {
      set name [sta::get_full_name [$pin instance]]
      set leaf [[[sta::sta_to_db_pin $pin] getNet] getName]
      dict for {corner seconds} $corners {
        set offset [expr {($seconds - [dict get $sums $corner] / [dict size $pins]) * 1e12}]
        if {[dict exists $port_registers $name]} {
          dict set registers $clock $name $corner $offset
          dict set clock_pins $name [sta::sta_to_db_pin $pin]
        }
        dict lappend leaf_sums $leaf $corner $offset
      }
    }
  }
  set leaves {}
  dict for {leaf pairs} $leaf_sums {
    set totals {}
    set counts {}
    foreach {corner offset} $pairs {
      dict incr counts $corner
      dict set totals $corner [expr {([dict exists $totals $corner] ? [dict get $totals $corner] : 0.0) + $offset}]
    }
    dict for {corner total} $totals {
      dict set leaves $leaf $corner [expr {$total / [dict get $counts $corner]}]
    }
  }
  return [list $registers $leaves $clock_pins]
}

proc worst_offset {corners} {
  set worst 0.0
  dict for {corner offset} $corners {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# The cell that gates or starts the clock of a tree net: the first driver
# above it that is not a buffer, or the port. A register may only be fed
# from a net with the same source, or it would change its clock gate.
proc clock_net_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "cell [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# {corner seconds} of the clock's rising edge at a database pin.
proc clock_pin_arrival {iterm clock} {
  set pin [sta::get_port_pin_error pin [sta::find_pin [$iterm getName]]]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock]} {
    return {}
  }
  return [dict get $found $clock]
}

# A port register further than bound_ps from its clock's mean arrival at
# any corner is clocked by a buffer of its own, placed at the register and
# fed from the tree net, within reach_um, whose nearest load plus the
# buffer's delay comes closest to the mean at every corner. The buffer's
# delay starts at buffer_ps, and a register that already has its buffer
# takes the delay that it measured. Whole leaves are left alone: fed from
# one buffer higher or resized, a leaf moves every register on it by a
# stage, and with the scan chain ends in the set that spread them to
# -109 ps. Returns the number of registers changed.
proc balance_port_registers {port_registers bound_ps reach_um buffer_master buffer_ps wire_ohm_per_um wire_ff_per_um label} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [port_register_offsets $port_registers] registers leaves clock_pins
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend means $clock $corner $seconds
      }
    }
  }

  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lappend nets $net
  }

  set changed 0
  dict for {clock names} $registers {
    set mean {}
    foreach {corner seconds} [dict get $means $clock] {
      dict lappend mean $corner $seconds
    }
    dict for {corner values} $mean {
      dict set mean $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
    }
    dict for {name corners} $names {
      set offset [worst_offset $corners]
      if {abs($offset) <= $bound_ps} continue
      set pin [dict get $clock_pins $name]
      set inst [$pin getInst]
      set leaf [$pin getNet]
      set driver [[$leaf getFirstOutput] getInst]
      set own [string match clkbuf_port_* [$driver getName]]
      set delays {}
      if {$own} {
        set input [clock_pin_arrival [$driver findITerm A] $clock]
        dict for {corner seconds} $input {
          dict set delays $corner [expr {[dict get $corners $corner] + [dict get $mean $corner] - $seconds * 1e12}]
        }
        set source [clock_net_source [[$driver findITerm A] getNet]]
      } else {
        foreach corner [dict keys $corners] {
          dict set delays $corner $buffer_ps
        }
        set source [clock_net_source $leaf]
      }

      lassign [$inst getLocation] x y
      set best ""
      set best_offset $offset
      foreach net $nets {
        if {$net eq $leaf || [string match clknet_port_* [$net getName]]} continue
        set feed [$net getFirstOutput]
        lassign [[$feed getInst] getLocation] driver_x driver_y
        set length [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / [$block getDbUnitsPerMicron]}]
        if {$length > $reach_um || [clock_net_source $net] ne $source} continue
        set arrival [clock_pin_arrival $feed $clock]
        if {![dict size $arrival]} continue
        set wire_ps [expr {0.5 * $wire_ohm_per_um * $wire_ff_per_um * $length * $length * 1e-3}]
        set worst 0.0
        dict for {corner seconds} $arrival {
          if {![dict exists $delays $corner]} continue
          set predicted [expr {$seconds * 1e12 + $wire_ps + [dict get $delays $corner] - [dict get $mean $corner]}]
          if {abs($predicted) > abs($worst)} {
            set worst $predicted
          }
        }
        if {abs($worst) < abs($best_offset) - 3} {
          set best $net
          set best_offset $worst
        }
      }
      if {$best eq ""} {
        puts [format "%s: %s %+.1f ps from the mean, no tree net within %g um serves better" $label $name $offset $reach_um]
        continue
      }
      if {$own} {
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $best
        puts [format "%s: %s %+.1f ps from the mean, %s now fed from %s (%+.1f ps expected)" $label $name $offset \
          [$driver getName] [$best getName] $best_offset]
      } else {
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] clkbuf_port_[$inst getId]]
        set output [odb::dbNet_create $block clknet_port_[$inst getId]]
        $output setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $output
        $pin disconnect
        $pin connect $output
        puts [format "%s: %s %+.1f ps from the mean, own buffer %s fed from %s (%+.1f ps expected)" $label $name $offset \
          [$buffer getName] [$best getName] $best_offset]
      }
      incr changed
    }
  }
  return $changed
}

# Per clock and corner: the number of port registers and their lowest and
# highest offset from the mean arrival.
proc port_register_spread {port_registers} {
  lassign [port_register_offsets $port_registers] registers leaves
  set lines {}
  dict for {clock names} $registers {
    set low {}
    set high {}
    dict for {name corners} $names {
      dict for {corner offset} $corners {
        dict set low $corner [expr {[dict exists $low $corner] ? min([dict get $low $corner], $offset) : $offset}]
        dict set high $corner [expr {[dict exists $high $corner] ? max([dict get $high $corner], $offset) : $offset}]
      }
    }
    dict for {corner value} $low {
      lappend lines [format "%-8s %-4s port registers %4d  from the mean %+6.1f to %+6.1f ps" \
        $clock $corner [dict size $names] $value [dict get $high $corner]]
    }
  }
  return $lines
}
