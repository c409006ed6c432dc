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

# synthesis of the ECO 1 RTL with B0's settings: the reference of the equivalence proofs and of files.synth
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1) DESIGN_FILE=$(ECO1)/design.json DLMAP_VARIANT=b0 \
	FLOORPLAN_ARGS="--variant b0" SIGNOFF_CONFIG=signoff/dlmap_b0_eco1.toml

.PHONY: eco1_synth
eco1_synth: eco1_source
	$(ECO1_MAKE) synth

ECO1_RESULTS = $(ECO1)/layout/results/ihp-sg13g2/dlmap/eco1
ECO1_LOGS = $(ECO1)/layout/logs/ihp-sg13g2/dlmap/eco1
ECO1_REPORTS = $(ECO1)/layout/reports/ihp-sg13g2/dlmap/eco1
B0_RESULTS = $(B0)/layout/results/ihp-sg13g2/dlmap/base

.PHONY: eco1_patch eco1_layout

# the netlist patch, synthesized alone and listed cell by cell for the layout ECO
$(BUILD)/stamps/eco1_patch.sum: FORCE
	@$(call fingerprint,eco/eco1_patch.sv eco/eco1_patch.sdc eco/eco1_patch.py tools/eco1.mk tools/flow.mk)

eco1_patch: $(ECO1)/patch/patch.tcl
$(ECO1)/patch/patch.tcl: $(BUILD)/stamps/eco1_patch.sum
	rm -rf $(ECO1)/patch
	mkdir -p $(ECO1)/patch
	$(call synthesize_patch,$(ECO1)/patch/patch.v,eco/eco1_patch.sv,eco/eco1_patch.sdc)
	python3 eco/eco1_patch.py $(ECO1)/patch/patch.v $@

# the ECO on B0's routed database, then the stock final report and GDS merge as flow variant eco1
$(BUILD)/stamps/eco1_layout.sum: FORCE | $(B0)/final/dlmap.gds $(ECO1)/patch/patch.tcl
	@$(call fingerprint,$(B0)/final/dlmap.odb $(B0_RESULTS)/6_final.sdc $(B0)/place/scan_chains.txt $(ECO1)/patch/patch.tcl \
	  constraints/dlmap.sdc eco/eco1.tcl eco1.mk flow/config.mk flow/b0.mk flow/hooks/global_route.tcl tools/flow.mk tools/eco1.mk)

eco1_layout: b0_layout eco1_patch
	$(MAKE) --no-print-directory $(ECO1)/final/dlmap.gds

$(ECO1)/final/dlmap.gds: $(BUILD)/stamps/eco1_layout.sum
	rm -rf $(ECO1)/layout $(ECO1)/final $(ECO1)/place
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS) $(ECO1)/final $(ECO1)/place
	$(call run_layout_script,eco/eco1.tcl,$(ECO1_LOGS)/6_0_eco.log,DLMAP_ODB=$(B0)/final/dlmap.odb \
	  DLMAP_ODB_OUT=$(ECO1_RESULTS)/6_1_fill.odb DLMAP_PATCH=$(ECO1)/patch/patch.tcl \
	  DLMAP_SLOW_LIBS="$(call corner_libs,slow_1p08V_125C,slow_1p08V_125C)" DLMAP_FAST_LIBS="$(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C)" \
	  DLMAP_SDC=constraints/dlmap.sdc DLMAP_SET_RC=$(PLATFORM_DIR)/setRC.tcl DLMAP_GLOBAL_ROUTE_TCL=flow/hooks/global_route.tcl \
	  DLMAP_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DLMAP_REPORT=$(ECO1_REPORTS)/6_0_eco.rpt \
	  DLMAP_FILL_OUT=$(ECO1)/final/removed_fill.txt DLMAP_CELLS_OUT=$(ECO1)/final/added_cells.txt \
	  DLMAP_CHAINS_IN=$(B0)/place/scan_chains.txt DLMAP_CHAINS_OUT=$(ECO1)/place/scan_chains.txt)
	cat $(ECO1_REPORTS)/6_0_eco.rpt
	cp $(B0_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(call layout_eco1,$(ECO1)/layout,$(B0),do-6_report do-gds)
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1)/final/dlmap.odb
	$(call write_def,$(ECO1)/final/dlmap.odb,$(ECO1)/final/dlmap.def)
	$(call write_netlist,$(ECO1)/final/dlmap.odb,$(ECO1)/final/dlmap.v)
	cp $(ECO1_RESULTS)/6_final.gds $@

.PHONY: eco1 eco1_checks eco1_equivalence eco1_floorplan_check eco1_spares_check eco1_scan_sim eco1_clock_tree_check \
	eco1_reset_tree_check eco1_gate_enable_check eco1_xcheck eco1_gating eco1_layout_signoff

# ECO 1 on B0's routed database, with its checks
eco1: eco1_layout eco1_checks
eco1_checks: eco1_floorplan_check eco1_spares_check eco1_scan_sim eco1_clock_tree_check eco1_reset_tree_check \
	eco1_gate_enable_check eco1_xcheck eco1_benches eco1_lockstep eco1_equivalence

# the changed RTL against its synthesis, then the final netlist against that synthesis, whose registers carry the
# same names as the patch's flops
eco1_equivalence: $(ECO1)/final/dlmap.gds eco1_synth
	$(call prove_netlist,$(ECO1)/synth/dlmap.v,$(ECO1)/equivalence_synth,$(ECO1)/design.json,$(ECO1)/synth/stages)
	$(call prove_netlists,$(ECO1)/synth/dlmap.v,$(ECO1)/final/dlmap.v,$(ECO1)/equivalence)

# B0's floorplan targets, with the chain listing that the ECO wrote
eco1_floorplan_check: $(ECO1)/final/dlmap.gds
	python3 checks/floorplan_check.py $(ECO1)/final/dlmap.def --floorplan $(B0)/floorplan/floorplan.json \
	  --chains $(ECO1)/place/scan_chains.txt --config flow/config.mk --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

# every spare stays unused
eco1_spares_check: $(ECO1)/final/dlmap.gds
	python3 checks/spares.py $(ECO1)/final/dlmap.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

eco1_scan_sim: $(ECO1)/final/dlmap.gds
	python3 checks/scan_shift.py --netlist $(ECO1)/final/dlmap.v --chains $(ECO1)/place/scan_chains.txt \
	  --work $(ECO1)/scan_sim -- $(call simulate_netlist,$(ECO1)/scan_sim/files.f,scan_tb,1)

eco1_clock_tree_check: CHECKS_DIR = $(ECO1)/checks
eco1_clock_tree_check: $(ECO1)/final/dlmap.def
	mkdir -p $(CHECKS_DIR)
	@$(call check_clock_tree,slow,$(call corner_libs,slow_1p08V_125C,slow_1p08V_125C))
	@$(call check_clock_tree,fast,$(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C))

eco1_reset_tree_check: CHECKS_DIR = $(ECO1)/checks
eco1_reset_tree_check: $(ECO1)/final/dlmap.def
	mkdir -p $(CHECKS_DIR)
	@$(call check_reset_tree,slow,$(call corner_libs,slow_1p08V_125C,slow_1p08V_125C))
	@$(call check_reset_tree,fast,$(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C))

eco1_gate_enable_check: CHECKS_DIR = $(ECO1)/checks
eco1_gate_enable_check: TREE_DEF = $(ECO1)/final/dlmap.def
eco1_gate_enable_check: $(ECO1)/final/dlmap.def
	$(MAKE) --no-print-directory -o $(ECO1)/final/dlmap.def CHECKS_DIR=$(CHECKS_DIR) TREE_DEF=$(TREE_DEF) gate_enable_check

$(ECO1)/final/dlmap.def: $(ECO1)/final/dlmap.gds ;
$(ECO1)/final/dlmap.v: $(ECO1)/final/dlmap.gds ;

$(ECO1)/xcheck/files.f: $(ECO1)/design.json
	mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("$<")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@.body
	{ echo "+define+FUNCTIONAL"; echo "--timescale 1ns/1ps"; \
	  echo $(KIT_CELLS)/sg13g2_udp.v; echo $(KIT_CELLS)/sg13g2_stdcell.v; \
	  for macro in $(SRAM_MACROS) RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do echo $(SRAM_MODELS)/$$macro.v; done; \
	  cat $@.body; } > $@

eco1_xcheck: $(ECO1)/xcheck/files.f
	for run in reset_all workload eco1_limits; do \
	  $(call simulate,$<,dlmap_tb,1) +test=$$run > $(ECO1)/xcheck/$$run.log 2>&1; \
	  tail -1 $(ECO1)/xcheck/$$run.log | grep -q "BENCH PASS" || { tail -20 $(ECO1)/xcheck/$$run.log; exit 1; }; \
	done

# the power check alone on the final netlist, then the gating report on its table by instance
eco1_gating: $(ECO1)/final/dlmap.gds
	$(SIGNOFF) run signoff/dlmap_b0_eco1.toml --only power --out $(ECO1)/signoff/power
	python3 checks/gating_report.py $(ECO1)/final/dlmap.v $(ECO1)/signoff/power/power/instances.tsv --json $(ECO1)/checks/gating.json

# every sign-off check on the layout
eco1_layout_signoff: $(ECO1)/final/dlmap.gds eco1_synth
	$(SIGNOFF) run signoff/dlmap_b0_eco1.toml --only logic,timing,layout,decks --out $(ECO1)/signoff/layout
