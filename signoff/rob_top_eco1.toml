include = ["signoff/rob_top.limits.toml", "signoff/rob_top_common.toml"]
name = "rob_top-eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/8_final.odb"
gds = "build/eco1/8_final.gds"

[frozen]
start = "build/rob_top/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "the fix removes the gates of the old cones that fed only the changed sequencer registers"

# bounds from the patch before the run: the cones that eco/cones.py copies (80 cells with 303 pin
# connections), and one delay cell for each of the 25 paths between clk and axi_clk that held less than
# 15 ps at FF in release 1.0, with room for a second cell on a few of them
[[goal]]
figure = "cells_added"
max = 120

# removed gates belong to the old cones of the changed registers, which are no larger than the new ones
[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

# the nets on the pins of the new cells, and the two nets of each delay cell
[[goal]]
figure = "nets_rerouted"
max = 360
