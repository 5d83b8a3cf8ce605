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

# Every cell, fill included, stays where the release put it, and only the
# signal layers and the vias between them may change. Spares that the
# change takes are already in the base, so no cell is added.
[frozen]
start = "build/salmon_pal/6_final.odb"
keep = ["base_layers", "logic", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "a metal-only change on the release's masks: base layers, ports, pins and outline are the release's, and the logic changes only by spare buffers, inverter pairs and spare gates that the change joins"
