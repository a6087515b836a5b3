OUT ?= ../build/protocol
THREADS ?= 3
MODELS = hit_store_ops bank_pipeline

.PHONY: model clean

model: $(MODELS:%=$(OUT)/%.log)

$(OUT)/%.c: %.m
	mkdir -p $(OUT)
	rumur --threads $(THREADS) --pack-state off --output $@ $<

$(OUT)/%: $(OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(OUT)/%.log: $(OUT)/%
	timeout 300 $< > $@ 2>&1 || { tail -n 40 $@; exit 1; }
	grep -q "No error found" $@
	tail -n 3 $@

clean:
	rm -rf $(OUT)
