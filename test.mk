# tests and checks; the tools are named in tools/flow.mk
SIGNOFF ?= signoff
LANES = $(shell sed -n 's/.*LANES = \([0-9]*\);.*/\1/p' rtl/dlmap_pkg.sv | head -1)
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: test ci check_test model_test functional unit_test xcheck change_points early equivalence layout_signoff

# quick functional tests
test: model_test check_test functional unit_test xcheck benches

check_test:
	python3 -m pytest -q tests/checks tests/lockstep tests/register_trace

model_test:
	python3 -m pytest -q model/tests

functional:
	$(SIGNOFF) run signoff/dlmap.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/functional

# coverage and mutants of the main testbench alone, as a release counts them
.PHONY: release_function
release_function:
	mkdir -p $(BUILD)/signoff_release
	awk '/^\[/ { skip = ($$0 == "[[extra_bench]]") } !skip' signoff/dlmap.toml > $(BUILD)/signoff_release/dlmap.toml
	$(SIGNOFF) run $(BUILD)/signoff_release/dlmap.toml --only coverage,mutants --out $(BUILD)/signoff/release_function

# every run of the design's testbench and of the extra ones in the simulator, since a release leaves the extra ones out
.PHONY: benches
benches:
	python3 checks/benches.py --config signoff/dlmap.toml --work $(BUILD)/benches -- $(call simulate,{files},{top},1)

# crossbar with every lane on one bank
$(BUILD)/units/xbar.f: design.json
	mkdir -p $(@D)
	printf '%s\n' rtl/dlmap_pkg.sv rtl/clock_gate.sv rtl/sync_bits.sv rtl/xbar_queue.sv rtl/xbar.sv \
	  $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v tests/units/xbar_tb.sv > $@

unit_test: $(BUILD)/units/xbar.f
	$(call simulate,$<,xbar_tb,1) > $(BUILD)/units/xbar.log 2>&1 || { tail -20 $(BUILD)/units/xbar.log; exit 1; }
	grep -q "PASS" $(BUILD)/units/xbar.log

# four-state runs from reset: no control output may be unknown once reset has acted
$(BUILD)/xcheck/files.f: $(DESIGN_FILE)
	mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@.body
	{ echo "+define+FUNCTIONAL"; echo "--timescale 1ns/1ps"; \
	  echo $(KIT_CELLS)/sg13g2_udp.v; echo $(KIT_CELLS)/sg13g2_stdcell.v; \
	  for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist; do echo $(SRAM_MODELS)/$$macro.v; done; \
	  echo $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; echo $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; \
	  cat $@.body; } > $@

xcheck: $(BUILD)/xcheck/files.f
	for run in reset_all workload; do \
	  $(call simulate,$<,dlmap_tb,1) +test=$$run > $(BUILD)/xcheck/$$run.log 2>&1; \
	  tail -1 $(BUILD)/xcheck/$$run.log | grep -q "BENCH PASS" || { tail -20 $(BUILD)/xcheck/$$run.log; exit 1; }; \
	done

# revision A1 points in the A0 netlist and layout
change_points: $(BUILD)/synth/dlmap.v $(BUILD)/place/dlmap.def
	python3 checks/change_points.py $(BUILD)/synth/dlmap.v --lanes $(LANES)
	python3 checks/change_points.py $(BUILD)/place/dlmap.def --lanes $(LANES)

SIGNOFF_CONFIG ?= signoff/dlmap.toml

early: $(BUILD)/place/dlmap.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early

# the last netlist of the flow, with fill and antenna cells, against the RTL
equivalence: $(BUILD)/final/dlmap.v
	$(call prove_netlist,$<,$(BUILD)/equivalence,$(DESIGN_FILE))

# the routed layout: placement, macros, supplies, router checks, slack, clocks and electrical rules
layout_signoff: $(BUILD)/final/dlmap.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,antenna,slack,clocks,electrical --out $(BUILD)/signoff/layout

# the same on revision A1, with the frozen A0 layout
.PHONY: a1_layout_signoff
a1_layout_signoff: $(BUILD)/a1/final/dlmap.gds $(BUILD)/a1/synth/dlmap.v
	$(SIGNOFF) run signoff/dlmap_a1.toml --only frozen,placement,macros,grid,routing,antenna,slack,clocks,electrical --out $(BUILD)/signoff/layout_a1

# CI: the sources first, then makes side by side, each serial within its own build folder or output: the quick
# tests with B0's and ECO 1's function checks, the A0 checks, A1 on the A0 layout, and B0's checks beside its
# sign-off groups and ECO 1 on B0's layout once that is built. about 20 threads on 15 cores at the peak. last,
# the LEF and timing views of all four with their checks; the power table of each corner is left to make handoff.
.PHONY: ci_test ci_a0 ci_a0_checks ci_a1 ci_b0 ci_b0_checks ci_b0_signoff ci_eco1
ci:
	$(MAKE) --no-print-directory b0_source
	$(MAKE) --no-print-directory eco1_source
	$(MAKE) --no-print-directory -j3 --output-sync=recurse ci_test ci_a0 ci_b0
	$(MAKE) --no-print-directory -j3 --output-sync=recurse abstract_antenna_check antenna_top timing_view_check

ci_test:
	$(MAKE) --no-print-directory -j1 test b0_functional eco1_functional reset_runs

ci_a0:
	$(MAKE) --no-print-directory -j1 gds
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci_a0_checks ci_a1

ci_a0_checks:
	$(MAKE) --no-print-directory -j1 floorplan_check spares_check change_points scan_sim clock_tree_check reset_tree_check \
	  early layout_signoff equivalence reset_crossings_a0

ci_a1:
	$(MAKE) --no-print-directory -j1 a1 a1_layout_signoff reset_crossings_a1

ci_b0:
	$(MAKE) --no-print-directory -j1 b0_layout $(B0)/final/dlmap.v
	$(MAKE) --no-print-directory -j1 eco1_layout eco1_synth
	$(MAKE) --no-print-directory -j3 --output-sync=recurse ci_b0_checks ci_b0_signoff ci_eco1

ci_b0_checks:
	$(MAKE) --no-print-directory -j1 b0_checks reset_crossings_b0

ci_b0_signoff:
	$(MAKE) --no-print-directory -j1 b0_early b0_layout_signoff b0_gating
ci_eco1:
	$(MAKE) --no-print-directory -j1 eco1_checks eco1_report eco1_layout_signoff eco1_gating eco1_current_density reset_crossings_eco1
	$(MAKE) --no-print-directory -j1 current_density_probe PROBE_RUN=$(ECO1)/signoff/power \
	  PROBE_SPEF=$(ECO1)/signoff/layout/parasitics

$(BUILD)/place/dlmap.v: $(BUILD)/place/dlmap.def
	$(call write_netlist,$(BUILD)/place/dlmap.odb,$@)

$(BUILD)/final/dlmap.v: $(BUILD)/final/dlmap.gds
	$(call write_netlist,$(BUILD)/final/dlmap.odb,$@)

# every scan chain shifts a pattern through in shift mode
.PHONY: scan_sim
scan_sim: $(BUILD)/final/dlmap.v
	python3 checks/scan_shift.py --netlist $< --chains $(BUILD)/place/scan_chains.txt --work $(BUILD)/scan_sim -- $(call simulate_netlist,$(BUILD)/scan_sim/files.f,scan_tb,1)

# every revision rebuilt to GDS, every own check on each, the whole sign-off of each and the current density checks on
# its folders; SIGNOFF_FLAGS=--release for a release
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: gds floorplan_check spares_check change_points scan_sim clock_tree_check reset_tree_check equivalence benches a1 b0 \
	eco1 eco1_report reset_crossings_check reset_runs reset_runs_eco1_final
	status=0; \
	$(SIGNOFF) run signoff/dlmap.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dlmap || status=1; \
	$(SIGNOFF) run signoff/dlmap_a1.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dlmap_a1 || status=1; \
	$(SIGNOFF) run signoff/dlmap_b0.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dlmap_b0 || status=1; \
	python3 checks/gating_report.py $(B0)/final/dlmap.v $(BUILD)/signoff/dlmap_b0/power/instances.tsv \
	  --json $(BUILD)/signoff/gating_b0.json || status=1; \
	$(SIGNOFF) run signoff/dlmap_b0_eco1.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dlmap_b0_eco1 || status=1; \
	python3 checks/gating_report.py $(ECO1)/final/dlmap.v $(BUILD)/signoff/dlmap_b0_eco1/power/instances.tsv \
	  --json $(BUILD)/signoff/gating_eco1.json || status=1; \
	$(MAKE) --no-print-directory current_density || status=1; \
	$(MAKE) --no-print-directory current_density_probe || status=1; \
	exit $$status
