namespace eval net_estimate {
  variable occupancy_steps 20
}

# EXTRACTION RULES
# Each table of the kit's OpenRCX rules gives, for a wire on one metal with a
# plane of another metal below or above it, the coupling to one neighbour and
# the fringe on that side, by the spacing to the neighbour. Tables are kept by
# {metal below above} in um and fF/um, with 0 for the substrate below and for
# nothing above. Empty tables are left out.
proc net_estimate::read_rules {path} {
  set channel [open $path r]
  set tables {}
  set key ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Metal (\d+) (OVER|UNDER) (\d+)(?: UNDER (\d+))?$} $line -> metal kind first second]} {
      if {$kind eq "UNDER"} {
        set key [list $metal 0 $first]
      } elseif {$second ne ""} {
        set key [list $metal $first $second]
      } else {
        set key [list $metal $first 0]
      }
      set rows {}
    } elseif {$key ne "" && [regexp {^([\d.e+-]+) ([\d.e+-]+) ([\d.e+-]+) ([\d.e+-]+)$} $line -> distance coupling fringe]} {
      lappend rows [list $distance [expr {1e3 * $coupling}] [expr {1e3 * $fringe}]]
    } elseif {$line eq "END DIST"} {
      if {$key ne "" && [llength $rows]} {
        dict set tables $key $rows
      }
      set key ""
    }
  }
  close $channel
  if {![dict size $tables]} {
    error "no capacitance tables in $path"
  }
  return $tables
}

# Coupling and fringe at one spacing, interpolated between the table's rows.
# Past the last row the wire is open on that side.
proc net_estimate::table_value {rows distance} {
  lassign [lindex $rows 0] near_distance near_coupling near_fringe
  if {$distance <= $near_distance} {
    return [list $near_coupling $near_fringe]
  }
  foreach row [lrange $rows 1 end] {
    lassign $row far_distance far_coupling far_fringe
    if {$distance <= $far_distance} {
      set weight [expr {($distance - $near_distance) / ($far_distance - $near_distance)}]
      return [list [expr {$near_coupling + $weight * ($far_coupling - $near_coupling)}] \
        [expr {$near_fringe + $weight * ($far_fringe - $near_fringe)}]]
    }
    lassign $row near_distance near_coupling near_fringe
  }
  return [list $near_coupling $near_fringe]
}

# Expected coupling and fringe on one side of a wire, per um, when each track
# beside it carries a conductor with probability p, independently. The
# nearest one is k tracks away with probability p(1-p)^(k-1), at a spacing of
# k pitches less the width; with none within the table the side is open.
proc net_estimate::side_caps {rows pitch width p} {
  set last [lindex $rows end 0]
  set coupling 0.0
  set fringe 0.0
  set remaining 1.0
  for {set k 1} {$k * $pitch - $width <= $last} {incr k} {
    lassign [table_value $rows [expr {$k * $pitch - $width}]] k_coupling k_fringe
    set chance [expr {$remaining * $p}]
    set coupling [expr {$coupling + $chance * $k_coupling}]
    set fringe [expr {$fringe + $chance * $k_fringe}]
    set remaining [expr {$remaining * (1.0 - $p)}]
  }
  set fringe [expr {$fringe + $remaining * [lindex $rows end 2]}]
  return [list $coupling $fringe]
}

# LAYERS
# Routing levels, directions, pitches and widths from the technology, and the
# share of each layer's area that the power grid covers.
proc net_estimate::read_layers {} {
  variable layers
  variable power_share
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level > 0} {
      dict set layers $level [dict create name [$layer getName] layer $layer \
        direction [$layer getDirection] pitch [expr {double([$layer getPitch]) / $micron}] \
        width [expr {double([$layer getWidth]) / $micron}]]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set power_share {}
  dict for {level data} $layers {
    dict set power_share $level 0.0
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > 0} {
          dict set power_share $level [expr {[dict get $power_share $level] + double([$box getDX]) * [$box getDY] / $core_area}]
        }
      }
    }
  }
}

# SIDE TABLES
# For every metal and every pair of planes below and above it, the expected
# coupling and fringe of one side at occupancies 0, 1/20, ... 1.
proc net_estimate::build_side_tables {rules_file} {
  variable layers
  variable side_tables
  variable occupancy_steps
  set tables [read_rules $rules_file]
  set side_tables {}
  dict for {key rows} $tables {
    lassign $key metal below above
    if {![dict exists $layers $metal]} continue
    set pitch [dict get $layers $metal pitch]
    set width [dict get $layers $metal width]
    set values {}
    for {set step 0} {$step <= $occupancy_steps} {incr step} {
      lappend values [side_caps $rows $pitch $width [expr {double($step) / $occupancy_steps}]]
    }
    dict set side_tables $key $values
  }
}

proc net_estimate::side_lookup {metal below above p} {
  variable side_tables
  variable occupancy_steps
  foreach key [list [list $metal $below $above] [list $metal $below 0] [list $metal 0 $above] [list $metal 0 0]] {
    if {[dict exists $side_tables $key]} break
  }
  set values [dict get $side_tables $key]
  set position [expr {min(max($p, 0.0), 1.0) * $occupancy_steps}]
  set index [expr {min(int($position), $occupancy_steps - 1)}]
  set weight [expr {$position - $index}]
  lassign [lindex $values $index] low_coupling low_fringe
  lassign [lindex $values [expr {$index + 1}]] high_coupling high_fringe
  return [list [expr {$low_coupling + $weight * ($high_coupling - $low_coupling)}] \
    [expr {$low_fringe + $weight * ($high_fringe - $low_fringe)}]]
}

# OCCUPANCY
# The share of a GCell's tracks on a layer that carry a conductor at the
# routed stage: the global route's own wires through it, the power grid's
# share of the layer, and on M2 and M3 the wires of nets that the global
# router keeps inside one GCell, taken as their pins' half perimeter. The
# router's usage figure is not used, because it also counts its reserved
# tracks and the SRAMs' obstructions, which the extraction never sees.
proc net_estimate::count_occupancy {} {
  variable layers
  variable grid_x
  variable grid_y
  variable wires
  variable local_length
  variable gcell_size
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "no GCell grid in the database"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set gcell_size [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  array unset wires
  array unset local_length
  array set wires {}
  array set local_length {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set spans 0
    foreach guide [$net getGuides] {
      lassign [guide_cells $guide] level x0 y0 x1 y1
      if {$x0 == $x1 && $y0 == $y1} continue
      incr spans
      for {set x $x0} {$x <= $x1} {incr x} {
        for {set y $y0} {$y <= $y1} {incr y} {
          if {[info exists wires($level,$x,$y)]} {
            incr wires($level,$x,$y)
          } else {
            set wires($level,$x,$y) 1
          }
        }
      }
    }
    if {$spans} continue
    set box [$net getTermBBox]
    if {[$box xMax] < [$box xMin]} continue
    lassign [gcell_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
    set length [expr {[$box dx] + [$box dy]}]
    if {[info exists local_length($x,$y)]} {
      set local_length($x,$y) [expr {$local_length($x,$y) + $length}]
    } else {
      set local_length($x,$y) $length
    }
  }
}

proc net_estimate::gcell_of {x y} {
  variable grid_x
  variable grid_y
  variable gcell_size
  return [list [expr {min($x / $gcell_size, [llength $grid_x] - 1)}] [expr {min($y / $gcell_size, [llength $grid_y] - 1)}]]
}

proc net_estimate::guide_cells {guide} {
  set box [$guide getBox]
  lassign [gcell_of [$box xMin] [$box yMin]] x0 y0
  lassign [gcell_of [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]] x1 y1
  return [list [[$guide getLayer] getRoutingLevel] $x0 $y0 $x1 $y1]
}

proc net_estimate::occupancy {level x y} {
  variable layers
  variable power_share
  variable wires
  variable local_length
  variable gcell_size
  variable grid
  set share [dict get $power_share $level]

  # Only M2 to M7 carry global routes; the layers outside hold power alone.
  if {$level < 2 || $level > 7} {
    return $share
  }
  set capacity [$grid getCapacity [dict get $layers $level layer] $x $y]
  if {$capacity <= 0} {
    return $share
  }
  set count [expr {[info exists wires($level,$x,$y)] ? $wires($level,$x,$y) : 0}]
  if {$level == 2 || $level == 3} {
    if {[info exists local_length($x,$y)]} {
      set count [expr {$count + 0.5 * $local_length($x,$y) / $gcell_size}]
    }
  }
  return [expr {min(1.0, $share + $count / $capacity)}]
}

# PRICE PER UM
# A wire's plane below is the nearest lower layer with a conductor over it,
# and its plane above the nearest higher one. A layer across the wire covers
# it for the share of its tracks in use times its width over its pitch; a
# layer along it covers it when a wire lies on a track that overlaps it. The
# price sums both sides over every pair of planes, each with its chance.
proc net_estimate::price {level x y} {
  variable layers
  variable prices
  if {[info exists prices($level,$x,$y)]} {
    return $prices($level,$x,$y)
  }
  set direction [dict get $layers $level direction]
  set width [dict get $layers $level width]
  set coverage {}
  foreach other [dict keys $layers] {
    if {$other == $level} continue
    set p [occupancy $other $x $y]
    set pitch [dict get $layers $other pitch]
    if {[dict get $layers $other direction] ne $direction} {
      set covered [expr {$p * [dict get $layers $other width] / $pitch}]
    } else {
      set covered [expr {min(1.0, $p * ([dict get $layers $other width] + $width) / $pitch)}]
    }
    dict set coverage $other $covered
  }
  set below {}
  set open 1.0
  for {set other [expr {$level - 1}]} {$other >= 1} {incr other -1} {
    dict set below $other [expr {$open * [dict get $coverage $other]}]
    set open [expr {$open * (1.0 - [dict get $coverage $other])}]
  }
  dict set below 0 $open
  set above {}
  set open 1.0
  foreach other [lsort -integer [dict keys $layers]] {
    if {$other <= $level} continue
    dict set above $other [expr {$open * [dict get $coverage $other]}]
    set open [expr {$open * (1.0 - [dict get $coverage $other])}]
  }
  dict set above 0 $open

  # The wire's own track is not a neighbour.
  set capacity [$::net_estimate::grid getCapacity [dict get $layers $level layer] $x $y]
  set p [occupancy $level $x $y]
  if {$capacity > 1} {
    set p [expr {max(0.0, ($p * $capacity - 1.0) / ($capacity - 1.0))}]
  }
  set total 0.0
  set coupled 0.0
  dict for {lower lower_chance} $below {
    if {$lower_chance < 1e-4} continue
    dict for {upper upper_chance} $above {
      if {$upper_chance < 1e-4} continue
      lassign [side_lookup $level $lower $upper $p] coupling fringe
      set chance [expr {$lower_chance * $upper_chance}]
      set total [expr {$total + 2.0 * $chance * ($coupling + $fringe)}]
      set coupled [expr {$coupled + 2.0 * $chance * $coupling}]
    }
  }
  set prices($level,$x,$y) [list $total $coupled]
  return $prices($level,$x,$y)
}

# NET ESTIMATE
# Each net's global route wires are priced GCell by GCell, and the net's
# estimate is its global route parasitics scaled by the ratio of that price
# to the set-up's per-layer capacitance over the same wires. The router's
# own lengths, pin access and vias are kept that way. Returns, by net name
# without escapes, {ratio priced coupled length} in fF and um for every net
# with global route wires.
proc net_estimate::net_ratios {rules_file layer_caps} {
  variable grid
  variable prices
  variable grid_x
  variable grid_y
  variable gcell_size
  variable layers
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  read_layers
  build_side_tables $rules_file
  count_occupancy
  array unset prices
  array set prices {}
  set ratios {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set priced 0.0
    set coupled 0.0
    set reference 0.0
    set length 0.0
    foreach guide [$net getGuides] {
      lassign [guide_cells $guide] level x0 y0 x1 y1
      if {$x0 == $x1 && $y0 == $y1} continue
      set name [dict get $layers $level name]
      if {![dict exists $layer_caps $name]} continue
      # The wire runs between the centres of its end GCells.
      set cells [expr {max($x1 - $x0, $y1 - $y0)}]
      for {set x $x0} {$x <= $x1} {incr x} {
        for {set y $y0} {$y <= $y1} {incr y} {
          set weight [expr {(($x == $x0 && $y == $y0) || ($x == $x1 && $y == $y1)) ? 0.5 : 1.0}]
          set span [expr {$weight * $gcell_size / double($micron)}]
          lassign [price $level $x $y] total coupling
          set priced [expr {$priced + $span * $total}]
          set coupled [expr {$coupled + $span * $coupling}]
          set reference [expr {$reference + $span * [dict get $layer_caps $name]}]
          set length [expr {$length + $span}]
        }
      }
    }
    if {$reference > 0} {
      dict set ratios [string map {\\ {}} [$net getName]] [list [expr {$priced / $reference}] $priced $coupled $length]
    }
  }
  if {![dict size $ratios]} {
    error "no global route guides in the database"
  }
  return $ratios
}

# SPEF
# Every capacitance of a net in the global route SPEF is scaled by the net's
# ratio; resistance stays as the set-up's per-layer RC gives it.
proc net_estimate::scale_spef {input output ratios} {
  set in [open $input r]
  set out [open $output w]
  set ratio 1.0
  set in_caps 0
  set names {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
      set key [string map {\\ {}} [expr {[dict exists $names $name] ? [dict get $names $name] : $name}]]
      set ratio [expr {[dict exists $ratios $key] ? [lindex [dict get $ratios $key] 0] : 1.0}]
      set line "*D_NET $name [expr {$ratio * $total}]"
    } elseif {$line eq "*CAP"} {
      set in_caps 1
    } elseif {[string index $line 0] eq "*"} {
      set in_caps 0
      if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
        dict set names $index $name
      }
    } elseif {$in_caps && [regexp {^(\S+ \S+) (\S+)$} $line -> head value]} {
      set line "$head [expr {$ratio * $value}]"
    }
    puts $out $line
  }
  close $in
  close $out
}

# Estimates the global routed parasitics from the set-up's RC, writes them
# scaled to the per-GCell price, and reads them for timing at each corner
# named, or once without corners. Returns the ratios.
proc estimate_net_parasitics {rules_file rc_script spef {corners {}}} {
  set channel [open $rc_script r]
  set layer_caps {}
  foreach {line layer cap} [regexp -all -line -inline {^set_layer_rc -layer (\S+) .*-capacitance (\S+)} [read $channel]] {
    dict set layer_caps $layer $cap
  }
  close $channel
  set ratios [net_estimate::net_ratios $rules_file $layer_caps]

  # The router's estimate writes no SPEF when its parasitics are already up
  # to date, so the placement estimate comes first to make it redo them. With
  # several corners it writes one file for each, with the corner's name
  # added. The set-up's RC is the same at every corner, so the first serves.
  set root [file rootname $spef]_layer_rc
  set pattern [list $root.spef ${root}_*.spef]
  file delete {*}[glob -nocomplain {*}$pattern]
  estimate_parasitics -placement
  estimate_parasitics -global_routing -spef_file $root.spef
  set written [lsort [glob -nocomplain {*}$pattern]]
  if {![llength $written]} {
    error "estimate_parasitics wrote no $root.spef"
  }
  set unscaled [lindex $written 0]
  net_estimate::scale_spef $unscaled $spef $ratios
  file delete {*}$written

  if {![llength $corners]} {
    read_spef $spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  puts [format "net estimate: %d nets priced by GCell, %s" [dict size $ratios] $spef]
  return $ratios
}
