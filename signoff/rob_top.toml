include = "signoff/rob_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/rob_top/1_synth.v"
odb = "build/rob_top/8_final.odb"
gds = "build/rob_top/8_final.gds"

# scan ports, clocks and resets, which the specification leaves to the project
[[timing.port]]
name = ["scan_*", "clk", "axi_clk", "rst_n", "axi_rst_n"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass a two-stage synchronizer in their own domain"

# the project's own checks, each seen to fail on a planted fault
[[fault]]
name = "fifo_count_without_reset"
patch = "checks/faults/fifo_count_without_reset.patch"
command = "make check-four-state"
says = "FAIL cd_ready"

[[fault]]
name = "scan_enable_cut"
build = "openroad -no_init -no_splash -threads 1 -exit checks/faults/cut_scan_enable.tcl"
command = "make check-scan-shift"
says = "bits wrong"
needs = ["build/rob_top/5_3_place.odb"]

[[fault]]
name = "slvt_flood"
build = "openroad -no_init -no_splash -threads 1 -exit checks/faults/flood_slvt.tcl"
command = "make check-slvt"
says = "FAIL SLVT share"
needs = ["build/rob_top/5_3_place.odb"]

[[fault]]
name = "bank_macro_turned"
build = "openroad -no_init -no_splash -threads 1 -exit checks/faults/turn_bank_macro.tcl"
command = "make check-floorplan"
says = "FAIL macros/facing/u_bank0.u_half0.u_ram"
needs = ["build/rob_top/5_3_place.odb"]
