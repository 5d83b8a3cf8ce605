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
# margin. In a timing run without wires the netlist had 194 ps of setup
# slack at 650 ps and 101 ps at 750 ps, with the same 88,108 cells: the
# lower target only moves more cells to LVT (33% against 24%). The first
# placement that met timing had 109 ps there.
set synth_target_ps 650

# SCAN
set scan_enable_port scan_en
set scan_chains 16
