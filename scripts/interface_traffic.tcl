set block_dir build/salmon_pal
if {[info exists ::env(BLOCK_DIR)]} {
  set block_dir $::env(BLOCK_DIR)
}
set stage_db $block_dir/3_place.odb
if {[info exists ::env(STAGE_DB)]} {
  set stage_db $::env(STAGE_DB)
}
if {![file exists $stage_db]} {
  puts "interface_traffic: no database $stage_db"
  exit 1
}
read_db $stage_db
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  puts "interface_traffic: $unplaced cells of $stage_db are not placed"
  exit 1
}

# UNITS
# The macro groups are claimed before u_act_cost and u_predictor, which
# contain the residual and bank wrappers. A group holds its macros, its
# wrappers' output registers and the logic in front of the macro pins.
# What no unit claims (reset synchronizers, output port buffers) is top.
source [file join [file dirname [info script]] .. flow salmon_pal units.tcl]
set units [dict create engine [unit_cells $engine_patterns]]
foreach {unit patterns} {
  originals       {g_originals*}
  residuals       {u_act_cost.u_rgb_residuals.* u_act_cost.u_ycgco_residuals.*}
  index_store     {u_index_low.* u_index_high.*}
  node_store      {u_node_store.*}
  predictor_banks {u_predictor.gen_bank*}
  east_format     {u_east.*}
  act_cost        {u_act_cost.*}
  west_stage      {u_west.*}
  predictor       {u_predictor.*}
  decide          {u_decide.*}
  registers       {u_reg_file.* u_reg_port.*}
  top             {*}
} {
  dict set units $unit [unit_cells $patterns]
}
set macro_groups {originals residuals index_store node_store predictor_banks}

# UNIT SPREAD
# Standard cells and macros of each unit, and the box that holds the middle
# 80% of their centres in x and in y, taps left out.
set unit_of [dict create]
dict for {unit cells} $units {
  set xs {}
  set ys {}
  set macros 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    if {[$master isBlock]} {
      incr macros
    }
    dict set unit_of $inst $unit
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
  }
  if {![llength $xs] || ($unit in $macro_groups && !$macros)} {
    puts "interface_traffic: unit $unit has no cells or no macro"
    exit 1
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(round(0.1 * ([llength $xs] - 1)))}]
  set high [expr {int(round(0.9 * ([llength $xs] - 1)))}]
  puts [format "unit %s cells %d macros %d box x %.1f to %.1f y %.1f to %.1f um" $unit \
    [expr {[llength $xs] - $macros}] $macros [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
}

# NETS BETWEEN UNITS
# Placement splits long and wide nets with buffers, and the cone rule gives
# each buffer or inverter to whichever unit claims it first. A net is
# therefore traced from a driver that is not a buffer or an inverter,
# through every buffer and inverter behind it, to its loads. Scan-in and
# clock pins are not loads here, because the scan order follows placement
# rather than the data flow.
set repeater {^(BUF|HB|INV|CKINV)}

proc net_loads {net} {
  global repeater
  set loads {}
  set xs {}
  set ys {}
  set branches [list $net]
  while {[llength $branches]} {
    set branches [lassign $branches branch]
    foreach iterm [$branch getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
      set inst [$iterm getInst]
      set mterm [$iterm getMTerm]
      if {[$iterm isOutputSignal] || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "SI"} continue
      if {![regexp $repeater [[$inst getMaster] getName]]} {
        lappend loads $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend branches [$output getNet]
        }
      }
    }
    foreach bterm [$branch getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [list $loads $xs $ys]
}

# The reset synchronizers' test bypass takes the reset pins directly and
# drives the synchronous reset of every unit. The engine's cone claims it
# first, so its nets are left out.
set reset_drivers {}
foreach port {rst_core_n rst_reg_n} {
  lappend reset_drivers {*}[lindex [net_loads [[$block findBTerm $port] getNet]] 0]
}

# A net belongs to the interface A>B when its driver is in A and at least
# one of its loads is in B, so one net can count in several interfaces. Its
# placed length is the half-perimeter of the box around all its pins,
# buffers and inverters included.
set traffic [dict create]
foreach net [$block getNets] {
  set source [$net getFirstOutput]
  if {[$net getSigType] ne "SIGNAL" || $source eq "NULL"} continue
  set inst [$source getInst]
  if {[regexp $repeater [[$inst getMaster] getName]] || $inst in $reset_drivers} continue
  lassign [net_loads $net] load_insts xs ys
  set driver [dict get $unit_of $inst]
  set loads {}
  foreach load $load_insts {
    lappend loads [dict get $unit_of $load]
  }
  set loads [lsearch -all -inline -not -exact [lsort -unique $loads] $driver]
  if {![llength $loads]} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $microns}]
  foreach unit $loads {
    dict lappend traffic "$driver>$unit" $length
  }
}

# INTERFACES
# The second field is 1 where the RTL connects the two sides, so that the
# interface must have nets. The engine and the predictor meet only through
# the node store.
foreach {interface connected} {
  west_stage>engine           1
  west_stage>originals        1
  west_stage>act_cost         1
  originals>engine            1
  engine>originals            1
  engine>index_store          1
  engine>node_store           1
  engine>predictor            0
  predictor>engine            0
  act_cost>residuals          1
  index_store>east_format     1
  node_store>east_format      1
  residuals>east_format       1
  originals>east_format       1
  predictor>predictor_banks   1
  predictor_banks>predictor   1
  predictor>node_store        1
  node_store>predictor        1
} {
  set lengths {}
  if {[dict exists $traffic $interface]} {
    set lengths [dict get $traffic $interface]
  }
  if {$connected && ![llength $lengths]} {
    puts "interface_traffic: no nets from [string map {> { to }} $interface], which the RTL connects"
    exit 1
  }
  set total 0.0
  set longest 0.0
  foreach length $lengths {
    set total [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]
  }
  puts [format "interface %s nets %d total %.1f um longest %.1f um" $interface [llength $lengths] $total $longest]
}
