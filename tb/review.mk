FLOW_HOME ?= /opt/orfs/flow
DESIGN ?= design.json
REVIEW_OUT ?= build/review
REVIEW_JOBS ?= 2
PERIOD_NS ?= 1.087

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))')
CELL_FILES = model/fakeram7_128x64.sv checks/icg_lvt_alias.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH = $(REVIEW_OUT)/obj/bench

.PHONY: intake-rate link-upset bench-probes latency-raise overdue-sweep latency-writeback

# The bench with its hierarchical probes (ROB_PROBES), which the sign-off bench must leave out. The
# flags follow the sign-off build, except that the kit's ICG model stands in for the one made from Liberty.
$(BENCH): $(RTL_FILES) $(BENCH_FILES) $(CELL_FILES) tb/review.mk
	mkdir -p $(REVIEW_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DROB_PROBES --top-module rob_tb --x-initial unique \
	  --x-assign unique -j $(REVIEW_JOBS) --Mdir $(REVIEW_OUT)/obj -o bench \
	  $(CELL_FILES) $(RTL_FILES) $(BENCH_FILES) > $(REVIEW_OUT)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(REVIEW_OUT)/build.log; exit 1; }

# a run passes when it exits cleanly with BENCH PASS and no BENCH FAIL
define bench_run
	@$(BENCH) +verilator+seed+1 $(1) +period_ns=$(PERIOD_NS) > $(REVIEW_OUT)/$(2).log 2>&1; status=$$?; \
	grep -v '^- ' $(REVIEW_OUT)/$(2).log | tail -n 8; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(REVIEW_OUT)/$(2).log && ! grep -q 'BENCH FAIL' $(REVIEW_OUT)/$(2).log
endef

# bank intake from a one-half free list, with no readout and during the bank's own readout
intake-rate: $(BENCH)
	$(call bench_run,+test=intake_rate,intake_rate)

# a link bit turned on the free list of bank 0, and the flush at the next wrap
link-upset: $(BENCH)
	$(call bench_run,+test=link_upset,link_upset)

# a LATENCY raise that makes the oldest crossing of a frame held by fr_ready the oldest crossing of the
# next window, with hits in the crossing after it
latency-raise: $(BENCH)
	$(call bench_run,+test=latency_raise_expiry,latency_raise_expiry)

# a LATENCY raise written back to the present value one or two edges before a strobe, with one trigger a
# round after the strobe. Fails on the RTL: the header of a trigger at S + 5 + W or S + 6 + W comes 9 edges
# after it, and the model expires a crossing at age L + 8 that the frame still carries.
latency-writeback: $(BENCH)
	$(call bench_run,+test=latency_writeback,latency_writeback)

# the sign-off runs with the probes, among them the check that every hit a bank takes arrived at its count.
# BENCH_MISSES names runs that fail on listed misses of signoff/pending (none at present). such a run must
# still fail, so that its row is taken out once it passes
BENCH_MISSES ?=

bench-probes: $(BENCH)
	@failed=0; for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '=' '_'); \
	  $(BENCH) +verilator+seed+1 $$run +period_ns=$(PERIOD_NS) > $(REVIEW_OUT)/$$name.log 2>&1; status=$$?; \
	  if test $$status -eq 0 && grep -q '^BENCH PASS' $(REVIEW_OUT)/$$name.log && ! grep -q 'BENCH FAIL' $(REVIEW_OUT)/$$name.log; then \
	    result=pass; else result=fail; fi; \
	  case " $(BENCH_MISSES) " in \
	    *" $$run "*) if test $$result = fail; then echo "listed miss $$run: $$(grep -c '^ERROR' $(REVIEW_OUT)/$$name.log) errors"; \
	      else echo "PASS of a listed miss $$run: take its row out"; failed=1; fi ;; \
	    *) if test $$result = pass; then echo "pass $$run"; else echo "FAIL $$run"; failed=1; fi ;; \
	  esac; \
	done; test $$failed -eq 0

# overdue_behind_cut at W = 1 to 4, L at both ends of its range, drops of 20, 60 and 100 hits, without and
# with a queued frame on crossings behind the cut. The last strobe moves one edge a round from 24 edges
# before the cut frame's trailer to past the model's allowance. A point fails when a strobe that forces a
# crossing before the next header can be held by it falls after that allowance.
OVERDUE_POINTS := $(foreach w,1 2 3 4,$(foreach l,0 127,$(foreach d,20 60 100,$(foreach s,0 1,$(w)_$(l)_$(d)_$(s)))))

overdue-sweep: $(BENCH)
	@failed=0; for point in $(OVERDUE_POINTS); do \
	  set -- $$(echo $$point | tr '_' ' '); \
	  $(BENCH) +verilator+seed+1 +test=overdue_behind_cut +overdue_window=$$1 +overdue_latency=$$2 +overdue_drop=$$3 \
	    +overdue_selected=$$4 +overdue_from=$$(($$3 - 24)) +overdue_step=1 +overdue_rounds=$$((44 + 6 * (($$3 + 1) / 10))) \
	    +period_ns=$(PERIOD_NS) > $(REVIEW_OUT)/overdue_$$point.log 2>&1; status=$$?; \
	  if test $$status -eq 0 && grep -q '^BENCH PASS' $(REVIEW_OUT)/overdue_$$point.log \
	    && ! grep -q 'BENCH FAIL' $(REVIEW_OUT)/overdue_$$point.log; then echo "pass $$point"; \
	  else echo "FAIL $$point"; failed=1; fi; \
	done; test $$failed -eq 0
