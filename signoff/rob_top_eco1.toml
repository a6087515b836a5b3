include = ["signoff/rob_top.limits.toml", "signoff/rob_top_common.toml"]
name = "rob_top-eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/8_final.odb"
gds = "build/eco1/8_final.gds"
