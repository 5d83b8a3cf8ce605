# Each fault is written to its own database, and the spare check must fail
# on it with the expected message. The chain fault is the check's own.
set block_dir $::env(BLOCK_DIR)
set stage_db $::env(STAGE_DB)
set fault_dir $block_dir/spare_faults
file mkdir $fault_dir

proc faulty_copy {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::stage_db
  return $db
}

proc expect_failure {path name pattern {fault 0}} {
  set status [catch {exec env STAGE_DB=$path FAULT=$fault openroad -no_splash -threads $::env(THREADS) \
    -exit scripts/check_spares.tcl 2>@1} output]
  if {!$status} {
    puts "FAULT MISSED $name: the spare check passed"
    return 0
  }
  if {![regexp -line "^SPARES FAIL .*$pattern.*$" $output line]} {
    puts "FAULT MISSED $name: the check failed without '$pattern'"
    puts $output
    return 0
  }
  puts "fault $name caught: $line"
  return 1
}

set caught 0

# A group removed, with its tie nets
set db [faulty_copy]
set block [[$db getChip] getBlock]
set removed 0
foreach net [$block getNets] {
  if {[string match spare_5_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_5_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_5_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
if {!$removed} {
  puts "FAULT TEST FAIL: no group 5 in $stage_db"
  exit 1
}
odb::write_db $db $fault_dir/group_removed.odb
incr caught [expect_failure $fault_dir/group_removed.odb group_removed {groups: no complete group within}]

# A spare output connected: the input of the first design buffer found
# moves to the output of spare_3_nand20.
set db [faulty_copy]
set block [[$db getChip] getBlock]
set spare [$block findInst spare_3_nand20]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set input [$inst findITerm A]
  if {[$input getNet] eq "NULL"} continue
  $spare setDoNotTouch 0
  set net [odb::dbNet_create $block spare_fault_load]
  [$spare findITerm Y] connect $net
  $input disconnect
  $input connect $net
  break
}
odb::write_db $db $fault_dir/output_connected.odb
incr caught [expect_failure $fault_dir/output_connected.odb output_connected {outputs: spare_3_nand20/Y has a load}]

# A spare flop put into a scan chain
incr caught [expect_failure $stage_db in_chain {scan: spare_0_flop0} 1]

if {$caught != 3} {
  puts "FAULT TEST FAIL: [expr {3 - $caught}] of 3 faults missed"
  exit 1
}
puts "FAULT TEST PASS: the spare check failed on all three faulty databases"
