related_clocks = [["clk", "axi_clk"]]

# the flat block has about 48,000 cells and ten SRAMs, so the gate-level runs and the layout checks
# take several times a small block's time
patience = 4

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

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = [
  "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[1]",
  "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]",
  "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]",
  "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
  "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
  "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
  "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word-aligned, and every writable field lies in bits 6:0, so only byte lane 0 is written"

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
name = "strap_on_m7"
build = "openroad -no_init -no_splash -threads 1 -exit checks/faults/strap_on_m7.tcl"
command = "make check-floorplan"
says = "FAIL grid/layers"
needs = ["build/rob_top/5_3_place.odb"]

[[fault]]
name = "bank_macro_turned"
build = "openroad -no_init -no_splash -threads 1 -exit checks/faults/turn_bank_macro.tcl"
command = "make check-floorplan"
says = "FAIL macros/facing/u_bank0.u_half0.u_ram"
needs = ["build/rob_top/5_3_place.odb"]
