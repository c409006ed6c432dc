# Revision B0: the A1 function with clock gating throughout, laid out on its own smaller outline, in its own build folder
B0 = $(BUILD)/b0
B0_MAKE = $(MAKE) --no-print-directory BUILD=$(B0) DESIGN_FILE=$(B0)/design.json DLMAP_VARIANT=b0 \
	FLOORPLAN_ARGS="--variant b0" ROUTE_ECO=flow/route_eco.tcl TREE_DEF=$(B0)/final/dlmap.def \
	SIGNOFF_CONFIG=signoff/dlmap_b0.toml

.PHONY: b0_equivalence b0_register_trace b0_lockstep b0_functional b0 b0_source b0_layout b0_checks b0_layout_signoff b0_early b0_picture b0_benches b0_gating

# the B0 sources: a copy of the A1 sources with the gating patch applied
$(BUILD)/stamps/b0_source.sum: FORCE | $(A1)/design.json
	@$(call fingerprint,$(BUILD)/stamps/a1_source.sum b0/rtl.patch eco/a1_design.py b0.mk)

b0_source: $(B0)/design.json
$(B0)/design.json: $(BUILD)/stamps/b0_source.sum
	rm -rf $@ $(B0)/src
	mkdir -p $(B0)/src
	cp -r $(A1)/src/. $(B0)/src/
	patch -d $(B0)/src -p1 --fuzz=0 --no-backup-if-mismatch < b0/rtl.patch
	python3 eco/a1_design.py $(A1)/src/design.json $(B0)/src $(A1_FOLDERS) > $@.new
	mv $@.new $@

b0: b0_layout b0_checks

# every run of the B0 testbenches with the A1 RTL beside the B0 RTL, every output compared after each clock edge
b0_lockstep: b0_source
	python3 checks/lockstep.py --a1 $(A1)/design.json --b0 $(B0)/design.json --config signoff/dlmap_b0.toml \
	  --work $(B0)/lockstep -- $(call simulate,{files},{top},1)

# every register of B0 that A1 also has, compared with A1's after each edge of its own clock, on every testbench run
b0_register_trace: b0_source
	$(B0_MAKE) synth
	python3 checks/register_trace.py --a1 $(A1)/design.json --b0 $(B0)/design.json --config signoff/dlmap_b0.toml \
	  --netlist $(B0)/synth/dlmap.v --work $(B0)/register_trace \
	  --exclude 'u_desc_in.skid_word[61:36]=descriptor bits 61 to 36 carry no field and have no reader, so the enable of the skid register leaves them out' \
	  --exclude 'u_desc_in.g_entry[*].word[61:36]=fifo copies of skid_word bits 61 to 36, which have no reader' \
	  -- $(call simulate,{files},{top},1)

# the function checks of sign-off on the B0 RTL: design, testbench runs, coverage and mutants
b0_functional: b0_source
	$(SIGNOFF) run signoff/dlmap_b0.toml --only design,bench,coverage,mutants --out $(B0)/signoff/functional

b0_layout: b0_source
	$(B0_MAKE) gds

b0_checks: b0_layout
	$(B0_MAKE) floorplan_check spares_check scan_sim clock_tree_check reset_tree_check gate_enable_check xcheck
	$(MAKE) --no-print-directory b0_equivalence b0_benches b0_lockstep b0_register_trace

# the gated RTL against its synthesis, then the final netlist against that synthesis, since the direct proof of
# the final netlist against the RTL found no relation in its budget
b0_equivalence: $(B0)/final/dlmap.v
	$(call prove_netlist,$(B0)/synth/dlmap.v,$(B0)/equivalence_synth,$(B0)/design.json,$(B0)/synth/stages)
	$(call prove_netlists,$(B0)/synth/dlmap.v,$(B0)/final/dlmap.v,$(B0)/equivalence)

# every run of the locked testbench and of the extra runs on the B0 RTL
b0_benches: b0_source
	python3 checks/benches.py --config signoff/dlmap_b0.toml --work $(B0)/benches -- $(call simulate,{files},{top},1)

b0_early: b0_layout
	$(B0_MAKE) early

b0_layout_signoff: b0_layout
	$(B0_MAKE) layout_signoff

# the final views for hand-off
$(B0)/final/dlmap.gds: b0_layout ;

$(B0)/final/dlmap.v: b0_layout
	$(B0_MAKE) $@

# wide enough for the macro names to be read in full
b0_picture: b0_layout
	DLMAP_IMAGE_WIDTH=1400 $(B0_MAKE) picture

# the power check alone on the final netlist, then the gating report on its table by instance
b0_gating: $(B0)/final/dlmap.v
	$(SIGNOFF) run signoff/dlmap_b0.toml --only power --out $(B0)/signoff/power
	python3 checks/gating_report.py $(B0)/final/dlmap.v $(B0)/signoff/power/power/instances.tsv --json $(B0)/checks/gating.json
