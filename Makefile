include flow/config.mk
include checks/checks.mk
include tb/sweep.mk

DESIGN ?= design.json
export TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

export KIT_DIR = build/kit
export OUT_DIR = build/$(TOP)
export SDC = constraints/func.sdc
CONSTRAINTS = $(SDC) constraints/common.sdc
PLATFORM = $(FLOW_HOME)/platforms/asap7
LOGS = $(OUT_DIR)/logs

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
export QT_QPA_PLATFORM = offscreen
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

KIT = $(KIT_DIR)/kit.stamp
SYNTH = $(OUT_DIR)/1_synth.v
FLOORPLAN = $(OUT_DIR)/2_floorplan.odb
PDN = $(OUT_DIR)/3_pdn.odb
SCAN = $(OUT_DIR)/4_scan.odb
GLOBAL = $(OUT_DIR)/5_1_global.odb
STITCH = $(OUT_DIR)/5_2_stitch.odb
PLACE = $(OUT_DIR)/5_3_place.odb

.PHONY: kit synth floorplan pdn scan global place early check-256x64 clean-flow
.DELETE_ON_ERROR:

kit: $(KIT)
synth: $(SYNTH)
floorplan: $(FLOORPLAN)
pdn: $(PDN)
scan: $(SCAN)
global: $(GLOBAL)
place: $(PLACE)

# stage inputs
# a stage reruns when the content of its input files, or the value of a setting that its scripts read,
# changes, not their dates, so that a fresh checkout goes on from a build folder that matches it
STAMPS = $(OUT_DIR)/stamps
define stage_inputs
$(STAMPS)/$(1): FORCE | $(STAMPS)
	@printf '%s\n' $(foreach setting,$(sort $(patsubst env(%),%,$(shell grep -oh 'env([A-Z0-9_]*)' $(2)))),'$(setting)=$($(setting))') > $$@.new
	@md5sum $(2) >> $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef
.PHONY: FORCE
$(eval $(call stage_inputs,kit,flow/kit.sh))
$(eval $(call stage_inputs,synth,flow/synth.tcl flow/synth_check.tcl $(RTL_FILES) $(CONSTRAINTS)))
$(eval $(call stage_inputs,floorplan,$(CONSTRAINTS) flow/common.tcl flow/floorplan.tcl flow/pins.tcl))
$(eval $(call stage_inputs,pdn,$(CONSTRAINTS) flow/common.tcl flow/pdn.tcl))
$(eval $(call stage_inputs,scan,$(CONSTRAINTS) flow/common.tcl flow/scan_swap.tcl))
$(eval $(call stage_inputs,global,$(CONSTRAINTS) flow/common.tcl flow/global_place.tcl))
$(eval $(call stage_inputs,stitch,$(CONSTRAINTS) flow/common.tcl flow/scan.tcl flow/scan_stitch.tcl))
$(eval $(call stage_inputs,place,$(CONSTRAINTS) flow/common.tcl flow/detail_place.tcl))
$(eval $(call stage_inputs,cts,$(CONSTRAINTS) flow/common.tcl flow/corners.tcl flow/scan.tcl flow/cts.tcl))
$(eval $(call stage_inputs,route_global,$(CONSTRAINTS) flow/common.tcl flow/corners.tcl flow/route_global.tcl))
$(eval $(call stage_inputs,route_detail,$(CONSTRAINTS) flow/common.tcl flow/corners.tcl flow/route_detail.tcl))
$(eval $(call stage_inputs,eco,$(CONSTRAINTS) flow/common.tcl flow/corners.tcl flow/eco.tcl flow/extract.tcl))
$(eval $(call stage_inputs,finish,$(CONSTRAINTS) flow/common.tcl flow/finish.tcl))
$(eval $(call stage_inputs,stream,flow/stream.py))
$(eval $(call stage_inputs,views,$(CONSTRAINTS) flow/common.tcl flow/corners.tcl flow/views.tcl))
$(eval $(call stage_inputs,abstract,$(CONSTRAINTS) flow/common.tcl flow/abstract.tcl))
$(eval $(call stage_inputs,views_sdc,constraints/func.sdc constraints/shift.sdc constraints/common.sdc flow/common.tcl flow/views_sdc.tcl))

$(STAMPS) $(OUT_DIR)/logs $(OUT_DIR)/reports:
	mkdir -p $@

$(KIT): $(STAMPS)/kit
	sh flow/kit.sh $(PLATFORM) $(KIT_DIR)
	touch $@

$(SYNTH): $(KIT) $(STAMPS)/synth | $(OUT_DIR)/logs $(OUT_DIR)/reports
	yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	$(OPENROAD) flow/synth_check.tcl 2>&1 | tee $(LOGS)/1_synth_check.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

$(FLOORPLAN): $(SYNTH) $(STAMPS)/floorplan
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

$(PDN): $(FLOORPLAN) $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

$(SCAN): $(PDN) $(STAMPS)/scan
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/4_scan.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

$(GLOBAL): $(SCAN) $(STAMPS)/global
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/5_1_global.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

$(STITCH): $(GLOBAL) $(STAMPS)/stitch
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/5_2_stitch.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

$(PLACE): $(STITCH) $(STAMPS)/place
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/5_3_place.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

# no 256x64 view in the kit, a netlist or a database
CHECKPOINT ?= $(wildcard $(SYNTH) $(OUT_DIR)/*.odb)
check-256x64:
	! ls $(KIT_DIR) | grep 256x64
	for file in $(CHECKPOINT); do \
	  case $$file in \
	    *.v) ! grep -n 256x64 $$file ;; \
	    *.odb) CHECKPOINT_FILE=$$file $(OPENROAD) flow/check_256x64.tcl ;; \
	  esac || exit 1; \
	done

# clock tree, routing, layout and hand-off views

CTS = $(OUT_DIR)/6_cts.odb
GLOBAL_ROUTE = $(OUT_DIR)/7_1_global.odb
ROUTE = $(OUT_DIR)/7_route.odb
ECO = $(OUT_DIR)/7_3_eco.odb
FINAL = $(OUT_DIR)/8_final.odb
GDS = $(OUT_DIR)/8_final.gds
# the hand-off views are made from the finished database in VIEWS_FROM
VIEWS_FROM ?= $(OUT_DIR)
VIEWS = $(VIEWS_FROM)/views
VIEWS_MODEL = $(VIEWS_FROM)/views_model
VIEWS_LOGS = $(VIEWS_FROM)/logs
VIEWS_DB = $(VIEWS_FROM)/8_final.odb
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
LAYOUT_TECH = $(KIT_DIR)/klayout.lyt
CELL_GDS = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: cts global-route route eco finish views
cts: $(CTS)
global-route: $(GLOBAL_ROUTE)
route: $(ROUTE)
eco: $(ECO)
finish: $(GDS)
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) $(VIEWS)/$(TOP).lef \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc) $(VIEWS_FROM)/8_final.gds

$(CTS): $(PLACE) $(STAMPS)/cts
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

$(GLOBAL_ROUTE): $(CTS) $(STAMPS)/route_global
	$(OPENROAD) flow/route_global.tcl 2>&1 | tee $(LOGS)/7_1_global.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

$(ROUTE): $(GLOBAL_ROUTE) $(STAMPS)/route_detail
	$(OPENROAD) flow/route_detail.tcl 2>&1 | tee $(LOGS)/7_route.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

$(ECO): $(ROUTE) $(STAMPS)/eco
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/7_3_eco.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

$(FINAL): $(ECO) $(STAMPS)/finish
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/8_finish.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

# the technology file names its LEFs relative to the DEF, so a copy with absolute paths is made for streaming
$(LAYOUT_TECH): $(KIT)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,tech cells_L cells_SL fakeram7_128x64,<lef-files>$(abspath $(KIT_DIR)/$(lef).lef)</lef-files>)|' \
	  $(PLATFORM)/KLayout/asap7.lyt > $@

$(GDS): $(FINAL) $(LAYOUT_TECH) $(STAMPS)/stream
	klayout -zz -r flow/stream.py -rd tech_file=$(LAYOUT_TECH) -rd def_file=$(OUT_DIR)/8_final.def \
	  -rd top=$(TOP) -rd gds_files="$(CELL_GDS)" -rd black_boxes=fakeram7_128x64 -rd out_file=$@ \
	  2>&1 | tee $(LOGS)/8_stream.log

$(VIEWS) $(VIEWS_MODEL) $(filter-out $(OUT_DIR)/logs,$(VIEWS_LOGS)):
	mkdir -p $@

# the written models stay beside the hand-off set
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_MODEL)/$(TOP)_$(corner).lib)

# one corner a session, since with several loaded the fast model takes the slow clock to output
$(VIEWS_MODEL)/$(TOP)_%.lib: $(VIEWS_DB) $(STAMPS)/views | $(VIEWS) $(VIEWS_MODEL) $(VIEWS_LOGS)
	OUT_DIR=$(VIEWS_FROM) VIEWS_STEP=model CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/9_views_$*.log

# the model as written is read back against the flat block, and the late and early models of the
# hand-off set are made from it with the differences as margins
$(VIEWS)/$(TOP)_%.lib: $(VIEWS_MODEL)/$(TOP)_%.lib $(VIEWS)/$(TOP).lef checks/views_readback.tcl
	mkdir -p $(VIEWS_MODEL)/measured
	for part in flat model margins; do \
	  READBACK_PART=$$part CORNER=$* READBACK_OUT=$(VIEWS_MODEL)/measured READBACK_LIBS=$(VIEWS_MODEL) $(READBACK) \
	    > $(VIEWS_MODEL)/measured/$${part}_$*.log 2>&1 \
	    || { echo "views: $$part $* failed, see $(VIEWS_MODEL)/measured/$${part}_$*.log"; exit 1; }; \
	done
	OUT_DIR=$(VIEWS_FROM) VIEWS_STEP=margins CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/9_views_$*_margins.log

$(VIEWS)/$(TOP).lef: $(VIEWS_DB) $(STAMPS)/abstract | $(VIEWS) $(VIEWS_LOGS)
	OUT_DIR=$(VIEWS_FROM) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(VIEWS_LOGS)/9_abstract.log

$(VIEWS)/$(TOP)_%.sdc: $(VIEWS_DB) $(STAMPS)/views_sdc | $(VIEWS) $(VIEWS_LOGS)
	OUT_DIR=$(VIEWS_FROM) SDC=constraints/$*.sdc VIEW_MODE=$* $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_LOGS)/9_views_$*_sdc.log

# read-back of the hand-off set: the timing model in a wrapper against the flat block, and the abstract
# against the pin orders. one corner a session, and the report fails on any part that failed or did not run.
READBACK_OUT = $(VIEWS_FROM)/views_readback
READBACK_PINS = $(VIEWS)
READBACK = OUT_DIR=$(VIEWS_FROM) THREADS=1 READBACK_PINS=$(READBACK_PINS) openroad -no_init -no_splash -threads 1 -exit checks/views_readback.tcl
.PHONY: views-readback
views-readback:
	rm -rf $(READBACK_OUT)
	mkdir -p $(READBACK_OUT)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  for part in flat model; do \
	    READBACK_PART=$$part CORNER=$$corner READBACK_OUT=$(READBACK_OUT) $(READBACK) > $(READBACK_OUT)/$${part}_$$corner.log 2>&1 \
	      || { echo "views-readback: $$part $$corner failed, see $(READBACK_OUT)/$${part}_$$corner.log"; status=1; }; \
	  done; \
	done; \
	READBACK_PART=abstract READBACK_OUT=$(READBACK_OUT) $(READBACK) > $(READBACK_OUT)/abstract.log 2>&1 \
	  || { echo "views-readback: abstract failed, see $(READBACK_OUT)/abstract.log"; status=1; }; \
	READBACK_PART=report READBACK_OUT=$(READBACK_OUT) $(READBACK) 2>&1 | grep -v '^\[INFO' || status=1; \
	exit $$status

# the layout pictures of the documents: the finished database in VIEWS_FROM, and the placement
.PHONY: pictures
pictures: $(VIEWS_FROM)/8_final.odb
	klayout -zz -rd source=$(VIEWS_FROM)/8_final.png -rd target=doc/images/rob_top_route.png -rd width=1200 -r flow/pictures.py
	klayout -zz -rd source=$(OUT_DIR)/5_3_place.png -rd target=doc/images/rob_top_place.png -rd width=1200 -r flow/pictures.py

early: $(PLACE)
	signoff run signoff/$(TOP).toml --early $(PLACE) --out build/flow/early -j 4

clean-flow:
	rm -rf $(OUT_DIR) $(KIT_DIR)

# sign-off: every stage to GDS, the command with --record, and the project's own checks on the finished
# database, with the hand-off views, their read-back and the offset between the clock roots built beside
# the command. every part runs, and the target fails after them if any of them failed.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory finish
	mkdir -p $(VIEWS_LOGS)
	status=0; \
	{ $(MAKE) --no-print-directory -j 2 views && $(MAKE) --no-print-directory views-readback; } \
	  > $(VIEWS_LOGS)/9_views_and_readback.log 2>&1 & views=$$!; \
	signoff run signoff/$(TOP).toml --out build/signoff/$(TOP) -j 8 --record || status=1; \
	$(MAKE) --no-print-directory -k check-four-state check-floorplan check-slvt check-scan-shift \
	  CHECK_NETLIST=$(FINAL) FLOORPLAN_DB=$(FINAL) CHECKS_OUT=build/checks/final || status=1; \
	wait $$views || status=1; \
	grep -v '^\[INFO' $(VIEWS_LOGS)/9_views_and_readback.log | tail -n 40; \
	$(MAKE) --no-print-directory clock-offset OFFSET_RUN=build/signoff/$(TOP) || status=1; \
	exit $$status

# continuous integration: function on the RTL, the flow through placement, and the checks on the placed design
.PHONY: ci ci-function ci-flow model
CI_OUT = build/ci
ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function -j 6
	$(MAKE) --no-print-directory check-four-state
	$(MAKE) --no-print-directory -f tb/review.mk link-upset latency-raise latency-writeback bench-probes \
	  REVIEW_OUT=$(CI_OUT)/review

ci-flow:
	$(MAKE) --no-print-directory place
	signoff run signoff/$(TOP).toml --early $(PLACE) --out $(CI_OUT)/early -j 2
	$(MAKE) --no-print-directory check-floorplan check-slvt check-scan-shift

model:
	$(MAKE) -C protocol model

# formal checks that no slot 0 fetch leaves with a stale tag, the only place where the mutant with
# request[0] inverted as the fetch_tag load condition can show. the sequencer lemma and the ring step
# it assumes are proved alone, then the invariants of the matcher, ring and frame builder together,
# and last the whole claim on those units with the invariants asserted beside it.
.PHONY: formal
FORMAL_OUT = build/formal
FORMAL_RTL = rtl/readout_sequencer.sv rtl/trigger_matcher.sv rtl/crossing_ring.sv rtl/frame_builder.sv
formal:
	python3 formal/ungate.py $(FORMAL_OUT)/model $(FORMAL_RTL)
	for task in ring sequencer; do \
	  (cd formal && sby -f -d ../$(FORMAL_OUT)/slot0_$$task slot0_claim.sby $$task > /dev/null) || \
	    { tail -n 3 $(FORMAL_OUT)/slot0_$$task/logfile.txt; exit 1; }; \
	done
	for task in invariants prove; do \
	  (cd formal && sby -f -d ../$(FORMAL_OUT)/fetch_tag_$$task fetch_tag.sby $$task > /dev/null) || \
	    { tail -n 4 $(FORMAL_OUT)/fetch_tag_$$task/logfile.txt; exit 1; }; \
	done

