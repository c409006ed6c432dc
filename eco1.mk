# ECO 1 of revision B0: the zone time limit, made on B0's routed database in its own build folder
ECO1 = $(BUILD)/eco1
ECO1_PATCHES = $(wildcard eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_bench.patch)

.PHONY: eco1_source eco1_benches eco1_lockstep eco1_functional

# the ECO 1 sources: a copy of the B0 sources and of A1's runs, with the ECO's patches applied
$(BUILD)/stamps/eco1_source.sum: FORCE | $(B0)/design.json
	@$(call fingerprint,$(BUILD)/stamps/b0_source.sum $(ECO1_PATCHES) eco/a1_design.py eco1.mk)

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
	mv $@.new $@

# every run of the locked testbench and of the extra runs on the ECO 1 RTL
eco1_benches: eco1_source
	python3 checks/benches.py --config signoff/dlmap_b0_eco1.toml --work $(ECO1)/benches -- $(call simulate,{files},{top},1)

# the function checks of sign-off on the ECO 1 RTL: design, testbench runs, coverage and mutants
eco1_functional: eco1_source
	$(SIGNOFF) run signoff/dlmap_b0_eco1.toml --only design,bench,coverage,mutants --out $(ECO1)/signoff/functional
