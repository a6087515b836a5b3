# Pitohui-ROB hit reorder buffer and trigger matcher: the specification's limits
kind = "block"
kit = "asap7"
# about 48,000 placed cells
cells = 48000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 2.5

# clocks: core 920 MHz, AXI4-Lite 460 MHz divided from it, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.087
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.174
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# column drains, north edge
[[timing.port]]
name = "cd_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# fast-OR in (north) and out (south)
[[timing.port]]
name = "fo_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# frame stream, south edge
[[timing.port]]
name = "fr_*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# trigger and crossing strobe, south edge
[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bx_*"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AXI4-Lite on axi_clk, south edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput and fixed latencies, from the workload run's FIGURE lines
[[goal]]
figure = "bench_lost_hits"
max = 0

[[goal]]
figure = "bench_header_latency_cycles"
max = 7

[[goal]]
figure = "bench_first_hit_latency_cycles"
max = 10

[[goal]]
figure = "bench_frame_overhead_cycles"
max = 2

[[goal]]
figure = "bench_hits_per_port_crossing"
min = 0.75

# outline at RTL freeze: the core that 52% starting utilization gives, 2.5 to 1, with its margin
[[goal]]
figure = "die_area_um2"
max = 21400
