# SPARE CELLS
# Group places are computed from the floorplan alone, so that CI's placement
# and the release's get the same groups. Flops stay free of dont_touch,
# since the tree builder cannot connect a dont_touch flop's clock pin.
source flow/$::env(BLOCK)/spares.tcl

proc spare_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_box_um {box} {
  return [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

# Macros with their halos, in um: no cell stands there.
proc spare_macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [spare_box_um [$inst getBBox]] x0 y0 x1 y1
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign [spare_box_um $halo] left bottom right top
      set x0 [expr {$x0 - $left}]
      set y0 [expr {$y0 - $bottom}]
      set x1 [expr {$x1 + $right}]
      set y1 [expr {$y1 + $top}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

# Where no group may stand: the macros with their halos, and the blockages.
# A blockage that covers a macro is a column's cover, which keeps global
# placement out of the gap between the column's macros; the others are the
# pin channels in front of the macros. With gaps 0, both keep groups out;
# with gaps 1, only the pin channels do.
proc spare_keepouts {gaps} {
  set macros [spare_macro_boxes]
  set boxes $macros
  lassign [spare_box_um [[ord::get_db_block] getCoreArea]] cx0 cy0 cx1 cy1
  foreach {edge width} $::spare_edge_bands {
    switch $edge {
      west {lappend boxes [list $cx0 $cy0 [expr {$cx0 + $width}] $cy1]}
      east {lappend boxes [list [expr {$cx1 - $width}] $cy0 $cx1 $cy1]}
      south {lappend boxes [list $cx0 $cy0 $cx1 [expr {$cy0 + $width}]]}
      north {lappend boxes [list $cx0 [expr {$cy1 - $width}] $cx1 $cy1]}
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [spare_box_um [$blockage getBBox]]
    if {$gaps && [spare_overlaps $macros {*}$box]} continue
    lappend boxes $box
  }
  return $boxes
}

proc spare_overlaps {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# The cells of one group, as {kind master tie} with kind numbered.
proc spare_group_cells {} {
  set cells {}
  foreach row $::spare_mix {
    lassign $row kind master count tie
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list $kind$n $master $tie]
    }
  }
  return $cells
}

# A group stands in four rows, its cells shared out widest first.
set spare_rows 4

proc spare_group_size {} {
  set db [ord::get_db]
  set widths {}
  foreach cell [spare_group_cells] {
    lappend widths [spare_um [[$db findMaster [lindex $cell 1]] getWidth]]
  }
  set used [lrepeat $::spare_rows 0.0]
  foreach width [lsort -real -decreasing $widths] {
    set row 0
    for {set r 1} {$r < $::spare_rows} {incr r} {
      if {[lindex $used $r] < [lindex $used $row]} {
        set row $r
      }
    }
    lset used $row [expr {[lindex $used $row] + $width}]
  }
  set row_height [spare_um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  return [list [tcl::mathfunc::max {*}$used] [expr {$::spare_rows * $row_height}]]
}

# CENTRES
# Returns the group centres, in um, for the block's floorplan.
proc spare_centres {} {
  lassign [spare_box_um [[ord::get_db_block] getCoreArea]] cx0 cy0 cx1 cy1
  lassign [spare_group_size] width height
  set half_w [expr {$width / 2.0 + $::spare_clearance}]
  set half_h [expr {$height / 2.0 + $::spare_clearance}]
  set keepouts [spare_keepouts 0]
  set channels [spare_keepouts 1]
  set macros [spare_macro_boxes]

  # Allowed spots on a 1 um grid: in the fields, and in the column gaps.
  set allowed [dict create]
  set in_gaps [dict create]
  for {set x [expr {int(ceil($cx0 + $half_w))}]} {$x <= $cx1 - $half_w} {incr x} {
    for {set y [expr {int(ceil($cy0 + $half_h))}]} {$y <= $cy1 - $half_h} {incr y} {
      set box [list [expr {$x - $half_w}] [expr {$y - $half_h}] [expr {$x + $half_w}] [expr {$y + $half_h}]]
      if {![spare_overlaps $keepouts {*}$box]} {
        dict set allowed "$x $y" 1
      } elseif {![spare_overlaps $channels {*}$box]} {
        dict set in_gaps "$x $y" 1
      }
    }
  }

  # Points to cover on a 2 um grid: wherever a cell may stand, blockages
  # included, since legalization may put repair buffers there.
  set points {}
  for {set x [expr {$cx0 + 1.0}]} {$x < $cx1} {set x [expr {$x + 2.0}]} {
    for {set y [expr {$cy0 + 1.0}]} {$y < $cy1} {set y [expr {$y + 2.0}]} {
      if {![spare_overlaps $macros $x $y $x $y]} {
        lappend points [list $x $y]
      }
    }
  }
  set distance [lrepeat [llength $points] 1e9]

  set centres {}
  set add_centre {{x y} {
    upvar 1 centres centres allowed allowed in_gaps in_gaps points points distance distance
    lappend centres [list $x $y]
    # Spots near a group are taken, so that groups keep apart.
    foreach spot [concat [dict keys $allowed] [dict keys $in_gaps]] {
      lassign $spot sx sy
      if {abs($sx - $x) + abs($sy - $y) < 8.0} {
        dict unset allowed $spot
        dict unset in_gaps $spot
      }
    }
    set i 0
    foreach point $points {
      lassign $point px py
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$d < [lindex $distance $i]} {
        lset distance $i $d
      }
      incr i
    }
  }}

  # Lattice, each point moved to the nearest allowed spot within half a pitch.
  set pitch $::spare_pitch
  set row 0
  for {set y [expr {$cy0 + $pitch / 2.0}]} {$y < $cy1} {set y [expr {$y + $pitch}]} {
    set x [expr {$cx0 + $pitch / 2.0 + ($row % 2) * $pitch}]
    for {} {$x < $cx1} {set x [expr {$x + 2.0 * $pitch}]} {
      set best ""
      set best_d [expr {$pitch / 2.0}]
      set rx [expr {round($x)}]
      set ry [expr {round($y)}]
      set reach [expr {int($pitch / 2.0)}]
      for {set dx -$reach} {$dx <= $reach} {incr dx} {
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
          set d [expr {abs($rx + $dx - $x) + abs($ry + $dy - $y)}]
          if {$d <= $best_d && [dict exists $allowed "[expr {$rx + $dx}] [expr {$ry + $dy}]"]} {
            if {$best eq "" || $d < $best_d} {
              set best [list [expr {$rx + $dx}] [expr {$ry + $dy}]]
              set best_d $d
            }
          }
        }
      }
      if {$best ne ""} {
        apply $add_centre {*}$best
      }
    }
    incr row
  }

  # Greedy fill: the worst covered point gets a group at the allowed spot
  # nearest to it, unless no allowed spot is nearer than its present group.
  # A column gap takes a group only where no spot in a field brings the
  # point within the target.
  set nearest {{spots px py} {
    set best ""
    set best_d 1e9
    foreach spot [dict keys $spots] {
      lassign $spot sx sy
      set d [expr {abs($sx - $px) + abs($sy - $py)}]
      if {$d < $best_d} {
        set best $spot
        set best_d $d
      }
    }
    return [list $best $best_d]
  }}
  set given_up [dict create]
  while {1} {
    set worst -1
    set worst_d -1.0
    set i 0
    foreach d $distance {
      if {$d > $worst_d && ![dict exists $given_up $i]} {
        set worst $i
        set worst_d $d
      }
      incr i
    }
    if {$worst < 0 || $worst_d <= $::spare_target} break
    lassign [lindex $points $worst] px py
    lassign [apply $nearest $allowed $px $py] best best_d
    if {$best_d > $::spare_target} {
      lassign [apply $nearest $in_gaps $px $py] gap gap_d
      if {$gap_d < $best_d - 1.0} {
        set best $gap
        set best_d $gap_d
      }
    }
    if {$best eq "" || $best_d > $worst_d - 1.0} {
      dict set given_up $worst 1
      continue
    }
    apply $add_centre {*}$best
  }

  set worst_d [tcl::mathfunc::max {*}$distance]
  puts [format "spares: %d group centres, every placeable point within %.1f um (plan), %d points beyond %.1f um" \
    [llength $centres] $worst_d [dict size $given_up] $::spare_target]
  return $centres
}

# GROUPS
# Creates the groups, ties their inputs and seats their cells in four rows
# around each centre. The stage's legalization gives them their final sites.
proc insert_spares {report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set rows [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
  }}} [$block getRows]]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set cells [spare_group_cells]
  set centres [spare_centres]
  set clock [[$block findBTerm $::spare_clock] getNet]

  set channel [open $report w]
  puts $channel "# spare groups: group, centre x and y (um, as planned), cells"
  set group 0
  set area 0.0
  set count 0
  foreach centre $centres {
    lassign $centre x y
    # Tie cells and their nets first.
    set ties [dict create]
    foreach cell $cells {
      lassign $cell name master tie
      if {$tie ne "-"} continue
      set kind [string range $name 0 end-1]
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$name]
      set net [odb::dbNet_create $block spare_${group}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      dict set ties $kind $net
    }
    set insts {}
    foreach cell $cells {
      lassign $cell name master tie
      set inst [$block findInst spare_${group}_$name]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$name]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq $::spare_clock_pin} {
            $iterm connect $clock
          } else {
            $iterm connect [dict get $ties $tie]
          }
        }
      }
      lappend insts $inst
      set area [expr {$area + [spare_um [[$inst getMaster] getWidth]] * [spare_um [[$inst getMaster] getHeight]]}]
      incr count
    }

    # Four rows from the one nearest below the centre's lower half.
    set y_dbu [spare_dbu [expr {$y - 2.0 * [spare_um $row_height]}]]
    set first 0
    foreach row $rows {
      if {[[$row getBBox] yMin] <= $y_dbu} {
        incr first
      }
    }
    set first [expr {max(0, min($first - 1, [llength $rows] - $::spare_rows))}]
    set used [lrepeat $::spare_rows 0]
    set placed [lrepeat $::spare_rows {}]
    foreach inst [lsort -command {apply {{a b} {
      expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
    }}} $insts] {
      set r 0
      for {set k 1} {$k < $::spare_rows} {incr k} {
        if {[lindex $used $k] < [lindex $used $r]} {
          set r $k
        }
      }
      lset used $r [expr {[lindex $used $r] + [[$inst getMaster] getWidth]}]
      set row_insts [lindex $placed $r]
      lappend row_insts $inst
      lset placed $r $row_insts
    }
    for {set r 0} {$r < $::spare_rows} {incr r} {
      set row [lindex $rows [expr {$first + $r}]]
      set origin [[$row getBBox] xMin]
      set start [expr {[spare_dbu $x] - [lindex $used $r] / 2}]
      set cursor [expr {$origin + (($start - $origin) / $site_width) * $site_width}]
      foreach inst [lindex $placed $r] {
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
      }
    }
    puts $channel [format "%d %.1f %.1f %d" $group $x $y [llength $insts]]
    incr group
  }
  close $channel

  # Supplies first: global_connect skips a dont_touch cell.
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
  puts [format "spares: %d groups of %d cells, %d cells, %.1f um2" $group [llength $cells] $count $area]
  return $group
}

# Once legalized, the groups keep their sites through the later stages.
proc fix_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
