yosys -import

source $::env(TECH_SETUP)
source flow/$::env(BLOCK)/setup.tcl
set block_dir $::env(BLOCK_DIR)
file mkdir $block_dir

# LIBRARIES
# Cells and macros are black boxes from their slow-corner Liberty.
foreach lib [concat $tech_libraries(SS) $tech_macro_libraries] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set include_args {}
foreach directory $::env(RTL_INCLUDES) {
  lappend include_args -I $directory
}
read_slang --top $top -D SYNTHESIS --ignore-assertions --threads $::env(THREADS) \
  {*}$include_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC SYNTHESIS
# The adder map is left empty and ABC runs only once, at mapping. Kogge-Stone
# carry trees keep the adders shallow.
synth -flatten -top $top -noabc -extra-map +/choices/kogge-stone.v
chformal -remove

# REGISTER NAMES
# Each flop takes the name of the bit it drives, so that the netlist keeps the
# RTL's register names for equivalence and for the constraints.
splitnets
yosys rename -wire t:*DFF*

# FLOPS
set dont_use_args {}
foreach cell $tech_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $tech_dff_library {*}$dont_use_args
opt

# LOGIC
# ABC maps with its newer mapper (&nf) against the block's delay target, then
# buffers and sizes against the same target at the slow corner. The older
# 'map' command took no useful target here: it read the block as about 5 ns
# long, and its area recovery swung between 70,000 and 114,000 gates on
# nearly equal RTL. With &nf at 750 ps the present RTL maps to 88,108 cells
# against 129,274 with 'map'.
set liberty_args {}
foreach lib [concat $tech_libraries(SS) $tech_macro_libraries] {
  lappend liberty_args -liberty $lib
}
set constraint_file $block_dir/1_synth.abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $tech_synthesis_driver"
puts $channel "set_load $tech_synthesis_load_ff"
close $channel
set target $synth_target_ps
abc -script "+strash;&get -n;&fraig -x;&put;scorr;dc2;dretime;strash;&get -n;&dch -f;&nf -D $target;&put;buffer -c;upsize -c -D $target;dnsize -c -D $target;stime -c" \
  -constr $constraint_file {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell {*}$tech_tie_high -locell {*}$tech_tie_low
insbuf -buf {*}$tech_buffer
check -assert -mapped

# CELL COUNT
tee -q -o $block_dir/1_synth.stat.txt stat {*}$liberty_args
proc count_cells {pattern} {
  return [llength [tee -q -s result.string select -list {*}$pattern]]
}
set total [count_cells t:*]
set buffers [count_cells t:BUFx*]
set ties [count_cells {t:TIEHIx* t:TIELOx*}]
set channel [open $block_dir/1_synth.cells.txt w]
puts $channel "cells $total"
puts $channel "buffers $buffers"
puts $channel "ties $ties"
puts $channel "logic [expr {$total - $buffers - $ties}]"
puts $channel "flops [count_cells t:DFF*]"
puts $channel "clock_gates [count_cells t:ICG*]"
puts $channel "macros [count_cells t:fakeram*]"
foreach {vt tag} {LVT L RVT R SLVT SL} {
  puts $channel "$vt [count_cells t:*_ASAP7_75t_$tag]"
}
close $channel

write_verilog -noattr -noexpr -nohex -nodec $block_dir/1_synth.v
