# UNITS OF THE FLAT NETLIST
# Synthesis keeps only the register names, so a unit is its registers and
# the logic in their fan-in cones, stopping at any other register, a macro
# or a port. A cell shared by two cones goes to the unit asked for first.
set claimed [dict create]

proc unit_cells {patterns} {
  global claimed
  set cells {}
  set pending {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $claimed [$inst getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set claimed [$inst getName] 1
        lappend pending $inst
        lappend cells $inst
        break
      }
    }
  }
  # A net's drivers are listed once per call, since the scan enable, the
  # scan tie and the clock nets reach thousands of flops each.
  set drivers [dict create]
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lreplace $pending[set pending {}] end end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {![dict exists $drivers $net]} {
        dict set drivers $net [lmap pin [$net getITerms] {
          if {![$pin isOutputSignal]} continue
          $pin getInst
        }]
      }
      foreach source [dict get $drivers $net] {
        set master [$source getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $claimed [$source getName]]} continue
        dict set claimed [$source getName] 1
        lappend pending $source
        lappend cells $source
      }
    }
  }
  return $cells
}

# The palette engine is the clustering pipeline and its read-back sequencer.
set engine_patterns {u_cluster.* u_readback.*}
