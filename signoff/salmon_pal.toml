include = ["signoff/salmon_pal.limits.toml", "signoff/salmon_pal.common.toml"]

[files]
synth = "build/salmon_pal/1_synth.v"
odb = "build/salmon_pal/6_final.odb"
gds = "build/salmon_pal/6_final.gds"
