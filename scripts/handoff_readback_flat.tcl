source $::env(TECH_SETUP)
set corner $::env(CORNER)
set views $::env(HANDOFF_DIR)
set top $::env(BLOCK)

# NETLIST AND PARASITICS
foreach lib [concat $tech_libraries($corner) $tech_macro_libraries] {
  read_liberty $lib
}
read_verilog $views/$top.v
link_design $top

# The block's own exceptions come from its functional SDC view, since the
# Liberty views carry them inside their arcs.
source scripts/handoff_readback.sdc
set channel [open $views/${top}_func.sdc r]
set text [read $channel]
close $channel
regsub -all {\\\n\s*} $text " " text
set exceptions 0
foreach line [split $text \n] {
  if {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_clock_groups|set_disable_timing) } $line]} {
    eval $line
    incr exceptions
  }
}
puts "FIGURE $corner exceptions all $exceptions"
read_spef $views/$top.spef
report_parasitic_annotation

# PORTS
proc port_figures {suffix} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    # Clocks, and the test controls under case analysis, have no arcs.
    if {$name in {core_clk reg_clk test_mode scan_en}} continue
    if {[get_property $port direction] eq "input"} {
      # An input that nothing reads has no path, which the slack
      # properties give as zero here and as infinite through the views.
      set loads [get_pins -quiet -of_objects [get_nets -quiet $name]]
      foreach kind {setup hold} property {slack_max slack_min} {
        puts "FIGURE $::corner $name $kind$suffix [expr {[llength $loads] ? [get_property $port $property] : "INF"}]"
      }
    } else {
      set pin [sta::get_port_pin $port]
      set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
      puts "FIGURE $::corner $name late$suffix $late"
      puts "FIGURE $::corner $name early$suffix $early"
    }
  }
}
port_figures ""

# INSERTION DELAY
# The mean of early and late arrival at each register's clock pin, clock
# gates and lockup latches aside.
foreach clock {core_clk reg_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[regexp {^(ICG|DLL)} [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} continue
    lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "FIGURE %s %s insertion %.1f %.1f %.1f %d" $corner $clock [lindex $arrivals 0] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end] [llength $arrivals]]
}

# WITH THE BLOCK'S DERATES
# The views carry no derate, so the gap to these figures is the share that a
# top must add with its own.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach lib $tech_macro_libraries {
  set macro [file rootname [file tail $lib]]
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
port_figures _derated
puts "FIGURE $corner done all 1"
