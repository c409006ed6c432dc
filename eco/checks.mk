# the project's own checks on revision A1

.PHONY: a1 a1_checks a1_equivalence a1_scan_sim a1_clock_tree_check a1_reset_tree_check a1_spares_check a1_xcheck a1_benches a1_release_function

# revision A1 to GDS, with its checks
a1: a1_layout a1_checks
a1_checks: a1_xor a1_spares_check a1_scan_sim a1_clock_tree_check a1_reset_tree_check a1_xcheck a1_benches a1_equivalence

# the patched RTL against its synthesis, then the final netlist against that synthesis. the spare flop of the
# overflow flag takes the RTL register's name in a copy of the final netlist, so the proof pairs the two.
a1_equivalence: $(A1)/final/dlmap.gds $(A1)/synth/dlmap.v
	$(call prove_netlist,$(A1)/synth/dlmap.v,$(A1)/equivalence_synth,$(A1)/design.json,$(A1)/synth/stages)
	$(call prove_netlists,$(A1)/synth/dlmap.v,$(A1)/final/dlmap.v,$(A1)/equivalence,$(A1)/final/registers.txt)

a1_scan_sim: $(A1)/final/dlmap.gds
	python3 checks/scan_shift.py --netlist $(A1)/final/dlmap.v --chains $(BUILD)/place/scan_chains.txt --work $(A1)/scan_sim -- $(call simulate_netlist,$(A1)/scan_sim/files.f,scan_tb,1)

a1_clock_tree_check: CHECKS_DIR = $(A1)/checks
a1_clock_tree_check: $(A1)/final/dlmap.def
	mkdir -p $(CHECKS_DIR)
	@$(call check_clock_tree,slow,$(call corner_libs,slow_1p08V_125C,slow_1p08V_125C))
	@$(call check_clock_tree,fast,$(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C))

a1_reset_tree_check: CHECKS_DIR = $(A1)/checks
a1_reset_tree_check: $(A1)/final/dlmap.def
	mkdir -p $(CHECKS_DIR)
	@$(call check_reset_tree,slow,$(call corner_libs,slow_1p08V_125C,slow_1p08V_125C))
	@$(call check_reset_tree,fast,$(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C))

# eight XORs, the flop, three NAND2 and an inverter
a1_spares_check: $(A1)/final/dlmap.def
	python3 checks/spares.py $< --max-used 13 --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

$(A1)/xcheck/files.f: $(A1)/design.json
	mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("$<")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@.body
	{ echo "+define+FUNCTIONAL"; echo "--timescale 1ns/1ps"; \
	  echo $(KIT_CELLS)/sg13g2_udp.v; echo $(KIT_CELLS)/sg13g2_stdcell.v; \
	  for macro in $(SRAM_MACROS) RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do echo $(SRAM_MODELS)/$$macro.v; done; \
	  cat $@.body; } > $@

a1_xcheck: $(A1)/xcheck/files.f
	for run in reset_all workload; do \
	  $(call simulate,$<,dlmap_tb,1) +test=$$run > $(A1)/xcheck/$$run.log 2>&1; \
	  tail -1 $(A1)/xcheck/$$run.log | grep -q "BENCH PASS" || { tail -20 $(A1)/xcheck/$$run.log; exit 1; }; \
	done

a1_benches: $(A1)/design.json
	python3 checks/benches.py --config signoff/dlmap_a1.toml --work $(A1)/benches -- $(call simulate,{files},{top},1)

a1_release_function: $(A1)/design.json
	mkdir -p $(BUILD)/signoff_release
	awk '/^\[/ { skip = ($$0 == "[[extra_bench]]") } !skip' signoff/dlmap_a1.toml > $(BUILD)/signoff_release/dlmap_a1.toml
	$(SIGNOFF) run $(BUILD)/signoff_release/dlmap_a1.toml --only coverage,mutants --out $(BUILD)/signoff/release_function_a1
