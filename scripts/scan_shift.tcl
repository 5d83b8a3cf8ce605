set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/salmon_pal"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$block_dir/6_final.v"}]
set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$block_dir/scan_chains_final.txt"}]
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/scan_shift"}]
set cell_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

if {[catch {
  foreach path [list $netlist $chain_file] {
    if {![file exists $path]} {
      error "no $path"
    }
  }
  file mkdir $work_dir

  # CHAIN LENGTHS
  set lengths {}
  set lines [lrange [split [string trim [read_file $chain_file]] "\n"] 1 end]
  foreach line $lines {
    if {![regexp {^(\d+) (\d+) (\S+) (\S+) (\S+)$} $line -> chain position name master clock]} {
      error "unparsed line in $chain_file: $line"
    }
    if {![string match DLL* $master]} {
      dict incr lengths $chain
    }
  }
  set hex {}
  for {set chain 0} {$chain < 16} {incr chain} {
    if {![dict exists $lengths $chain]} {
      error "chain $chain is missing from $chain_file"
    }
    lappend hex [format %x [dict get $lengths $chain]]
  }
  write_file $work_dir/lengths.hex "[join $hex \n]\n"

  # FAULT COPY
  # With FAULT=1 the middle flop of chain 7 takes its scan input from a tie,
  # which breaks the chain at that link.
  if {[info exists ::env(FAULT)] && $::env(FAULT)} {
    set flops [lsearch -all -inline -regexp $lines {^7 \d+ \S+ SDF}]
    set victim [lindex [regexp -all -inline {\S+} [lindex $flops [expr {[llength $flops] / 2}]]] 2]
    set victim [string map {\\ {}} $victim]
    set text [read_file $netlist]
    set start [string first "\\$victim " $text]
    if {$start < 0} {
      set start [string first " $victim (" $text]
    }
    set pin [string first .SI( $text $start]
    set end [string first ) $text $pin]
    if {$start < 0 || $pin < 0 || $pin > [string first ";" $text $start]} {
      error "no scan input of $victim in $netlist"
    }
    set text [string replace $text [expr {$pin + 4}] [expr {$end - 1}] 1'b0]
    set netlist $work_dir/fault.v
    write_file $netlist $text
    puts "fault: $victim takes its scan input from a tie"
  }

  # CELL MODELS
  # The kit's models are RVT. Each Vt of the netlist gets a copy under its own
  # cell names, the UDPs kept once. Flop and latch outputs take 50 ps, so that
  # a register behind a deeper branch of the zero-delay clock tree samples its
  # neighbour's old value.
  set models {}
  foreach vt {R L SL} {
    foreach source [glob $cell_dir/asap7sc7p5t_*.v] {
      set text [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] [read_file $source]]
      if {$vt ne "R"} {
        regsub -all {primitive .*?endprimitive} $text {} text
      }
      if {[string match *SEQ* $source]} {
        regsub -all {\mbuf \((Q|QN), } $text {buf #0.05 (\1, } text
      }
      set model $work_dir/[file rootname [file tail $source]]_$vt.v
      write_file $model $text
      lappend models $model
    }
  }

  # SIMULATION
  set log $work_dir/scan_shift.log
  if {[catch {exec iverilog -g2012 -o $work_dir/scan_shift.vvp -s scan_shift_tb \
      scripts/scan_shift_tb.sv $netlist {*}$models {*}[glob macros/*.v] >& $work_dir/compile.log}]} {
    error "compile failed, see $work_dir/compile.log"
  }
  if {[catch {exec timeout 1200 vvp -n $work_dir/scan_shift.vvp +lengths=$work_dir/lengths.hex > $log} message]} {
    error "simulation ended abnormally ($message), see $log"
  }
  set result [read_file $log]
} message]} {
  puts "FAIL scan shift: $message"
  exit 1
}

puts -nonewline $result
if {![regexp -line {^(PASS|FAIL) scan shift: .*$} $result verdict]} {
  puts "FAIL scan shift: no verdict in $log"
  exit 1
}
exit [expr {[string match PASS* $verdict] ? 0 : 1}]
