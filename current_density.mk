# average current density on each final layout against the technology LEF's limits: the supply grid from
# sign-off's ir currents, signal and clock nets from its parasitics and workload activity
CURRENT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
CURRENT_LIBS = $(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C)
CURRENT_CLOCKS = clk_core clk_ifft clk_reg
CURRENT_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CURRENT_DIR = $(BUILD)/current_density

# sign-off run folder $(1), final DEF $(2), revision $(3), folder of the three corners' SPEF $(4); sets status=1
# on a miss
current_density = \
	python3 checks/current_density_grid.py --def $(2) $(addprefix --lef ,$(CURRENT_LEFS)) \
	  --current VDD=$(1)/ir/VDD.current.csv --current VSS=$(1)/ir/VSS.current.csv \
	  --report $(CURRENT_DIR)/$(3)_grid.txt --json $(CURRENT_DIR)/$(3)_grid.json || status=1; \
	$(call current_density_nets,$(4),$(2),$(3),$(1)/activity/activity.tcl)

# SPEF folder $(1), final DEF $(2), report name $(3), activity file $(4)
current_density_nets = \
	python3 checks/current_density_nets.py --def $(2) $(addprefix --lef ,$(CURRENT_LEFS)) \
	  $(foreach corner,$(CURRENT_CORNERS),--spef $(1)/$(corner).spef) $(addprefix --liberty ,$(CURRENT_LIBS)) \
	  --activity $(4) --sdc constraints/dlmap.sdc $(addprefix --clock ,$(CURRENT_CLOCKS)) --scan-enable scan_en \
	  --report $(CURRENT_DIR)/$(3)_nets.txt --json $(CURRENT_DIR)/$(3)_nets.json > $(CURRENT_DIR)/$(3)_nets.log 2>&1 \
	  || status=1; grep -A7 '^worst ratio by layer, patches' $(CURRENT_DIR)/$(3)_nets.log; tail -1 $(CURRENT_DIR)/$(3)_nets.log;

# all four revisions, on the folders of a whole sign-off run ('make signoff')
.PHONY: current_density current_density_probe current_density_probe_nets eco1_current_density
current_density:
	mkdir -p $(CURRENT_DIR)
	status=0; \
	$(call current_density,$(BUILD)/signoff/dlmap,$(BUILD)/final/dlmap.def,a0,$(BUILD)/signoff/dlmap/parasitics) \
	$(call current_density,$(BUILD)/signoff/dlmap_a1,$(BUILD)/a1/final/dlmap.def,a1,$(BUILD)/signoff/dlmap_a1/parasitics) \
	$(call current_density,$(BUILD)/signoff/dlmap_b0,$(B0)/final/dlmap.def,b0,$(BUILD)/signoff/dlmap_b0/parasitics) \
	$(call current_density,$(BUILD)/signoff/dlmap_b0_eco1,$(ECO1)/final/dlmap.def,eco1,$(BUILD)/signoff/dlmap_b0_eco1/parasitics) \
	exit $$status

# ECO 1 alone in CI's lane: currents and activity from its power and ir run, which extracts the typical corner
# alone, and the three corners' SPEF from its layout groups' run
eco1_current_density: eco1_gating eco1_layout_signoff
	mkdir -p $(CURRENT_DIR)
	status=0; \
	$(call current_density,$(ECO1)/signoff/power,$(ECO1)/final/dlmap.def,eco1,$(ECO1)/signoff/layout/parasitics) \
	exit $$status

# each check must fail on a bad copy of ECO 1's inputs: the grid check with the worst Metal1 segment's current
# raised ten times, the net check with the core clock's rate raised ten times
PROBE_RUN ?= $(BUILD)/signoff/dlmap_b0_eco1
PROBE_SPEF ?= $(PROBE_RUN)/parasitics
current_density_probe:
	python3 tests/probes/raise_segment.py $(CURRENT_DIR)/eco1_grid.json Metal1 10 $(PROBE_RUN)/ir $(CURRENT_DIR)/probe
	python3 checks/current_density_grid.py --def $(ECO1)/final/dlmap.def $(addprefix --lef ,$(CURRENT_LEFS)) \
	  --current VDD=$(CURRENT_DIR)/probe/VDD.current.csv --current VSS=$(CURRENT_DIR)/probe/VSS.current.csv \
	  > $(CURRENT_DIR)/probe/grid.txt; status=$$?; grep '^over the limit\|^current density' $(CURRENT_DIR)/probe/grid.txt; \
	[ $$status -eq 1 ] && grep -q '^over the limit: ' $(CURRENT_DIR)/probe/grid.txt
	python3 tests/probes/raise_rate.py $(PROBE_RUN)/activity/activity.tcl clk_core 10 $(CURRENT_DIR)/probe/activity.tcl
	$(MAKE) --no-print-directory current_density_probe_nets PROBE_RUN=$(PROBE_RUN) PROBE_SPEF=$(PROBE_SPEF)

current_density_probe_nets:
	status=0; \
	$(call current_density_nets,$(PROBE_SPEF),$(ECO1)/final/dlmap.def,probe/eco1,$(CURRENT_DIR)/probe/activity.tcl) \
	[ $$status -eq 1 ] && grep -q '^nets over their limit' $(CURRENT_DIR)/probe/eco1_nets.txt
