set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# CORE SIZE
# The core holds the cells and macros at 52% utilization. The die is exactly
# 2:1 with 2.16 um above and below the core. The core height steps by two
# rows, and the core width then gives the utilization, centred in the die.
set utilization 0.52
set margin 2.16
set height_step 0.54
set site_width 0.054

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set die_height [expr {(6.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_area)) / 4.0}]
set core_height [expr {round(($die_height - 2.0 * $margin) / $height_step) * $height_step}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {2.0 * $die_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set side_margin [snap_down [expr {($die_width - $core_width) / 2.0}] $site_width]
if {$side_margin < 1.08} {
  error "floorplan: core width $core_width leaves no side margin in a die $die_width wide"
}

initialize_floorplan -site $tech_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $margin [expr {$side_margin + $core_width}] [expr {$margin + $core_height}]]
source $tech_platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f, core %.2f x %.2f, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACRO QUERIES
# Macros are found by master and by the unit that owns them, in name order.
proc find_macros {master {owner ""} {exclude ""}} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    if {$owner ne "" && ![string match "$owner.*" $name]} continue
    if {$exclude ne "" && [string match "$exclude.*" $name]} continue
    lappend names $name
  }
  return [lsort -dictionary $names]
}

set banks [find_macros fakeram7_128x64 u_predictor]
set residuals [find_macros fakeram_256x128 u_act*]
set originals [find_macros fakeram_256x128 "" u_act*]
set node_store [find_macros fakeram_256x64 u_node_store]
set index_store [find_macros fakeram7_256x32]
foreach {role names count} [list banks $banks 4 residuals $residuals 2 originals $originals 2 \
                              "node store" $node_store 1 "index store" $index_store 2] {
  if {[llength $names] != $count} {
    error "floorplan: found [llength $names] $role macros ($names), expected $count"
  }
}

# PIN SIDE OF A MACRO
# Every signal pin of a fakeram sits on one edge. The side is read from the
# LEF pin shapes, and the orientation follows from the side the pins must face.
proc pin_side {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set sides {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape xMin] == 0} {
          dict incr sides west
        } elseif {[$shape xMax] == $width} {
          dict incr sides east
        } elseif {[$shape yMin] == 0} {
          dict incr sides south
        } elseif {[$shape yMax] == $height} {
          dict incr sides north
        }
      }
    }
  }
  if {[dict size $sides] != 1} {
    error "floorplan: [$master getName] has signal pins on sides $sides"
  }
  return [dict keys $sides]
}

proc facing_orientation {master facing} {
  set side [pin_side $master]
  if {$side eq $facing} {
    return R0
  }
  if {"$side $facing" in {{west east} {east west}}} {
    return MY
  }
  error "floorplan: [$master getName] pins on $side cannot face $facing"
}

proc macro_width {names} {
  set width 0.0
  foreach name $names {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set width [expr {$width + [microns [$master getWidth]]}]
  }
  return $width
}

proc macro_height {name} {
  return [microns [[[[ord::get_db_block] findInst $name] getMaster] getHeight]]
}

# UNITS
# Fields are sized for the cells of the units that they hold.
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

source flow/$::env(BLOCK)/units.tcl
set unit_patterns [list \
  engine $engine_patterns \
  east {u_east.*} \
  act_cost {u_act_cost.*} \
  west_stage {u_west.*} \
  predictor {u_predictor.*} \
  node_store {u_node_store.*} \
  decide {u_decide.*} \
  registers {u_reg_file.* u_reg_port.*}]
set unit_cells [dict create]
set unit_area [dict create]
foreach {unit patterns} $unit_patterns {
  dict set unit_cells $unit [lmap inst [unit_cells $patterns] {
    if {[[$inst getMaster] isBlock]} continue
    set inst
  }]
}
set others {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $claimed [$inst getName]]} continue
  lappend others $inst
}
dict set unit_cells others $others
dict for {unit cells} $unit_cells {
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [cell_area $inst]}]
  }
  if {$area == 0.0} {
    error "floorplan: no cells of $unit found"
  }
  dict set unit_area $unit $area
}

# LAYOUT
# Data flows west to east, and the layout lists fields and macro columns in
# that order. A field names the units that it holds. A column lists its
# macros from the north edge down and from the south edge up, and the side
# its pins face. A pair stands side by side, each macro facing away from
# the other. Back to back columns abut, and a field between two columns is
# the channel that their pins share.
#
# The palette engine reads and writes the originals in every read-back
# pass, and its depth 8 runs in line with the pixels from west_stage, so it
# holds the east end of the west field, in front of the originals' pins.
# The node store and index column follows the predictor field, where the
# engine's writes and the predictor's reads meet. act_cost writes the
# residuals, which stand last, beside the east strip, since east_format
# reads them.
set layout [list \
  [list field west {west_stage registers others engine}] \
  [list column west [list [lrange $banks 0 0]] [list [lrange $originals 0 0]]] \
  [list column east [list [lrange $banks 1 1]] [list [lrange $originals 1 1]]] \
  [list field predictor {predictor decide node_store}] \
  [list column west [list $node_store] [list $index_store]] \
  [list field act_cost {act_cost}] \
  [list column west [list [lrange $banks 2 2]] [list [lrange $residuals 0 0]]] \
  [list column east [list [lrange $banks 3 3]] [list [lrange $residuals 1 1]]] \
  [list field east {east}]]

proc column_width {column} {
  set width 0.0
  foreach entry [concat [lindex $column 2] [lindex $column 3]] {
    set width [expr {max($width, [macro_width $entry])}]
  }
  return $width
}

proc entry_height {entry} {
  set height 0.0
  foreach name $entry {
    set height [expr {max($height, [macro_height $name])}]
  }
  return $height
}

proc place_entry {entry x y facing} {
  if {[llength $entry] == 2} {
    lassign $entry west_name east_name
    place_entry [list $west_name] $x $y west
    place_entry [list $east_name] [expr {$x + [macro_width [list $west_name]]}] $y east
    return
  }
  set name [lindex $entry 0]
  set master [[[ord::get_db_block] findInst $name] getMaster]
  place_macro -macro_name $name -location [list $x $y] \
    -orientation [facing_orientation $master $facing]
}

proc stack_height {column} {
  set height 0.0
  foreach entry [concat [lindex $column 2] [lindex $column 3]] {
    set height [expr {$height + [entry_height $entry]}]
  }
  return $height
}

# FIELD WIDTHS
# Each field loses a halo to every column beside it, and the pin channel
# too where the column's pins face it. A field without units is a pin
# channel of fixed width. The cells of every other field fill the same
# share of its free width, and that fill must stay below the placement
# density so that global placement can spread inside each field.
set halo 2.0
set pin_reserve 4.0
set channel_width 16.0
set fill_limit 0.50
set fixed_width 0.0
set cell_total 0.0
set count [llength $layout]
for {set index 0} {$index < $count} {incr index} {
  set item [lindex $layout $index]
  if {[lindex $item 0] eq "column"} {
    if {[stack_height $item] > $core_height} {
      error "floorplan: a column of [stack_height $item] um does not fit the core height of $core_height um"
    }
    set fixed_width [expr {$fixed_width + [column_width $item]}]
    continue
  }
  set reserve_west 0.0
  set reserve_east 0.0
  set previous [lindex $layout [expr {$index - 1}]]
  set next [lindex $layout [expr {$index + 1}]]
  if {$index > 0} {
    set reserve_west [expr {$halo + ([lindex $previous 1] eq "east" ? $pin_reserve : 0.0)}]
  }
  if {$index < $count - 1} {
    set reserve_east [expr {$halo + ([lindex $next 1] eq "west" ? $pin_reserve : 0.0)}]
  }
  set area 0.0
  foreach unit [lindex $item 2] {
    set area [expr {$area + [dict get $unit_area $unit]}]
  }
  dict set field_reserve [lindex $item 1] [list $reserve_west $reserve_east]
  dict set field_area [lindex $item 1] $area
  if {$area == 0.0} {
    set fixed_width [expr {$fixed_width + $channel_width}]
  } else {
    set fixed_width [expr {$fixed_width + $reserve_west + $reserve_east}]
    set cell_total [expr {$cell_total + $area}]
  }
}
set fill [expr {$cell_total / (($core_width - $fixed_width) * $core_height)}]
if {$fill >= $fill_limit} {
  error [format "floorplan: the fields would be %.0f%% full, above %.0f%%" [expr {100.0 * $fill}] [expr {100.0 * $fill_limit}]]
}

# COLUMNS AND FIELDS
# Macros sit on the site grid in x and on the M4 track grid in y, which puts
# their M4 pins on track. The last field takes what the grid leaves.
set macro_grid 0.432
set track_pitch 0.048
set x $core_x0
set column_spans {}
set fields [dict create]
set open_field ""
foreach item $layout {
  if {[lindex $item 0] eq "field"} {
    set name [lindex $item 1]
    set area [dict get $field_area $name]
    if {$area == 0.0} {
      set width $channel_width
    } else {
      set width [expr {$area / $fill / $core_height + [::tcl::mathop::+ {*}[dict get $field_reserve $name]]}]
    }
    dict set fields $name [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
    set open_field $name
    continue
  }
  lassign $item kind facing north south
  set x [snap_up $x $macro_grid]
  if {$open_field ne ""} {
    dict set fields $open_field [list [lindex [dict get $fields $open_field] 0] $x]
    set open_field ""
  }
  set top $core_y1
  foreach entry $north {
    set top [snap_down [expr {$top - [entry_height $entry]}] $track_pitch]
    place_entry $entry $x $top $facing
  }
  set bottom $core_y0
  foreach entry $south {
    place_entry $entry $x $bottom $facing
    set bottom [expr {$bottom + [entry_height $entry]}]
  }
  lappend column_spans [list $x [expr {$x + [column_width $item]}]]
  set x [expr {$x + [column_width $item]}]
}
dict set fields $open_field [list [lindex [dict get $fields $open_field] 0] $core_x1]
dict for {name span} $fields {
  lassign $span x0 x1
  if {$x1 - $x0 < 14.0} {
    error [format "floorplan: the %s field of %.1f um is too narrow for tapped rows" $name [expr {$x1 - $x0}]]
  }
  puts [format "floorplan: %s field x %.2f to %.2f um (%.1f um)" $name $x0 $x1 [expr {$x1 - $x0}]]
}
puts [format "floorplan: %d macro columns, fields %.0f%% full" [llength $column_spans] [expr {100.0 * $fill}]]

# HALOS AND PIN CHANNELS
# Every macro keeps a 2 um halo free of cells. In front of its pins a soft
# blockage 4 um deep keeps global placement out, so that the hold buffers
# (about five a pin, since fakeram inputs need 50 ps of hold) and the output
# registers can be legalized next to the pins.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  set box [$inst getBBox]
  set depth [expr {round(($halo + $pin_reserve) * $dbu)}]
  set pins_east [expr {([pin_side [$inst getMaster]] eq "east") == ([$inst getOrient] eq "R0")}]
  if {$pins_east} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $depth}]
  } else {
    set x0 [expr {[$box xMin] - $depth}]
    set x1 [$box xMin]
  }
  set reserve [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $reserve setSoft
}

# ENGINE FIELD
# The engine's field is the free width of the field that lists it, and its
# cells are seated at the east end. No placement region holds them: global
# placement counts every blockage of the core against a region, wherever
# the blockage lies, and diverges. The floorplan check measures the share
# that placement keeps in the field, whose box the database records in
# microns.
foreach item $layout {
  if {[lindex $item 0] eq "field" && "engine" in [lindex $item 2]} {
    set engine_home [lindex $item 1]
  }
}
lassign [dict get $fields $engine_home] field_x0 field_x1
lassign [dict get $field_reserve $engine_home] reserve_west reserve_east
set field_x0 [expr {$field_x0 + $reserve_west}]
set engine_x1 [expr {$field_x1 - $reserve_east}]
set engine_x0 [expr {max($field_x0, $engine_x1 - [dict get $unit_area engine] / $fill / $core_height)}]
set engine_field [list $field_x0 $core_y0 $engine_x1 $core_y1]
odb::dbStringProperty_create $block engine_field [join [lmap value $engine_field {format %.3f $value}]]
puts [format "floorplan: engine field x %.2f to %.2f um, seats x %.2f to %.2f um for %.0f um2 of cells" \
  $field_x0 $engine_x1 $engine_x0 $engine_x1 [dict get $unit_area engine]]

# SEED PLACEMENT
# Global placement starts from these seats instead of its own initial
# placement. Each unit is packed in the middle fifth of its field, the
# engine at the east end of its field and the other units of that field
# west of it. The
# cells stay unplaced, so the power grid check ignores them.
proc seat_cells {cells x0 x1 y0 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set middle_x [expr {($x0 + $x1) / 2.0}]
  set middle_y [expr {($y0 + $y1) / 2.0}]
  set x0 [expr {$middle_x - 0.1 * ($x1 - $x0)}]
  set x1 [expr {2.0 * $middle_x - $x0}]
  set y0 [expr {$middle_y - 0.1 * ($y1 - $y0)}]
  set y1 [expr {2.0 * $middle_y - $y0}]
  set count [llength $cells]
  set columns [expr {max(1, int(ceil(sqrt($count * ($x1 - $x0) / ($y1 - $y0)))))}]
  set rows [expr {max(1, int(ceil(double($count) / $columns)))}]
  set index 0
  foreach inst $cells {
    set x [expr {$x0 + ($index % $columns + 0.5) * ($x1 - $x0) / $columns}]
    set y [expr {$y0 + ($index / $columns + 0.5) * ($y1 - $y0) / $rows}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr index
  }
}

foreach item $layout {
  lassign $item kind name units
  if {$kind ne "field"} continue
  lassign [dict get $fields $name] x0 x1
  lassign [dict get $field_reserve $name] reserve_west reserve_east
  set x0 [expr {$x0 + $reserve_west}]
  set x1 [expr {$x1 - $reserve_east}]
  if {$name eq $engine_home} {
    set x1 $engine_x0
  }
  foreach unit $units {
    if {$unit eq "engine"} {
      seat_cells [dict get $unit_cells engine] $engine_x0 $engine_x1 $core_y0 $core_y1
    } else {
      seat_cells [dict get $unit_cells $unit] $x0 $x1 $core_y0 $core_y1
    }
  }
}

# COLUMN GAPS
# Between the north and south macros of a column, and beside a macro
# narrower than its column, the placer would put logic in gaps that the nets
# between the fields must cross on M2 and M4 (over a macro only M6 runs
# east-west). A soft blockage over each column's span, halos included,
# keeps global placement out and leaves the gaps to routing; legalization
# may still use them for repair buffers.
foreach span $column_spans {
  lassign $span x0 x1
  set gap [odb::dbBlockage_create $block \
    [expr {round(($x0 - $halo) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round(($x1 + $halo) * $dbu)}] [expr {round($core_y1 * $dbu)}]]
  $gap setSoft
}
puts "floorplan: [llength $column_spans] column gaps kept free of global placement"

# PINS
# Buses are spread in bit order along their edge, alternating between two
# layers of the edge's direction.
proc port_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $pattern} {
        lappend bits [list 0 $name]
      } elseif {[regexp [format {^%s\[([0-9]+)\]$} $pattern] $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {![llength $bits]} {
      error "floorplan: no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

proc spread_pins {names edge layers from to} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
    }
    set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    if {$edge in {west east}} {
      set size [list 0.4 $width]
    } else {
      set size [list $width 0.4]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set edge_clearance 5.0
set west_field_x1 [lindex [dict get $fields west] 1]
spread_pins [port_order {west_hdr_valid west_hdr west_pix_valid west_pix}] west {M4 M6} \
  [expr {$die_height - $edge_clearance}] $edge_clearance
spread_pins [port_order {east_valid east_side east_data}] east {M4 M6} \
  [expr {$die_height - $edge_clearance}] $edge_clearance

# The register port, clock and reset pins run along the north edge of the
# west field, clear of the macros flush with that edge, and the test pins
# along its south edge. The core clock pin ends the row, near the middle of
# the core's flops.
spread_pins [port_order {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata \
                         rst_reg_n reg_clk rst_core_n core_clk}] north {M5 M7} \
  [expr {$core_x0 + 0.15 * $core_width}] [expr {$west_field_x1 - $edge_clearance}]
spread_pins [port_order {test_mode scan_en scan_in scan_out}] south {M5 M7} \
  [expr {$core_x0 + 0.10 * $core_width}] [expr {$west_field_x1 - $edge_clearance}]

# TAPS
# Rows are cut at the macro halos. Macros stand flush with the core edges and
# channels are wider than 14 um, so no short row is left without a tap.
tapcell -distance $tech_tap_distance_um \
  -tapcell_master $tech_tap_cell \
  -endcap_master $tech_tap_cell \
  -halo_width_x $halo \
  -halo_width_y $halo
