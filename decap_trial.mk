# B0's routed database filled again with decap cells first, streamed and checked against the kit's main DRC deck.
# Outside CI: make -f Makefile -f decap_trial.mk decap_trial DECAP_TRIAL=FOLDER
DECAP_TRIAL ?= $(BUILD)/decap_trial
DECAP_TRIAL_FILL = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
DECAP_TRIAL_CORES = 6
DECAP_TRIAL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
DECAP_TRIAL_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# the released B0 files are read where they lie and are not prerequisites, since their own rule lays B0 out again
B0_FINAL = $(B0)/final

.PHONY: decap_trial

$(DECAP_TRIAL)/dlmap.def: flow/decap_trial.tcl
	mkdir -p $(@D)
	$(call run_layout_script,flow/decap_trial.tcl,$@.log,DLMAP_ODB=$(B0_FINAL)/dlmap.odb DLMAP_DEF=$@ DLMAP_FILL_CELLS="$(DECAP_TRIAL_FILL)")
	grep -E '^(fill |  sg13g2_)' $@.log

# the released DEF, streamed beside the trial's as a check of the streaming
$(DECAP_TRIAL)/released.def:
	mkdir -p $(@D)
	cp $(B0_FINAL)/dlmap.def $@

# KLayout takes the LEF paths of the technology file relative to the DEF's folder, so the file is written there,
# or the DEF's vias come out empty
$(DECAP_TRIAL)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(LAYOUT_LEFS) \
	  --reference-dir $(@D) --map-files $(PLATFORM_DIR)/sg13g2.map

$(DECAP_TRIAL)/%.gds: $(DECAP_TRIAL)/%.def $(DECAP_TRIAL)/klayout.lyt
	GDS_ALLOW_EMPTY='$(DECAP_TRIAL_EMPTY)' klayout -zz -rd design_name=dlmap -rd in_def=$< -rd in_files="$(DECAP_TRIAL_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(DECAP_TRIAL)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(DECAP_TRIAL)/xor.log: $(DECAP_TRIAL)/released.gds
	$(PYTHON_EXE) checks/gds_xor.py $(B0_FINAL)/dlmap.gds $< --layers $(KIT_LAYERS) --threads $(DECAP_TRIAL_CORES) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(DECAP_TRIAL)/dlmap_decap.toml: signoff/dlmap_b0.toml decap_trial.mk
	mkdir -p $(@D)
	sed -e 's|^def = .*|def = "$(abspath $(DECAP_TRIAL))/dlmap.def"|' -e 's|^gds = .*|gds = "$(abspath $(DECAP_TRIAL))/dlmap.gds"|' $< > $@
	grep -q '^extra_rules = false' $@

# a broken rule is the trial's answer, so a failed sign-off does not stop the target, but a run with no
# DRC report does
decap_trial: $(DECAP_TRIAL)/dlmap.gds $(DECAP_TRIAL)/dlmap_decap.toml $(DECAP_TRIAL)/xor.log
	tail -4 $(DECAP_TRIAL)/xor.log
	rm -rf $(DECAP_TRIAL)/signoff
	-$(SIGNOFF) run $(DECAP_TRIAL)/dlmap_decap.toml --only drc -j $(DECAP_TRIAL_CORES) --out $(DECAP_TRIAL)/signoff > $(DECAP_TRIAL)/signoff.log 2>&1
	tail -15 $(DECAP_TRIAL)/signoff.log
	$(PYTHON_EXE) flow/decap_markers.py $(DECAP_TRIAL)/dlmap.def $(DECAP_TRIAL)/signoff/drc --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS) \
	  > $(DECAP_TRIAL)/markers.txt || { cat $(DECAP_TRIAL)/markers.txt; exit 1; }
	cat $(DECAP_TRIAL)/markers.txt
