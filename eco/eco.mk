# eco 1 on the finished release database, without a rebuild. the release files are named by absolute
# path, so that make takes them as they stand: their own rules would check the release stages against
# stamps that carry this session's thread counts, and rebuild release 1.0 on any difference.
ECO_START = $(abspath $(OUT_DIR))
ECO_KIT = $(abspath $(KIT))
ECO_STAMPS = $(ECO_OUT)/stamps
ECO_SYNTH = $(ECO_OUT)/1_synth.v
ECO_CONES = $(ECO_OUT)/eco_cones.tcl
ECO_FINAL = $(ECO_OUT)/8_final.odb
ECO_GDS = $(ECO_OUT)/8_final.gds
ECO_LAYOUT_TECH = $(ECO_OUT)/klayout.lyt
ECO_RTL_FILES = python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))'

export ECO_PREFIX ?= eco1_
# hold slack kept on every path between clk and axi_clk, at FF and SS
export ECO_CROSSING_HOLD ?= 15
# a scan enable branch beside the new cells, one of whose pins the router found without access point
# (DRT-1231) when only the touched nets lost their wires
export ECO_REROUTE_NETS ?= net4471
# every signal net routed again from its guides, since routing the touched nets alone stopped on DRT-1231
# at pins of nets that it ripped up (run 011)
export ECO1_ROUTE_ALL ?= 1

.PHONY: eco1
eco1: $(ECO_GDS)

# the views section makes the logs folder when the views come from this database
$(ECO_STAMPS) $(ECO_OUT)/reports $(filter-out $(VIEWS_LOGS),$(ECO_OUT)/logs):
	mkdir -p $@

# stage inputs as in the main flow, with the patched sources read once eco-source has written them
define eco_stage_inputs
$(ECO_STAMPS)/$(1): $(ECO_DESIGN) FORCE | $(ECO_STAMPS)
	@printf '%s\n' $(foreach setting,$(sort $(patsubst env(%),%,$(shell grep -oh 'env([A-Z0-9_]*)' $(2)))),'$(setting)=$($(setting))') > $$@.new
	@md5sum $(2) $(3) >> $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef
$(eval $(call eco_stage_inputs,synth,flow/synth.tcl $(CONSTRAINTS),$$$$($(ECO_RTL_FILES))))
$(eval $(call eco_stage_inputs,cones,eco/cones.py))
$(eval $(call eco_stage_inputs,eco,$(CONSTRAINTS) flow/common.tcl flow/corners.tcl flow/extract.tcl eco/eco1.tcl))
$(eval $(call eco_stage_inputs,stream,flow/stream.py))

$(ECO_SYNTH): $(ECO_KIT) $(ECO_STAMPS)/synth | $(ECO_OUT)/logs $(ECO_OUT)/reports
	OUT_DIR=$(ECO_OUT) RTL_FILES="$$($(ECO_RTL_FILES))" yosys -c flow/synth.tcl 2>&1 | tee $(ECO_OUT)/logs/1_synth.log > /dev/null
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

# changed registers and their new cones, found against the release netlist
$(ECO_CONES): $(ECO_SYNTH) $(ECO_START)/1_synth.v $(ECO_START)/8_final.def $(ECO_STAMPS)/cones
	python3 eco/cones.py $(ECO_START)/1_synth.v $(ECO_SYNTH) $(ECO_START)/8_final.def $(KIT_DIR) $(ECO_OUT) \
	  2>&1 | tee $(ECO_OUT)/logs/eco_cones.log

$(ECO_FINAL): $(ECO_CONES) $(ECO_START)/8_final.odb $(ECO_START)/7_3_eco_0.spef $(ECO_STAMPS)/eco
	OUT_DIR=$(ECO_OUT) ECO_START=$(ECO_START)/8_final.odb ECO_START_SPEF=$(ECO_START)/7_3_eco_0.spef ECO_CONES=$(ECO_CONES) \
	  $(OPENROAD) eco/eco1.tcl 2>&1 | tee $(ECO_OUT)/logs/8_eco1.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

$(ECO_LAYOUT_TECH): $(ECO_KIT) | $(ECO_OUT)/logs
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,tech cells_L cells_SL fakeram7_128x64,<lef-files>$(abspath $(KIT_DIR)/$(lef).lef)</lef-files>)|' \
	  $(PLATFORM)/KLayout/asap7.lyt > $@

$(ECO_GDS): $(ECO_FINAL) $(ECO_LAYOUT_TECH) $(ECO_STAMPS)/stream
	klayout -zz -r flow/stream.py -rd tech_file=$(ECO_LAYOUT_TECH) -rd def_file=$(ECO_OUT)/8_final.def \
	  -rd top=$(TOP) -rd gds_files="$(CELL_GDS)" -rd black_boxes=fakeram7_128x64 -rd out_file=$@ \
	  2>&1 | tee $(ECO_OUT)/logs/8_stream.log
