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
except = [
  "_61624_", "_61625_", "_61627_", "_61629_", "_61631_", "_61632_", "_61633_", "_61634_", "_61635_",
  "_61637_", "_61638_", "_61639_", "_61640_", "_61641_", "_61643_", "_61644_", "_61645_", "_61646_",
  "_61647_", "_61648_", "_61649_", "_61650_", "_61651_", "_61652_", "_61653_", "_61654_", "_61655_",
  "_61656_", "_61657_", "_61658_", "_61659_", "_61660_", "_61661_", "_61662_", "_61663_", "_61664_",
  "_61665_", "_61666_", "_61667_", "_61668_", "_61669_", "_61672_", "_61674_", "_61675_", "_81562_",
  "_82731_", "_82732_", "_82735_", "_82863_", "_83732_", "_83733_", "_84128_", "_84129_", "_84130_",
  "_84131_", "_84132_", "_84133_", "_84135_"]
reason = "the gates listed are those of the old cones that fed only the changed sequencer registers, which the eco removes (build/eco1/reports/eco1_removed.txt); no flop is added to the clock tree"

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
