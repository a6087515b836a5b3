include = ["signoff/rob_top.limits.toml", "signoff/rob_top_common.toml"]
design = "design.json"

# the database under test; an earlier stage can be judged with -D stage=6_cts
[vars]
stage = "8_final"

[files]
synth = "build/rob_top/1_synth.v"
odb = "build/rob_top/$stage.odb"
gds = "build/rob_top/$stage.gds"
