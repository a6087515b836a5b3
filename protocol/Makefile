OUT ?= ../build/protocol
THREADS ?= 3
MODELS = hit_store_ops bank_pipeline
FAULTS = 1 2 3

.PHONY: model faults clean

model: $(MODELS:%=$(OUT)/%.log) faults

faults: $(FAULTS:%=$(OUT)/hit_store_ops_fault%.log)

$(OUT)/%.c: %.m
	mkdir -p $(OUT)
	rumur --threads $(THREADS) --pack-state off --output $@ $<

$(OUT)/%.c: $(OUT)/%.m
	rumur --threads $(THREADS) --pack-state off --output $@ $<

$(OUT)/%: $(OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(OUT)/%.log: $(OUT)/%
	timeout 300 $< > $@ 2>&1 || { tail -n 40 $@; exit 1; }
	grep -q "No error found" $@
	tail -n 3 $@

# each seeded fault must end in an error trace well within the time limit
$(OUT)/hit_store_ops_fault%.m: hit_store_ops.m
	mkdir -p $(OUT)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@

$(OUT)/hit_store_ops_fault%.log: $(OUT)/hit_store_ops_fault%
	timeout 300 $< > $@ 2>&1; test $$? -ne 124
	! grep -q "No error found" $@
	grep -A2 "error trace for" $@ | tail -n 1

clean:
	rm -rf $(OUT)
