FLOW_HOME ?= /opt/orfs/flow
DESIGN ?= design.json
SWEEP_OUT ?= build/sweep
SWEEP_JOBS ?= 2
PERIOD_NS ?= 1.087

SWEEP_CELLS = model/fakeram7_128x64.sv checks/icg_lvt_alias.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SWEEP_BENCH = $(SWEEP_OUT)/obj/bench

.PHONY: sweep-bench latency-sweep

# the sign-off view of the bench (no ROB_PROBES), rebuilt when the content of its sources changes rather
# than their dates
sweep-bench:
	mkdir -p $(SWEEP_OUT)
	files=$$(python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))'); \
	md5sum $(SWEEP_CELLS) $$files tb/sweep.mk > $(SWEEP_OUT)/sources.new; \
	if test -x $(SWEEP_BENCH) && cmp -s $(SWEEP_OUT)/sources.new $(SWEEP_OUT)/sources.md5; then \
	  rm $(SWEEP_OUT)/sources.new; \
	else \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module rob_tb --x-initial unique --x-assign unique \
	    -j $(SWEEP_JOBS) --Mdir $(SWEEP_OUT)/obj -o bench $(SWEEP_CELLS) $$files > $(SWEEP_OUT)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(SWEEP_OUT)/build.log; exit 1; }; \
	  mv $(SWEEP_OUT)/sources.new $(SWEEP_OUT)/sources.md5; \
	fi

# LATENCY changed near a strobe at W = 1 and 4: from the floor W + 17 (first lowered to it by 4, so that expiries
# are still due) raised, raised and written back, or written below the floor, and from 127 lowered, or lowered
# and written back. The last write comes 0 to 3 edges before the strobe, in 42 rounds a point with one trigger
# a round. A point fails on any miss of the model, among them a header past its bound and a crossing that a
# frame holds in part.
SWEEP_POINTS := $(foreach w,1 4,$(foreach change,lower raise raise_back,$(foreach after,0 1 2 3,$(w)/0/$(change)/$(after)))) \
  $(foreach w,1 4,$(foreach change,lower lower_back,$(foreach after,0 1 2 3,$(w)/127/$(change)/$(after))))

latency-sweep: sweep-bench
	@failed=0; for point in $(SWEEP_POINTS); do \
	  set -- $$(echo $$point | tr '/' ' '); \
	  log=$(SWEEP_OUT)/latency_$$1_$$2_$$3_$$4.log; \
	  $(SWEEP_BENCH) +verilator+seed+1 +test=latency_sweep +sweep_window=$$1 +sweep_latency=$$2 +sweep_change=$$3 \
	    +sweep_after=$$4 +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	  if test $$status -eq 0 && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then result=pass; \
	  else result=FAIL; failed=1; fi; \
	  echo "$$result $$point: $$(grep -h '^latency sweep' $$log | sed 's/^latency sweep: //' | tr '\n' ' ')"; \
	done; test $$failed -eq 0
