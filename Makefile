include flow/config.mk
include checks/checks.mk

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

$(OUT_DIR)/logs $(OUT_DIR)/reports:
	mkdir -p $@

$(KIT): flow/kit.sh
	sh flow/kit.sh $(PLATFORM) $(KIT_DIR)
	touch $@

$(SYNTH): $(KIT) flow/config.mk flow/synth.tcl flow/synth_check.tcl $(RTL_FILES) $(DESIGN) $(CONSTRAINTS) | $(OUT_DIR)/logs $(OUT_DIR)/reports
	yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	$(OPENROAD) flow/synth_check.tcl 2>&1 | tee $(LOGS)/1_synth_check.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

$(FLOORPLAN): $(SYNTH) flow/config.mk $(CONSTRAINTS) flow/common.tcl flow/floorplan.tcl flow/pins.tcl
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

$(PDN): $(FLOORPLAN) flow/config.mk $(CONSTRAINTS) flow/common.tcl flow/pdn.tcl
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

$(SCAN): $(PDN) flow/config.mk $(CONSTRAINTS) flow/common.tcl flow/scan_swap.tcl
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/4_scan.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

$(GLOBAL): $(SCAN) flow/config.mk $(CONSTRAINTS) flow/common.tcl flow/global_place.tcl
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/5_1_global.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

$(STITCH): $(GLOBAL) flow/config.mk $(CONSTRAINTS) flow/common.tcl flow/scan_stitch.tcl
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/5_2_stitch.log
	$(MAKE) --no-print-directory check-256x64 CHECKPOINT=$@

$(PLACE): $(STITCH) flow/config.mk $(CONSTRAINTS) flow/common.tcl flow/detail_place.tcl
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

early: $(PLACE)
	signoff run signoff/$(TOP).toml --early $(PLACE) --out build/flow/early -j 4

clean-flow:
	rm -rf $(OUT_DIR) $(KIT_DIR)

# continuous integration: function on the RTL, the flow through placement, and the checks on the placed design
.PHONY: ci ci-function ci-flow model
CI_OUT = build/ci
ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out $(CI_OUT)/function -j 6
	$(MAKE) --no-print-directory check-four-state

ci-flow:
	$(MAKE) --no-print-directory place
	signoff run signoff/$(TOP).toml --early $(PLACE) --out $(CI_OUT)/early -j 2
	$(MAKE) --no-print-directory check-floorplan check-slvt check-scan-shift

model:
	$(MAKE) -C protocol model
