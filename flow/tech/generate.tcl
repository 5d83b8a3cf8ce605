lassign $argv platform_dir out_dir block_setup
if {$block_setup eq ""} {
  error "usage: tclsh generate.tcl PLATFORM_DIR OUT_DIR BLOCK_SETUP"
}
source $block_setup

proc read_kit_file {path} {
  if {![file isfile $path]} {
    error "missing kit file: $path"
  }
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

# PLATFORM MAKE SETTINGS
# Only the first assignment of each variable is kept. The platform's second
# DONT_USE_CELLS line bars SDF* and ICG*, which the scan swap and the clock
# gates need, so it is not taken.
set make_text [string map [list "\\\n" " "] [read_kit_file $platform_dir/config.mk]]
set make_vars [dict create PLATFORM_DIR $platform_dir]
foreach line [split $make_text "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*(\?=|=)\s*(.*?)\s*$} $line -> name operator value]} {
    if {![dict exists $make_vars $name]} {
      dict set make_vars $name $value
    }
  }
}

proc make_value {name {vt_tag ""}} {
  global make_vars
  if {![dict exists $make_vars $name]} {
    error "the platform's config.mk does not set $name"
  }
  set value [dict get $make_vars $name]
  while {[regexp {\$\((\w+)\)} $value -> reference]} {
    if {$reference eq "PRIMARY_VT_TAG"} {
      set replacement $vt_tag
    } else {
      set replacement [make_value $reference $vt_tag]
    }
    set value [string map [list "\$($reference)" $replacement] $value]
  }
  return [string map [list PLACEHOLDER $vt_tag] $value]
}

# VT PLAN
set vt_tags [dict create LVT L RVT R SLVT SL]
set primary_tag [dict get $vt_tags [lindex $vt_plan 0]]

# LEF
set lefs [list [make_value TECH_LEF]]
foreach vt $vt_plan {
  lappend lefs [make_value SC_LEF [dict get $vt_tags $vt]]
}
foreach macro $macros {
  lappend lefs $platform_dir/lef/$macro.lef
}
set lef_cells {}
foreach lef $lefs {
  foreach {whole name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read_kit_file $lef]] {
    lappend lef_cells $name
  }
}

# LIBERTY
set corner_keys [dict create SS WC TT TC FF BC]
set cells {}
dict for {corner key} $corner_keys {
  set libraries($corner) {}
  foreach vt $vt_plan {
    foreach lib [make_value ${key}_NLDM_LIB_FILES_T [dict get $vt_tags $vt]] {
      set text [read_kit_file $lib]
      lappend libraries($corner) $lib
      foreach {whole name} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text] {
        lappend cells $name
      }
    }
  }
}
set macro_libraries {}
foreach macro $macros {
  set lib [make_value LIB_DIR]/$macro.lib
  read_kit_file $lib
  lappend macro_libraries $lib
}
set cells [lsort -unique $cells]
set dff_library [make_value WC_NLDM_DFF_LIB_FILE_T $primary_tag]

proc cells_matching {patterns {names ""}} {
  global cells
  if {$names eq ""} {
    set names $cells
  }
  set found {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $names $pattern]
    if {![llength $matched]} {
      error "no kit cell matches $pattern"
    }
    lappend found {*}$matched
  }
  return [lsort -unique $found]
}

proc primary_cells {names} {
  global primary_tag
  set found {}
  foreach name $names {
    lappend found {*}[cells_matching ${name}_ASAP7_75t_$primary_tag]
  }
  return $found
}

# DON'T USE
# The platform bars the weak x1p and xp sizes to ease congestion. DFFHQx4 and
# DFFLQx4 have Q outputs while every scan flop has QN only, so they have no
# scan twin. DFFASRHQNx1 stays, because the reset synchronizers need its
# asynchronous clear.
set dont_use [cells_matching [concat [make_value DONT_USE_CELLS] {DFFHQx4_* DFFLQx4_*}]]

# SCAN TWINS
set scan_twins {}
foreach flop [cells_matching {DFF?QNx*}] {
  regexp {^DFF(.)QNx(\d)_(.*)$} $flop -> edge size suffix
  set twin SDF${edge}x${size}_$suffix
  cells_matching $twin
  lappend scan_twins $flop $twin
}

# CELL ROLES
set clock_buffers [primary_cells {BUFx4 BUFx6f BUFx8 BUFx12 BUFx12f BUFx16f BUFx24}]
set clock_inverters [primary_cells {CKINVDCx5p33 CKINVDCx8 CKINVDCx10 CKINVDCx12 CKINVDCx16 CKINVDCx20}]
set hold_cells [primary_cells {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}]
set clock_gates [primary_cells {ICGx*}]
set lockup_latch [primary_cells DLLx1]
set buffer [make_value MIN_BUF_CELL_AND_PORTS $primary_tag]
set synthesis_driver [make_value ABC_DRIVER_CELL $primary_tag]
set synthesis_load [make_value ABC_LOAD_IN_FF]
set tie_high [make_value TIEHI_CELL_AND_PORT $primary_tag]
set tie_low [make_value TIELO_CELL_AND_PORT $primary_tag]
set tap_cell [make_value TAP_CELL_NAME $primary_tag]
cells_matching [list [lindex $buffer 0] $synthesis_driver [lindex $tie_high 0] [lindex $tie_low 0]]
cells_matching $tap_cell $lef_cells
set fill_cells {}
foreach vt $vt_plan {
  foreach fill [make_value FILL_CELLS_T] {
    lappend fill_cells {*}[cells_matching $fill[dict get $vt_tags $vt] $lef_cells]
  }
}

set tapcell_text [read_kit_file [make_value TAPCELL_TCL]]
if {![regexp -- {-distance\s+([\d.]+)} $tapcell_text -> tap_distance]} {
  error "no tap distance in the platform's tapcell script"
}

# LAYER RC
set rc_lines {}
set rc_text [read_kit_file [make_value SET_RC_TCL]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![regexp -line "^set_layer_rc -layer $layer .*\$" $rc_text line]} {
    error "the platform's setRC.tcl has no $layer"
  }
  lappend rc_lines $line
}

# The platform leaves M8 and M9 without resistance, which stops power grid
# analysis. Their minimum-width values come from the extraction rules.
set rules_text [read_kit_file [make_value RCX_RULES]]
foreach {layer number} {M8 8 M9 9} {
  if {![regexp "\nMetal $number RESOVER 0\nDIST count \\d+ width \[\\d.\]+\n\\S+ \\S+ \\S+ (\\S+)" $rules_text -> resistance]} {
    error "the extraction rules have no resistance for $layer"
  }
  lappend rc_lines "set_layer_rc -layer $layer -resistance $resistance"
}

set vias [regexp -all -line -inline {^set_layer_rc -via V\d .*$} $rc_text]
if {[llength $vias] != 8} {
  error "the platform's setRC.tcl does not give eight vias"
}
lappend rc_lines {*}$vias
if {![regexp -line {^set_wire_rc -signal .*$} $rc_text signal_wire]} {
  error "the platform's setRC.tcl has no signal wire RC"
}
lappend rc_lines $signal_wire

# The platform's clock wire estimate (51 ohm/um) is that of the lower layers.
# Clock nets are routed on M5 and above, so the estimate takes M5's RC.
lappend rc_lines "set_wire_rc -clock -layer M5"

# OUTPUT
file mkdir $out_dir
set rc_script [file join $out_dir rc.tcl]
set channel [open $rc_script w]
puts $channel [join $rc_lines "\n"]
close $channel

set channel [open $out_dir/setup.tcl w]
puts $channel "# Generated by flow/tech/generate.tcl from $platform_dir"
puts $channel ""
puts $channel "# VIEWS"
puts $channel [list set tech_platform_dir $platform_dir]
puts $channel [list set tech_vt_plan $vt_plan]
puts $channel [list set tech_site [make_value PLACE_SITE]]
puts $channel [list set tech_lefs $lefs]
foreach corner [dict keys $corner_keys] {
  puts $channel [list set tech_libraries($corner) $libraries($corner)]
}
puts $channel "# The fakeram views are typical only, so one file serves every corner"
puts $channel [list set tech_macro_libraries $macro_libraries]
puts $channel [list set tech_dff_library $dff_library]
puts $channel [list set tech_rc_script $rc_script]
puts $channel ""
puts $channel "# CELLS"
puts $channel [list set tech_dont_use $dont_use]
puts $channel [list set tech_scan_twins $scan_twins]
puts $channel [list set tech_clock_buffers $clock_buffers]
puts $channel [list set tech_clock_inverters $clock_inverters]
puts $channel "# HB delay cells fall under the xp bar and are meant for hold repair alone"
puts $channel [list set tech_hold_cells $hold_cells]
puts $channel [list set tech_clock_gates $clock_gates]
puts $channel [list set tech_lockup_latch $lockup_latch]
puts $channel [list set tech_buffer $buffer]
puts $channel [list set tech_synthesis_driver $synthesis_driver]
puts $channel [list set tech_synthesis_load_ff $synthesis_load]
puts $channel [list set tech_tie_high $tie_high]
puts $channel [list set tech_tie_low $tie_low]
puts $channel [list set tech_tap_cell $tap_cell]
puts $channel [list set tech_tap_distance_um $tap_distance]
puts $channel [list set tech_fill_cells $fill_cells]
puts $channel ""
puts $channel "# ROUTING"
puts $channel [list set tech_min_routing_layer [make_value MIN_ROUTING_LAYER]]
puts $channel [list set tech_max_routing_layer [make_value MAX_ROUTING_LAYER]]
puts $channel [list set tech_min_clock_layer [make_value MIN_CLK_ROUTING_LAYER]]
puts $channel ""
puts $channel "# SETUP MARGINS"
puts $channel "# Added to the setup uncertainty at each pre-route stage, so that the margined"
puts $channel "# WNS and the median slack of the 500 worst endpoints are no more optimistic than"
puts $channel "# the routed and extracted values, and within 50 ps of them. The floorplan"
puts $channel "# and tree figures are first estimates; the placement and global route"
puts $channel "# figures are set from two routed runs each (see below)."
puts $channel "# floorplan: no wires and unbuffered nets, about a fifth of a path's delay"
puts $channel [list set tech_setup_margin_ps(floorplan) 80]
puts $channel "# place: estimated wires, ideal clocks that miss about 30 ps of skew. At 40 ps"
puts $channel "# the placed WNS read 7.5 ps pessimistic on release 1.0's die and 3.8 ps"
puts $channel "# optimistic on the derivative's (release11), a spread of 11 ps; 50 ps puts"
puts $channel "# both on the pessimistic side, by about 6 and 18 ps."
puts $channel [list set tech_setup_margin_ps(place) 50]
puts $channel "# cts: propagated clocks, wire estimates lacking detours"
puts $channel [list set tech_setup_margin_ps(cts) 15]
puts $channel "# global route: the median of the 500 worst endpoints read 4.2 ps pessimistic"
puts $channel "# on release1 and 3.9 ps optimistic on release11b at no margin; 10 ps puts"
puts $channel "# both on the pessimistic side, by about 6 and 14 ps."
puts $channel [list set tech_setup_margin_ps(global_route) 10]
puts $channel "# routed: extracted parasitics, so sign-off's uncertainty alone"
puts $channel [list set tech_setup_margin_ps(routed) 0]
close $channel
puts "wrote $out_dir/setup.tcl and $rc_script"
