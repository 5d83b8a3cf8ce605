# Hold of a path from a design register into a spare flop of the final
# database, the way a metal-only change would wire it, with and without the
# group's hold buffers in the path. The new wires have no parasitics, which
# makes hold no better than routed. MODE is func (D pin) or shift (SI pin,
# with SE on scan_en).
source $::env(TECH_SETUP)
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/common.tcl
set block_dir $::env(BLOCK_DIR)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set group [expr {[info exists ::env(GROUP)] ? $::env(GROUP) : 0}]

set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "$block_dir/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$block_dir/6_final.spef"}]
read_db $stage_db
read_libraries FF
read_spef -corner FF $spef
set ::clock_tree_built 1
read_constraints routed $mode
set block [ord::get_db_block]

# SOURCE REGISTER
# The design register nearest to the spare flop whose clock comes from
# another leaf.
set spare [$block findInst spare_${group}_flop0]
set leaf [[$spare findITerm CLK] getNet]
lassign [$spare getLocation] spare_x spare_y
set source ""
set nearest 1e30
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne [[$spare getMaster] getName]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || $clock eq $leaf || [[$inst findITerm QN] getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set source $inst
  }
}
set source_net [[$source findITerm QN] getNet]
puts [format "probe: %s from %s, %.1f um away on leaf %s (spare on %s)" [$spare getName] [$source getName] \
  [expr {$nearest / double([$block getDbUnitsPerMicron])}] [[[$source findITerm CLK] getNet] getName] [$leaf getName]]

proc free_pin {iterm} {
  set net [$iterm getNet]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch 1
}

set pin [expr {$mode eq "shift" ? "SI" : "D"}]
free_pin [$spare findITerm $pin]
if {$mode eq "shift"} {
  free_pin [$spare findITerm SE]
  [$spare findITerm SE] connect [[$block findBTerm scan_en] getNet]
}
[$spare findITerm $pin] connect $source_net
set endpoint [get_pins [$spare getName]/$pin]
set direct [get_property $endpoint slack_min]
puts [format "probe: %s hold at FF, direct: %+.1f ps" $mode $direct]

# HOLD BUFFERS
set delayed $direct
foreach index {0 1} {
  set buffer [$block findInst spare_${group}_hold$index]
  $buffer setDoNotTouch 0
  free_pin [$buffer findITerm A]
  set input [[$spare findITerm $pin] getNet]
  [$spare findITerm $pin] disconnect
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block probe_hold_$index]
  [$buffer findITerm Y] connect $net
  [$spare findITerm $pin] connect $net
  set delayed [get_property [get_pins [$spare getName]/$pin] slack_min]
  puts [format "probe: %s hold at FF, through %d hold buffer(s): %+.1f ps" $mode [expr {$index + 1}] $delayed]
}
puts [format "probe %s: direct %+.1f ps, with both hold buffers %+.1f ps" $mode $direct $delayed]
