# METAL-ONLY CHANGES
# Sign-off for a change made in metal only on the release's base: the
# release's settings and locked limits, the metal-only stage's layout
# (make metal, flow/lib/eco_metal.tcl), and [frozen] against the release's
# final database. The synthesised netlist is the release's, or the
# resynthesised RTL after a functional change.
include = ["signoff/salmon_pal.limits.toml", "signoff/salmon_pal.common.toml"]

[files]
synth = "build/salmon_pal/1_synth.v"
odb = "build/salmon_pal_metal/6_final.odb"
gds = "build/salmon_pal_metal/6_final.gds"

# Every cell, fill included, stays where the release put it. Sign-off holds
# the layers that it lists unchanged, so the list names the supply mesh
# above the signal layers; the router may change M1 to M7 and V1 to V6.
# Spares that the change takes are already in the base, so no cell is added.
[frozen]
start = "build/salmon_pal/6_final.odb"
keep = ["base_layers", "logic", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change on the release's masks: base layers, ports, pins, outline and the supply mesh are the release's, and the logic changes only by spare buffers, inverter pairs and spare gates that the change joins"
