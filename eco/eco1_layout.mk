# ECO 1 of B0: the netlist patch and the layout ECO on B0's routed database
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
	  constraints/dlmap.sdc eco/eco1.tcl eco/eco1_resets.tcl eco/eco1_descriptors.tcl eco/eco1_frames.tcl eco/eco1_clusters.tcl eco/eco1_layout.mk tools/hooks/router_checks.tcl flow/config.mk flow/b0.mk flow/hooks/global_route.tcl tools/flow.mk tools/eco1.mk)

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
