source $::env(TECH_SETUP)
set views $::env(HANDOFF_DIR)
set top $::env(BLOCK)

# FLAT NETLIST AS A TOP READS IT
foreach lef $tech_lefs {
  read_lef $lef
}
foreach lib [concat $tech_libraries(SS) $tech_macro_libraries] {
  read_liberty $lib
}
read_verilog $views/$top.v
link_design $top

# Every instance needs a LEF master and a Liberty cell.
set instances 0
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  incr instances
  set name [[$inst getMaster] getName]
  if {![llength [get_lib_cells -quiet */$name]]} {
    lappend missing $name
  }
}
puts "NETLIST instances $instances"
puts "NETLIST without_liberty [llength [lsort -unique $missing]] [lrange [lsort -unique $missing] 0 9]"
puts "NETLIST ports [llength [get_ports *]]"
puts "NETLIST done"
