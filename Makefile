BUILD ?= build
DESIGN_FILE ?= design.json
include tools/flow.mk tools/b0.mk tools/eco1.mk
include test.mk
include handoff.mk
include eco/source.mk eco/layout.mk eco/checks.mk
include drc_full.mk b0.mk eco1.mk current_density.mk power_corners.mk abstract_antenna.mk timing_view.mk reset_crossings.mk
include reset_runs.mk

RESULTS = $(BUILD)/layout/results/ihp-sg13g2/dlmap/base
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null || ls rtl/*.sv)
FLOORPLAN_ARGS ?=
DLMAP_VARIANT ?=
VARIANT_SETTINGS = $(wildcard flow/$(DLMAP_VARIANT).mk tools/$(DLMAP_VARIANT).mk)
ROUTE_ECO ?=

.PHONY: synth floorplan place cts route gds FORCE

# a stage runs again only when the content of its inputs changes. the sum is written under a name of its own
# shell, since makes running side by side fingerprint the same stamps.
fingerprint = mkdir -p $(@D); new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(BUILD)/stamps/synth.sum: FORCE
	@$(call fingerprint,$(RTL_FILES) $(wildcard $(DESIGN_FILE)) constraints/dlmap.sdc tools/synth.tcl tools/flow.mk)

$(BUILD)/stamps/floorplan.sum: FORCE | $(BUILD)/synth/dlmap.v
	@$(call fingerprint,$(BUILD)/synth/dlmap.v constraints/dlmap.sdc flow/config.mk flow/floorplan.py flow/pdn.tcl flow/hooks/keep_points.tcl flow/hooks/scan_swap.tcl flow/write_def.tcl tools/flow.mk $(VARIANT_SETTINGS),$(FLOORPLAN_ARGS))

$(BUILD)/stamps/place.sum: FORCE | $(BUILD)/floorplan/dlmap.def
	@$(call fingerprint,$(BUILD)/stamps/floorplan.sum flow/hooks/scan_stitch.tcl flow/hooks/spares.tcl flow/hooks/reset_tree.tcl flow/hooks/io_placement.tcl)

$(BUILD)/stamps/cts.sum: FORCE | $(BUILD)/place/dlmap.def
	@$(call fingerprint,$(BUILD)/stamps/place.sum flow/hooks/cts_repair.tcl flow/hooks/sram_clock_pins.tcl)

$(BUILD)/stamps/route.sum: FORCE | $(BUILD)/cts/dlmap.def
	@$(call fingerprint,$(BUILD)/stamps/cts.sum flow/hooks/global_route.tcl flow/hooks/global_route_repair.tcl)

$(BUILD)/stamps/final.sum: FORCE | $(BUILD)/route/dlmap.def
	@$(call fingerprint,$(BUILD)/stamps/route.sum $(ROUTE_ECO) $(if $(ROUTE_ECO),$(DLMAP_ECO_CLOCK_TREE)))

synth: $(BUILD)/synth/dlmap.v
$(BUILD)/synth/dlmap.v: $(BUILD)/stamps/synth.sum
	$(call synthesize,$(BUILD)/synth,$(DESIGN_FILE))

floorplan: $(BUILD)/floorplan/dlmap.def
$(BUILD)/floorplan/dlmap.def: $(BUILD)/stamps/floorplan.sum
	python3 flow/floorplan.py $(BUILD)/floorplan $(FLOORPLAN_ARGS)
	rm -rf $(BUILD)/layout
	$(call layout,synth)
	$(call layout,do-floorplan)
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan/dlmap.odb
	$(call write_def,$(BUILD)/floorplan/dlmap.odb,$@)

place: $(BUILD)/place/dlmap.def
$(BUILD)/place/dlmap.def: $(BUILD)/stamps/place.sum
	mkdir -p $(@D)
	$(call layout,do-place)
	cp $(RESULTS)/3_place.odb $(BUILD)/place/dlmap.odb
	cp $(RESULTS)/scan_chains.txt $(BUILD)/place/scan_chains.txt
	$(call write_def,$(BUILD)/place/dlmap.odb,$@)

cts: $(BUILD)/cts/dlmap.def
$(BUILD)/cts/dlmap.def: $(BUILD)/stamps/cts.sum
	mkdir -p $(@D)
	$(call layout,do-cts)
	cp $(RESULTS)/4_cts.odb $(BUILD)/cts/dlmap.odb
	$(call write_def,$(BUILD)/cts/dlmap.odb,$@)

route: $(BUILD)/route/dlmap.def
$(BUILD)/route/dlmap.def: $(BUILD)/stamps/route.sum
	mkdir -p $(@D)
	$(call layout,do-route)
	cp $(RESULTS)/5_route.odb $(BUILD)/route/dlmap.odb
	$(call write_def,$(BUILD)/route/dlmap.odb,$@)

gds: $(BUILD)/final/dlmap.gds
$(BUILD)/final/dlmap.gds: $(BUILD)/stamps/final.sum
	mkdir -p $(@D)
ifneq ($(ROUTE_ECO),)
	mkdir -p $(BUILD)/eco
	cp $(BUILD)/route/dlmap.odb $(RESULTS)/5_route.odb
	$(call layout,run RUN_SCRIPT=$(abspath $(ROUTE_ECO))) > $(BUILD)/eco/eco.log 2>&1 || { tail -20 $(BUILD)/eco/eco.log; exit 1; }
	cat $(BUILD)/eco/eco.rpt
	cp $(RESULTS)/5_route.odb $(BUILD)/eco/dlmap.odb
endif
	$(call layout,do-finish)
	$(call layout,do-gds)
	cp $(RESULTS)/6_final.odb $(BUILD)/final/dlmap.odb
	$(call write_def,$(BUILD)/final/dlmap.odb,$(BUILD)/final/dlmap.def)
	cp $(RESULTS)/6_final.gds $@

SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
OPENROAD ?= openroad

# Liberty of one corner: cells $(1), SRAMs $(2)
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_$(2).lib)

CHECKS_DIR = $(BUILD)/checks

# clk_core insertion delay and skew on the routed layout at corner $(1)
check_clock_tree = DLMAP_DEF=$< DLMAP_CORNER=$(1) DLMAP_LEFS="$(LAYOUT_LEFS)" DLMAP_LIBS="$(2)" \
	DLMAP_SDC=constraints/dlmap.sdc DLMAP_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DLMAP_SPEF=$(CHECKS_DIR)/$(1).spef \
	$(OPENROAD) -no_splash -exit -threads $(THREADS) checks/clock_tree.tcl > $(CHECKS_DIR)/clock_tree_$(1).log 2>&1; \
	status=$$?; sed -n '/^clk_core/,$$p' $(CHECKS_DIR)/clock_tree_$(1).log; [ $$status -eq 0 ] || { tail -3 $(CHECKS_DIR)/clock_tree_$(1).log; exit 1; }

# the trees are checked on the routed layout, or on the final one where an ECO follows routing
TREE_DEF ?= $(BUILD)/route/dlmap.def

.PHONY: clock_tree_check picture
clock_tree_check: $(TREE_DEF)
	mkdir -p $(BUILD)/checks
	@$(call check_clock_tree,slow,$(call corner_libs,slow_1p08V_125C,slow_1p08V_125C))
	@$(call check_clock_tree,fast,$(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C))

# depth, insertion delay, recovery and removal of each synchronized reset on the routed layout at corner $(1)
check_reset_tree = DLMAP_DEF=$< DLMAP_CORNER=$(1) DLMAP_LEFS="$(LAYOUT_LEFS)" DLMAP_LIBS="$(2)" \
	DLMAP_SDC=constraints/dlmap.sdc DLMAP_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DLMAP_SPEF=$(CHECKS_DIR)/reset_$(1).spef \
	$(OPENROAD) -no_splash -exit -threads $(THREADS) checks/reset_tree.tcl > $(CHECKS_DIR)/reset_tree_$(1).log 2>&1; \
	status=$$?; sed -n '/^rst_/,$$p' $(CHECKS_DIR)/reset_tree_$(1).log; [ $$status -eq 0 ] || { tail -3 $(CHECKS_DIR)/reset_tree_$(1).log; exit 1; }

# setup slack of every clock gate's enable on the routed layout, func mode, slow corner
.PHONY: gate_enable_check
gate_enable_check: $(TREE_DEF)
	mkdir -p $(CHECKS_DIR)
	DLMAP_DEF=$< DLMAP_CORNER=slow DLMAP_LEFS="$(LAYOUT_LEFS)" DLMAP_LIBS="$(call corner_libs,slow_1p08V_125C,slow_1p08V_125C)" \
	DLMAP_SDC=constraints/dlmap.sdc DLMAP_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DLMAP_SPEF=$(CHECKS_DIR)/enables.spef \
	$(OPENROAD) -no_splash -exit -threads $(THREADS) checks/gate_enables.tcl > $(CHECKS_DIR)/gate_enables.log 2>&1; \
	status=$$?; sed -n '/^gate enables/,/^Startpoint/p' $(CHECKS_DIR)/gate_enables.log | grep -v '^Startpoint\|^\[WARNING'; \
	[ $$status -eq 0 ] || { tail -3 $(CHECKS_DIR)/gate_enables.log; exit 1; }

.PHONY: reset_tree_check
reset_tree_check: $(TREE_DEF)
	mkdir -p $(BUILD)/checks
	@$(call check_reset_tree,slow,$(call corner_libs,slow_1p08V_125C,slow_1p08V_125C))
	@$(call check_reset_tree,fast,$(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C))

picture: $(BUILD)/final/dlmap.png
$(BUILD)/final/dlmap.png: $(BUILD)/final/dlmap.gds
	DLMAP_DEF=$(BUILD)/final/dlmap.def DLMAP_LEFS="$(LAYOUT_LEFS)" DLMAP_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_splash -exit flow/picture.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

.PHONY: floorplan_check
floorplan_check: $(BUILD)/place/dlmap.def
	python3 checks/floorplan_check.py $< --floorplan $(BUILD)/floorplan/floorplan.json --chains $(BUILD)/place/scan_chains.txt --config flow/config.mk --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

.PHONY: spares_check
spares_check: $(BUILD)/place/dlmap.def
	python3 checks/spares.py $< --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
