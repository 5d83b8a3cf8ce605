set block_dir $::env(BLOCK_DIR)
set fault_dir $block_dir/floorplan_faults
file mkdir $fault_dir

proc faulty_copy {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::block_dir/3_place.odb
  return $db
}

# Each fault is written to its own database, and the floorplan check must
# fail on it with the expected message.
proc expect_failure {db name pattern} {
  set path $::fault_dir/$name.odb
  odb::write_db $db $path
  set ::env(STAGE_DB) $path
  set status [catch {exec openroad -no_splash -threads $::env(THREADS) -exit scripts/check_floorplan.tcl 2>@1} output]
  if {!$status} {
    puts "FAULT MISSED $name: the floorplan check passed"
    return 0
  }
  if {![regexp -line "^FLOORPLAN FAIL .*$pattern" $output line]} {
    puts "FAULT MISSED $name: the check failed without '$pattern'"
    puts $output
    return 0
  }
  puts "fault $name caught: $line"
  return 1
}

set caught 0

# A west pin moved to the east edge
set db [faulty_copy]
set block [[$db getChip] getBlock]
set bterm [$block findBTerm {west_pix[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set y0 [$box yMin]
set y1 [$box yMax]
set die_x [[$block getDieArea] xMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$die_x - $width}] $y0 $die_x $y1
incr caught [expect_failure $db west_pin {west_pix\[0\] is not on the west edge}]

# A predictor bank turned to face the back of the column beside it
set db [faulty_copy]
set block [[$db getChip] getBlock]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [$inst getOrient] eq "R0"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    break
  }
}
incr caught [expect_failure $db macro_orientation {faces .* across less than 14 um, not logic}]

# The engine's cells moved into the east strip
read_db $block_dir/3_place.odb
source flow/$::env(BLOCK)/units.tcl
set db [faulty_copy]
set block [[$db getChip] getBlock]
set east_x [expr {[[$block getCoreArea] xMax] - 2000}]
foreach inst [unit_cells $engine_patterns] {
  set copy [$block findInst [$inst getName]]
  $copy setLocation $east_x [lindex [$copy getLocation] 1]
}
incr caught [expect_failure $db engine_outside {the engine field holds .* of the engine's cell area}]

if {$caught != 3} {
  puts "FAULT TEST FAIL: [expr {3 - $caught}] of 3 faults missed"
  exit 1
}
puts "FAULT TEST PASS: the floorplan check failed on all three faulty layouts"
