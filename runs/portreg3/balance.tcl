source $::env(TECH_SETUP)
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/common.tcl
source runs/portreg3/port_registers.tcl
set block_dir $::env(BLOCK_DIR)
read_db $block_dir/4_cts_tree.odb
read_libraries
set ::clock_tree_built 1
read_constraints cts
source $tech_rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $tech_dont_use
estimate_parasitics -placement
set inputs [concat $port_register_inputs scan_in*]
set outputs [concat $port_register_outputs scan_out*]
set regs [port_register_names $inputs $outputs]
puts "port registers: [dict size $regs]"
puts [join [port_register_spread $regs] "\n"]
set bound $::env(BOUND)
set reach $::env(REACH)
for {set round 0} {$round < 3} {incr round} {
  set moved [balance_port_registers $regs $bound $reach BUFx4_ASAP7_75t_L $::env(BUFFER_PS) 19.3 0.1716 "round$round"]
  estimate_parasitics -placement
  puts "round $round moved $moved"
  puts [join [port_register_spread $regs] "\n"]
  if {!$moved} break
}
detailed_placement
estimate_parasitics -placement
puts [join [port_register_spread $regs] "\n"]
