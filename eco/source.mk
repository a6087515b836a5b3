# patched copy of the rtl and the testbench for the eco, under build/eco1/src, with a design
# description that names the copies. the copy is only replaced when its content changes, so a stage
# that reads it reruns on a change of content, not of dates.
ECO_OUT = build/eco1
ECO_SRC = $(ECO_OUT)/src
ECO_DESIGN = $(ECO_OUT)/design.json
ECO_DB = $(ECO_OUT)/8_final.odb
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): FORCE
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb model design.json $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; \
	done
	find $(ECO_SRC).new -name '*.orig' -delete
	if diff -r -q $(ECO_SRC) $(ECO_SRC).new > /dev/null 2>&1; then rm -rf $(ECO_SRC).new; \
	  else rm -rf $(ECO_SRC); mv $(ECO_SRC).new $(ECO_SRC); fi
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $@
