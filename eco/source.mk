A1 = $(BUILD)/a1
A1_FOLDERS = rtl tb model tests
A1_COPIED = $(shell git ls-files $(A1_FOLDERS) 2>/dev/null || find $(A1_FOLDERS) -type f ! -name '*.pyc' | sort) design.json

.PHONY: a1_source a1_synth

# the A1 sources: a copy of the frozen tree with the ECO's patches applied
$(BUILD)/stamps/a1_source.sum: FORCE
	@$(call fingerprint,$(A1_COPIED) $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch) eco/a1_design.py eco/source.mk)

a1_source: $(A1)/design.json
$(A1)/design.json: $(BUILD)/stamps/a1_source.sum
	rm -rf $@ $(A1)/src
	mkdir -p $(A1)/src
	@echo "copy $(A1_FOLDERS) design.json to $(A1)/src"
	@cp --parents $(A1_COPIED) $(A1)/src
	patch -d $(A1)/src -p1 --fuzz=0 --no-backup-if-mismatch < eco/rtl.patch
	for part in model bench; do \
	  if [ -f eco/$$part.patch ]; then patch -d $(A1)/src -p1 --fuzz=0 --no-backup-if-mismatch < eco/$$part.patch || exit 1; fi; \
	done
	if [ -f $(A1)/src/model/gen_cases_a1.py ]; then python3 $(A1)/src/model/gen_cases_a1.py --out $(A1)/src/tests/cases; fi
	python3 eco/a1_design.py $(A1)/src/design.json $(A1)/src $(A1_FOLDERS) > $@.new
	mv $@.new $@

# synthesis of the A1 RTL with the A0 script
$(BUILD)/stamps/a1_synth.sum: FORCE | $(A1)/design.json
	@$(call fingerprint,$(BUILD)/stamps/a1_source.sum constraints/dlmap.sdc tools/synth.tcl tools/flow.mk)

a1_synth: $(A1)/synth/dlmap.v
$(A1)/synth/dlmap.v: $(BUILD)/stamps/a1_synth.sum
	$(call synthesize,$(A1)/synth,$(A1)/design.json)
