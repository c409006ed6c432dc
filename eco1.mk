# ECO 1 of revision B0: the zone time limit, made on B0's routed database in its own build folder
ECO1 = $(BUILD)/eco1
ECO1_PATCHES = $(wildcard eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_bench.patch)

.PHONY: eco1_source eco1_benches eco1_lockstep eco1_functional

include eco/eco1_source.mk

# every run of the locked testbench and of the extra runs on the ECO 1 RTL. runs that fail as signoff/pending lists
# them are named here with --miss, played beside the others and kept out of sign-off's runs
ECO1_MISSES = --pending signoff/pending --revision eco1

# eco1_flag_sweep and eco1_limit_sweep take about two minutes each beside CI's other lanes, so each run may take ten.
# DLMAP_PROBES turns on the directed testbench's checks of the frame queue's depth, which read the RTL's hierarchy
# and so stay out of sign-off's runs of the same testbench
eco1_benches: eco1_source
	python3 checks/benches.py --config signoff/dlmap_b0_eco1.toml --work $(ECO1)/benches $(ECO1_MISSES) --seconds 600 \
	  -- $(call simulate,{files},{top},1) +define+DLMAP_PROBES

# ECO 1's reset runs on a final netlist, zero-delay from a random start state
ECO1_NETLIST ?= $(ECO1)/final/dlmap.v
ECO1_FINAL_RUNS ?= eco1_zone_abandon,eco1_limit_reset

.PHONY: eco1_benches_final
eco1_benches_final: eco1_source $(ECO1_NETLIST)
	python3 checks/benches.py --config signoff/dlmap_b0_eco1.toml --work $(ECO1)/benches_final --netlist $(ECO1_NETLIST) \
	  --bench dlmap_directed_tb --runs '$(ECO1_FINAL_RUNS)' $(ECO1_MISSES) --seconds 1500 \
	  -- $(call simulate_netlist_started,{files},{top},1,dlmap)

# the function checks of sign-off on the ECO 1 RTL: design, testbench runs, coverage and mutants
eco1_functional: eco1_source
	$(SIGNOFF) run signoff/dlmap_b0_eco1.toml --only design,bench,coverage,mutants --out $(ECO1)/signoff/functional

# synthesis of the ECO 1 RTL with B0's settings: the reference of the equivalence proofs and of files.synth
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1) DESIGN_FILE=$(ECO1)/design.json DLMAP_VARIANT=b0 \
	FLOORPLAN_ARGS="--variant b0" SIGNOFF_CONFIG=signoff/dlmap_b0_eco1.toml

.PHONY: eco1_synth
eco1_synth: eco1_source
	$(ECO1_MAKE) synth

include eco/eco1_layout.mk

.PHONY: eco1 eco1_checks eco1_equivalence eco1_floorplan_check eco1_spares_check eco1_scan_sim eco1_clock_tree_check \
	eco1_reset_tree_check eco1_gate_enable_check eco1_xcheck eco1_gating eco1_layout_signoff

# ECO 1 on B0's routed database, with its checks. its directed reset runs on the final netlist take about a quarter
# of an hour, so make signoff plays them and CI does not
eco1: eco1_layout eco1_checks eco1_benches_final
eco1_checks: eco1_floorplan_check eco1_spares_check eco1_scan_sim eco1_clock_tree_check eco1_reset_tree_check \
	eco1_gate_enable_check eco1_xcheck eco1_benches eco1_lockstep eco1_equivalence

# the changed RTL against its synthesis, then the final netlist against that synthesis, whose registers carry the
# same names as the patch's flops
eco1_equivalence: $(ECO1)/final/dlmap.gds eco1_synth
	$(call prove_netlist,$(ECO1)/synth/dlmap.v,$(ECO1)/equivalence_synth,$(ECO1)/design.json,$(ECO1)/synth/stages)
	$(call prove_netlists,$(ECO1)/synth/dlmap.v,$(ECO1)/final/dlmap.v,$(ECO1)/equivalence)

# B0's floorplan targets and the chain listing that the ECO wrote. the plan is the start database, B0's routed
# layout at 70.7% utilization, since the floorplan's own 69% is a target for placement
eco1_floorplan_check: $(ECO1)/final/dlmap.gds
	python3 checks/floorplan_check.py $(ECO1)/final/dlmap.def --floorplan $(B0)/floorplan/floorplan.json --utilization 0.707 \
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

# the power and ir checks alone on the final netlist, then the gating report on its table by instance; the
# current density checks read the same folder
eco1_gating: $(ECO1)/final/dlmap.gds
	$(SIGNOFF) run signoff/dlmap_b0_eco1.toml --only power,ir --out $(ECO1)/signoff/power
	python3 checks/gating_report.py $(ECO1)/final/dlmap.v $(ECO1)/signoff/power/power/instances.tsv --json $(ECO1)/checks/gating.json

# the routed layout against its start, placement, supplies, router checks, slack, clocks and electrical rules
eco1_layout_signoff: $(ECO1)/final/dlmap.gds
	$(SIGNOFF) run signoff/dlmap_b0_eco1.toml --only frozen,placement,macros,grid,routing,antenna,slack,clocks,electrical \
	  --out $(ECO1)/signoff/layout

# what the ECO touched: cells added, fill removed, start cells moved or resized, and nets routed again
.PHONY: eco1_report
eco1_report: $(ECO1)/final/dlmap.gds
	python3 eco/eco1_report.py $(B0)/final/dlmap.def $(ECO1)/final/dlmap.def --removed-fill $(ECO1)/final/removed_fill.txt \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --out $(ECO1)/final/touched

# every run of the ECO 1 testbenches but those that the list leaves out, with the B0 RTL beside the ECO 1 RTL,
# every output compared after each clock edge, with the read data of ID and 0x16 excused
ECO1_LOCKSTEP_LEFT_OUT ?= eco/eco1_lockstep.toml

eco1_lockstep: eco1_source
	python3 checks/lockstep.py --a1 $(B0)/design.json --b0 $(ECO1)/design.json --config signoff/dlmap_b0_eco1.toml \
	  --excuse-read 00 --excuse-read 16 --excuse-resets --leave-out $(ECO1_LOCKSTEP_LEFT_OUT) --work $(ECO1)/lockstep \
	  -- $(call simulate,{files},{top},1)

# the cells that ECO 1 added, lit among B0's cells beside u_regs; save_image highlights only with the GUI open
.PHONY: eco1_picture
eco1_picture: $(ECO1)/final/region.png
$(ECO1)/final/region.png: $(ECO1)/final/dlmap.gds flow/picture_region.tcl
	DLMAP_DEF=$(ECO1)/final/dlmap.def DLMAP_LEFS="$(LAYOUT_LEFS)" DLMAP_CELLS=$(ECO1)/final/added_cells.txt DLMAP_IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/picture_region.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# the whole ECO 1 layout, 640 pixels wide, as the README shows it
.PHONY: eco1_whole_picture
eco1_whole_picture: $(ECO1)/final/whole.png
$(ECO1)/final/whole.png: $(ECO1)/final/dlmap.gds flow/picture.tcl
	DLMAP_DEF=$(ECO1)/final/dlmap.def DLMAP_LEFS="$(LAYOUT_LEFS)" DLMAP_IMAGE=$@ DLMAP_IMAGE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_splash -exit flow/picture.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
