# Spares of each kind within 25, 32 and 50 um (Manhattan) of the centre of
# a unit's cells, for the units in UNITS (name=pattern, space separated).
source $::env(TECH_SETUP)
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radii {25 32 50}


set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(\w+)\d$} [$inst getName] -> kind]} continue
  set box [$inst getBBox]
  lappend spares [list $kind [expr {(([$box xMin] + [$box xMax]) / 2.0) / double($dbu)}] [expr {(([$box yMin] + [$box yMax]) / 2.0) / double($dbu)}]]
}

foreach unit $::env(UNITS) {
  lassign [split $unit =] name pattern
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {$x + (([$box xMin] + [$box xMax]) / 2.0) / double($dbu)}]
    set y [expr {$y + (([$box yMin] + [$box yMax]) / 2.0) / double($dbu)}]
    incr count
  }
  if {!$count} {
    error "no cells match $pattern"
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  foreach radius $radii {
    set kinds [dict create]
    foreach spare $spares {
      lassign $spare kind sx sy
      if {abs($sx - $x) + abs($sy - $y) <= $radius} {
        dict incr kinds $kind
      }
    }
    set line {}
    foreach kind [lsort [dict keys $kinds]] {
      lappend line "$kind [dict get $kinds $kind]"
    }
    puts [format "reach: %s (%d cells, centre %.1f, %.1f um) within %d um: %s" $name $count $x $y $radius [join $line ", "]]
  }
}
