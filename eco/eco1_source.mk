# the ECO 1 sources: a copy of the B0 sources and of A1's runs, with the ECO's patches applied
$(BUILD)/stamps/eco1_source.sum: FORCE | $(B0)/design.json
	@$(call fingerprint,$(BUILD)/stamps/b0_source.sum $(ECO1_PATCHES) eco/a1_design.py eco/eco1_source.mk)

eco1_source: $(ECO1)/design.json
$(ECO1)/design.json: $(BUILD)/stamps/eco1_source.sum
	rm -rf $@ $(ECO1)/src
	mkdir -p $(ECO1)/src
	cp -r $(B0)/src/. $(ECO1)/src/
	cp -r $(A1)/src/tests $(ECO1)/src/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1)/src -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	if [ -f $(ECO1)/src/model/gen_cases_eco1.py ]; then python3 $(ECO1)/src/model/gen_cases_eco1.py --out $(ECO1)/src/tests/cases; fi
	python3 eco/a1_design.py $(A1)/src/design.json $(ECO1)/src $(A1_FOLDERS) > $@.new
	# the held reset synchronizer of ECO 1 is a source file of its own, read ahead of the top
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); top = d["files"].pop(); \
	  d["files"] += [sys.argv[2], top]; json.dump(d, open(sys.argv[1], "w"), indent=2)' $@.new $(ECO1)/src/rtl/reset_sync_hold.sv
	mv $@.new $@
