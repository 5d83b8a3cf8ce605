set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/salmon_pal"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$block_dir/6_final.odb"}]
set limit 0.28

# Every standard cell counts, fill and taps aside, since they carry no logic.
if {[catch {
  if {![file exists $odb]} {
    error "no database $odb"
  }
  read_db $odb
  set db [ord::get_db]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
    lappend cells $inst
  }
  if {![llength $cells]} {
    error "no standard cells in $odb"
  }

  # FAULT
  # With FAULT=1 the first 30% of the cells are swapped to their SLVT twins,
  # read from the kit if the database lacks them.
  if {[info exists ::env(FAULT)] && $::env(FAULT)} {
    if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
      read_lef -library [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_*_SL_*.lef]
    }
    foreach inst [lrange $cells 0 [expr {int(0.30 * [llength $cells])}]] {
      set name [[$inst getMaster] getName]
      regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL twin
      set master [$db findMaster $twin]
      if {$master eq "NULL"} {
        error "no SLVT twin of $name"
      }
      $inst swapMaster $master
    }
    puts "fault: 30% of the cells swapped to SLVT"
  }

  set slvt 0
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      error "no threshold voltage in the name of $name"
    }
    if {$vt eq "SL"} {
      incr slvt
    }
  }
} message]} {
  puts "FAIL SLVT share: $message"
  exit 1
}

set share [expr {double($slvt) / [llength $cells]}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s SLVT share: %d of %d cells, %.1f%% (limit %.0f%%)" $verdict $slvt [llength $cells] [expr {100 * $share}] [expr {100 * $limit}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
