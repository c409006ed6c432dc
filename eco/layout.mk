A1 ?= $(BUILD)/a1
A1_RESULTS = $(A1)/layout/results/ihp-sg13g2/dlmap/a1
A1_LOGS = $(A1)/layout/logs/ihp-sg13g2/dlmap/a1
A1_REPORTS = $(A1)/layout/reports/ihp-sg13g2/dlmap/a1
KIT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
PYTHON_EXE ?= python3

.PHONY: a1_layout a1_xor

# the A1 layout is made again only when the A0 layout or the ECO's own inputs change
$(BUILD)/stamps/a1_layout.sum: FORCE | $(BUILD)/final/dlmap.gds
	@$(call fingerprint,$(BUILD)/final/dlmap.odb $(RESULTS)/6_final.sdc constraints/dlmap.sdc eco/a1.tcl eco/layout.mk tools/hooks/router_checks.tcl \
	  flow/config.mk flow/hooks/global_route.tcl tools/flow.mk,$(LANES))

# metal-only ECO on the routed A0 database, then the stock final report and GDS merge as flow variant a1
a1_layout: $(A1)/final/dlmap.gds
$(A1)/final/dlmap.gds: $(BUILD)/stamps/a1_layout.sum
	@test -f $(BUILD)/final/dlmap.odb || { echo "a1_layout: no A0 database $(BUILD)/final/dlmap.odb"; exit 1; }
	rm -rf $(A1)/layout $(A1)/final
	mkdir -p $(A1_RESULTS) $(A1_LOGS) $(A1_REPORTS) $(A1)/final
	$(call run_layout_script,eco/a1.tcl,$(A1_LOGS)/6_0_eco.log,DLMAP_ODB=$(BUILD)/final/dlmap.odb DLMAP_ODB_OUT=$(A1_RESULTS)/6_1_fill.odb \
	  DLMAP_SLOW_LIBS="$(call corner_libs,slow_1p08V_125C,slow_1p08V_125C)" DLMAP_FAST_LIBS="$(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C)" \
	  DLMAP_SDC=constraints/dlmap.sdc DLMAP_SET_RC=$(PLATFORM_DIR)/setRC.tcl DLMAP_GLOBAL_ROUTE_TCL=flow/hooks/global_route.tcl \
	  DLMAP_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DLMAP_LANES=$(LANES) DLMAP_REPORT=$(A1_REPORTS)/6_0_eco.rpt DLMAP_REGISTERS=$(A1)/final/registers.txt)
	cat $(A1_REPORTS)/6_0_eco.rpt
	cp $(RESULTS)/6_final.sdc $(A1_RESULTS)/6_1_fill.sdc
	$(call layout_variant,a1,do-6_report do-gds)
	cp $(A1_RESULTS)/6_final.odb $(A1)/final/dlmap.odb
	$(call write_def,$(A1)/final/dlmap.odb,$(A1)/final/dlmap.def)
	$(call write_netlist,$(A1)/final/dlmap.odb,$(A1)/final/dlmap.v)
	cp $(A1_RESULTS)/6_final.gds $@

# A0 against A1: every layer below Metal1 must be equal
a1_xor: $(A1)/final/dlmap.gds
	$(PYTHON_EXE) checks/gds_xor.py $(BUILD)/final/dlmap.gds $< --layers $(KIT_LAYERS) --threads $(THREADS) > $(A1)/final/xor.log 2>&1; \
	status=$$?; cat $(A1)/final/xor.log; exit $$status
