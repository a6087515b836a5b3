FLOW_HOME ?= /opt/orfs/flow
DESIGN ?= design.json
CHECKS_OUT = build/checks

# netlist inputs, a placed database or a verilog netlist
CHECK_NETLIST ?= build/rob_top/5_3_place.odb
SCAN_NETLIST ?= $(CHECK_NETLIST)
SLVT_NETLIST ?= $(CHECK_NETLIST)

.PHONY: check-four-state check-scan-shift check-slvt check-floorplan

# four-state simulation of the rtl
FOUR_STATE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))') \
  model/fakeram7_128x64.sv \
  checks/icg_lvt_alias.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  checks/four_state_tb.sv

check-four-state:
	mkdir -p $(CHECKS_OUT)/four_state
	iverilog -g2012 -s four_state_tb -Pfour_state_tb.FIFO_DEPTH=$(FIFO_DEPTH) -o $(CHECKS_OUT)/four_state/sim.vvp $(FOUR_STATE_FILES) \
	  2> $(CHECKS_OUT)/four_state/compile.log \
	  || { grep -v 'sorry: ifnone' $(CHECKS_OUT)/four_state/compile.log; echo '0 passed, 1 failed'; exit 1; }
	timeout 600 vvp -n $(CHECKS_OUT)/four_state/sim.vvp

# scan shift through every chain of the stitched netlist
check-scan-shift:
	timeout 3600 python3 checks/scan_shift.py $(SCAN_NETLIST) $(CHECKS_OUT)/scan_shift

# slvt share of the standard cells
check-slvt:
	python3 checks/slvt_share.py $(SLVT_NETLIST) $(CHECKS_OUT)/slvt_share

# floorplan, keep-outs, pin sides, macro orientation, grid layers and scan against the plan
FLOORPLAN_DB ?= build/rob_top/5_3_place.odb
check-floorplan:
	CHECK_DB=$(FLOORPLAN_DB) openroad -no_init -no_splash -threads 1 -exit checks/floorplan.tcl

# offset between the roots of clk and axi_clk that a sign-off run tolerates, from the run's output folder
# (make clock-offset OFFSET_RUN=build/signoff/NAME), into build/clock_offset/NAME
OFFSET_RUN ?= build/signoff/$(TOP)
.PHONY: clock-offset
clock-offset:
	python3 checks/clock_offset.py $(OFFSET_RUN)
