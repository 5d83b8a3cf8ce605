source $::env(TECH_SETUP)
set block_dir $::env(BLOCK_DIR)
set placed_db $block_dir/3_place.odb
if {[info exists ::env(STAGE_DB)]} {
  set placed_db $::env(STAGE_DB)
}
set floorplan_db $block_dir/2_floorplan.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
  set floorplan_db $::env(FLOORPLAN_DB)
}

read_db $placed_db
set block [ord::get_db_block]
set failures {}
set figures {}

proc fail {check message} {
  lappend ::failures "$check: $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set tolerance [expr {round(0.05 * [$block getDbUnitsPerMicron])}]

# OUTLINE
set ratio [expr {double([$die dx]) / [$die dy]}]
lappend figures [format "die %.2f x %.2f um (%.3f:1)" [um [$die dx]] [um [$die dy]] $ratio]
if {abs($ratio - 2.0) > 0.01} {
  fail outline [format "die is %.3f:1, not 2:1" $ratio]
}

# STARTING UTILIZATION
# Cells and macros of the floorplan over its core, taps left out.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master getName] eq [lindex $tech_tap_cell 0]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set starting [expr {100.0 * $area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
lappend figures [format "starting utilization %.1f%%" $starting]
if {abs($starting - 52.0) > 1.0} {
  fail utilization [format "starting utilization is %.1f%%, not 52%%" $starting]
}

# PINS
# Each port sits on its edge, on that edge's layers, and each bus runs in bit
# order along the edge.
proc port_edge {name} {
  if {[regexp {^(west_)} $name]} {
    return west
  }
  if {[regexp {^(east_)} $name]} {
    return east
  }
  if {[regexp {^(reg_|rst_|core_clk$)} $name]} {
    return north
  }
  if {[regexp {^(test_mode$|scan_en$|scan_in|scan_out)} $name]} {
    return south
  }
  return ""
}

set edge_layers [dict create west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}]
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail pins "supply pin $name on [[$box getTechLayer] getName], not M9"
        }
      }
    }
    continue
  }
  set edge [port_edge $name]
  if {$edge eq ""} {
    fail pins "$name belongs to no edge"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fail pins "$name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni [dict get $edge_layers $edge]} {
    fail pins "$name is on $layer, not [dict get $edge_layers $edge]"
  }
  switch $edge {
    west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
    east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
  }
  if {!$on_edge} {
    fail pins "$name is not on the $edge edge"
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    if {$edge in {west east}} {
      set along [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set along [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    dict lappend buses $bus [list $bit $along]
  }
}
dict for {bus bits} $buses {
  set positions {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend positions [lindex $bit 1]
  }
  set rising [lsort -integer $positions]
  set falling [lsort -integer -decreasing $positions]
  if {$positions ne $rising && $positions ne $falling} {
    fail pins "$bus is not in bit order along its edge"
  }
}

# MACROS
# Every macro is fixed, unrotated and flush with the north or south core edge
# (directly or through the macros stacked on it), keeps a halo, and has a soft blockage in front of its pins. Its pins face a
# channel of at least 14 um, so that they face logic rather than another
# macro, and no macro stands west of the engine field's east edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail macros "no macro found"
}
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [$blockage getBBox]
  }
}
set channel [expr {round(14.0 * [$block getDbUnitsPerMicron])}]
set engine_field [odb::dbStringProperty_find $block engine_field]
if {$engine_field eq "NULL"} {
  fail macros "the database records no engine field"
  set west_field [$core xMin]
} else {
  set west_field [expr {round([lindex [$engine_field getValue] 2] * [$block getDbUnitsPerMicron])}]
}

proc overlaps {x0 y0 x1 y1 box} {
  return [expr {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1}]
}

# A macro is flush when it touches the core edge, or stands on a stack of
# macros that does.
proc flush_with {inst edge} {
  global macros core tolerance
  set box [$inst getBBox]
  set reached [expr {$edge eq "north" ? [$box yMax] : [$box yMin]}]
  set limit [expr {$edge eq "north" ? [$core yMax] : [$core yMin]}]
  while {abs($reached - $limit) > $tolerance} {
    set next ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} continue
      set face [expr {$edge eq "north" ? [$other_box yMin] : [$other_box yMax]}]
      if {abs($face - $reached) <= $tolerance} {
        set next [expr {$edge eq "north" ? [$other_box yMax] : [$other_box yMin]}]
      }
    }
    if {$next eq ""} {
      return 0
    }
    set reached $next
  }
  return 1
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail macros "$name is $orient, a rotation or flip that moves its pins off a vertical edge"
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < $west_field} {
    fail macros "$name stands west of the engine field's east edge"
  }
  if {![flush_with $inst north] && ![flush_with $inst south]} {
    fail macros "$name is flush with neither the north nor the south core edge"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) <= 0} {
    fail keepouts "$name has no halo on every side"
  }

  # Pin side from the LEF shapes, turned by the orientation
  set master [$inst getMaster]
  set west_pins 0
  set east_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape xMin] == 0} {
          incr west_pins
        } elseif {[$shape xMax] == [$master getWidth]} {
          incr east_pins
        }
      }
    }
  }
  if {!$west_pins == !$east_pins} {
    fail macros "$name has its signal pins on no single vertical edge"
    continue
  }
  set faces [expr {($west_pins > 0) == ($orient eq "R0") ? "west" : "east"}]
  if {$faces eq "west"} {
    set x0 [expr {[$box xMin] - $channel}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $channel}]
  }
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    fail macros "$name faces the core edge from closer than 14 um"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $x0 [$box yMin] $x1 [$box yMax] [$other getBBox]]} {
      fail macros "$name faces [$other getName] across less than 14 um, not logic"
    }
  }
  set reserved 0
  foreach soft $soft_blockages {
    if {[overlaps [expr {$x0 - 1}] [$box yMin] [expr {$x1 + 1}] [$box yMax] $soft] &&
        ($faces eq "west" ? [$soft xMax] >= [$box xMin] - $tolerance : [$soft xMin] <= [$box xMax] + $tolerance)} {
      set reserved 1
    }
  }
  if {!$reserved} {
    fail keepouts "$name has no soft blockage in front of its pins"
  }
  lappend figures [format "%s %s at (%.2f, %.2f), pins face %s" $name $orient \
    [um [$box xMin]] [um [$box yMin]] $faces]
}

# No cell in a halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getHalo]
    if {$halo eq "NULL"} continue
    set box [$macro getBBox]
    if {[overlaps [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                  [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] $cell]} {
      fail keepouts "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}

# ENGINE FIELD
# The floorplan records the palette engine's field, and placement must keep
# the engine there. A cell counts as inside when its centre is.
set engine_share_limit 0.90
set field [odb::dbStringProperty_find $block engine_field]
if {$field eq "NULL"} {
  fail engine "the database records no engine field"
} else {
  lassign [$field getValue] field_x0 field_y0 field_x1 field_y1
  source flow/$::env(BLOCK)/units.tcl
  set inside 0.0
  set total 0.0
  foreach inst [unit_cells $engine_patterns] {
    if {![$inst isPlaced]} {
      fail engine "[$inst getName] is not placed"
      break
    }
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set total [expr {$total + $area}]
    if {$x >= $field_x0 && $x <= $field_x1 && $y >= $field_y0 && $y <= $field_y1} {
      set inside [expr {$inside + $area}]
    }
  }
  if {$total == 0.0} {
    fail engine "no cell of the engine found"
  } else {
    set share [expr {$inside / $total}]
    lappend figures [format "engine field x %.2f to %.2f um holds %.1f%% of the engine's cell area" \
      $field_x0 $field_x1 [expr {100.0 * $share}]]
    if {$share < $engine_share_limit} {
      fail engine [format "the engine field holds %.1f%% of the engine's cell area, below %.0f%%" \
        [expr {100.0 * $share}] [expr {100.0 * $engine_share_limit}]]
    }
  }
}

# ROUTING LAYERS
# Signals and clocks use M1 to M7 in the flow's settings, and no signal net
# has a special wire on M8 or M9, which carry the supply mesh. The placed
# design has no signal wires yet, and sign-off holds the routed layers.
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
foreach setting {tech_min_routing_layer tech_max_routing_layer tech_min_clock_layer} {
  if {[set $setting] ni $signal_layers} {
    fail layers "$setting is [set $setting], outside M1 to M7"
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M8 M9} && !$supply} {
        fail layers "signal net [$net getName] has a special wire on [$layer getName]"
      }
    }
  }
}
set mesh_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail layers "no supply net $name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL"} {
        dict set mesh_layers $name [$layer getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $mesh_layers $name $layer]} {
      fail layers "$name has no mesh on $layer"
    }
  }
}

# VERDICT
foreach figure $figures {
  puts "floorplan: $figure"
}
foreach failure $failures {
  puts "FLOORPLAN FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "FLOORPLAN PASS [$block getName]: outline, utilization, pins, macros, keep-outs, engine field and layers"
