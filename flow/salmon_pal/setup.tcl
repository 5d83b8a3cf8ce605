# DESIGN
set top salmon_pal
set macros {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
set macro_count 11

# SYNTHESIS
# LVT first, so flops, ties and clock buffers are LVT. RVT gives ABC a slower,
# lower-leakage choice of equal area. SLVT is left out: the mapping below
# reaches the target without it.
set vt_plan {LVT RVT}

# ABC's delay target at the slow corner, with no wires. It leaves the rest of
# the 1000 ps period for wires, clock uncertainty, setup and the placement
# margin: at 750 ps the netlist had 101 ps of setup slack in a wireless
# timing run, as the first placement that met timing had (109 ps).
set synth_target_ps 750

# SCAN
set scan_enable_port scan_en
set scan_chains 16
