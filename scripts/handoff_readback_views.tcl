source $::env(TECH_SETUP)
set corner $::env(CORNER)
set views $::env(HANDOFF_DIR)
set top $::env(BLOCK)

# VIEWS AS A TOP READS THEM
read_lef [lindex $tech_lefs 0]
read_lef $views/$top.lef
foreach lib $tech_libraries($corner) {
  read_liberty $lib
}
read_liberty $::env(VIEW_LIB)
read_verilog $::env(WRAPPER)
link_design ${top}_readback

# ABSTRACT
set master [[ord::get_db] findMaster $top]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts "MACRO [$master getType] $width $height"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set x0 [ord::dbu_to_microns [$box xMin]]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set x1 [ord::dbu_to_microns [$box xMax]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      set edge inside
      if {$x0 == 0} {
        set edge west
      } elseif {$x1 == $width} {
        set edge east
      } elseif {$y0 == 0} {
        set edge south
      } elseif {$y1 == $height} {
        set edge north
      }
      puts "PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] $edge $x0 $y0 $x1 $y1"
    }
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  puts "OBS [$layer getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}

# LIBERTY PORTS
# A bus is listed with its bits, and only the bits are kept.
set names {}
foreach pin [get_lib_pins */$top/*] {
  dict set names [get_name $pin] [get_property $pin direction]
}
dict for {name direction} $names {
  if {![llength [dict filter $names key "$name\\\[*"]]} {
    puts "LIBPORT $name $direction"
  }
}

# PORTS
source scripts/handoff_readback.sdc

# OpenROAD builds the timing graph on the first report, and a pin property
# asked for before it crashes the session.
report_worst_slack -max
report_worst_slack -min
foreach port [get_ports *] {
  set name [get_full_name $port]
  # Clocks, and the test controls under case analysis, have no arcs.
  if {$name in {core_clk reg_clk test_mode scan_en}} continue
  if {[get_property $port direction] eq "input"} {
    foreach kind {setup hold} property {slack_max slack_min} {
      puts "FIGURE $corner $name $kind [get_property $port $property]"
    }
  } else {
    # The block's pin drives the port with no wire between them, and
    # OpenROAD answers property lookups on it, not on the port's own pin.
    set pin [get_pins u_block/$name]
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    puts "FIGURE $corner $name late $late"
    puts "FIGURE $corner $name early $early"
  }
}
puts "FIGURE $corner done all 1"
