# views of the final layout of each revision for chip integration
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
REVISIONS = a0 a1 b0 eco1
final_dir_a0 = $(BUILD)/final
final_dir_a1 = $(BUILD)/a1/final
final_dir_b0 = $(BUILD)/b0/final
final_dir_eco1 = $(BUILD)/eco1/final

# capacitance scale of each corner's RC extreme
cap_scale_slow_1p08V_125C = 1.12
cap_scale_typ_1p20V_25C = 1.0
cap_scale_fast_1p32V_m40C = 0.88

# the SRAM views have no -40 C corner, so the fast cells go with the -55 C SRAM view
sram_corner_slow_1p08V_125C = slow_1p08V_125C
sram_corner_typ_1p20V_25C = typ_1p20V_25C
sram_corner_fast_1p32V_m40C = fast_1p32V_m55C

.PHONY: handoff
handoff: $(foreach revision,$(REVISIONS),handoff_$(revision)) abstract_antenna_check antenna_top timing_view_check

# write_timing_model counts an input's driving cell into every arc, so the timing views are written without it
$(HANDOFF)/work/undriven.sdc: constraints/dlmap.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@.new
	test $$(($$(wc -l < $<) - $$(wc -l < $@.new))) -eq 1
	mv $@.new $@

# views of revision $(1) from the layout in $(2)
define handoff_views
.PHONY: handoff_$(1)
handoff_$(1): $(HANDOFF)/$(1)/dlmap.gds $(HANDOFF)/$(1)/dlmap.v $(HANDOFF)/$(1)/dlmap.lef \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/dlmap_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/dlmap_$(corner).spef $(HANDOFF)/$(1)/dlmap_$(corner).lib) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/dlmap_shift_$(corner).lib) $(HANDOFF)/$(1)/dlmap_power.csv

$(HANDOFF)/$(1)/dlmap.gds: $(2)/dlmap.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/dlmap.v: $(2)/dlmap.v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/dlmap.lef: $(2)/dlmap.gds $(2)/dlmap.def flow/write_abstract.tcl
	mkdir -p $$(@D) $(HANDOFF)/work/$(1)
	$$(call run_layout_script,flow/write_abstract.tcl,$(HANDOFF)/work/$(1)/dlmap.lef.log,DLMAP_DEF=$(2)/dlmap.def DLMAP_LEFS="$$(LAYOUT_LEFS)" DLMAP_LEF=$$@)

$(HANDOFF)/$(1)/dlmap_%.spef: $(2)/dlmap.gds flow/write_parasitics.tcl
	mkdir -p $$(@D) $(HANDOFF)/work/$(1)
	DLMAP_DEF=$(2)/dlmap.def DLMAP_LEFS="$$(LAYOUT_LEFS)" DLMAP_CAP_SCALE=$$(cap_scale_$$*) DLMAP_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DLMAP_SPEF=$$@ \
	$$(OPENROAD) -no_splash -exit -threads $(THREADS) flow/write_parasitics.tcl > $(HANDOFF)/work/$(1)/dlmap_$$*.spef.log 2>&1 || { tail -20 $(HANDOFF)/work/$(1)/dlmap_$$*.spef.log; exit 1; }

# one corner a session, because with several loaded every view takes the slow clock-to-output
$(HANDOFF)/$(1)/dlmap_%.lib: $(HANDOFF)/$(1)/dlmap_%.spef $(HANDOFF)/work/undriven.sdc flow/write_timing_model.tcl
	$$(call run_layout_script,flow/write_timing_model.tcl,$(HANDOFF)/work/$(1)/dlmap_$$*.lib.log,DLMAP_DEF=$(2)/dlmap.def DLMAP_LEFS="$$(LAYOUT_LEFS)" \
	  DLMAP_LIBS="$$(call corner_libs,$$*,$$(sram_corner_$$*))" DLMAP_SPEF=$$< DLMAP_SDC=$(HANDOFF)/work/undriven.sdc DLMAP_CORNER=$$* DLMAP_LIB=$$@)

# shift mode, with the scan ports timed against the clock of each chain
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/dlmap_shift_$(corner).lib): $(HANDOFF)/$(1)/dlmap_shift_%.lib: \
	$(HANDOFF)/$(1)/dlmap_%.spef $(HANDOFF)/work/undriven.sdc flow/write_timing_model.tcl
	$$(call run_layout_script,flow/write_timing_model.tcl,$(HANDOFF)/work/$(1)/dlmap_shift_$$*.lib.log,DLMAP_DEF=$(2)/dlmap.def DLMAP_LEFS="$$(LAYOUT_LEFS)" \
	  DLMAP_LIBS="$$(call corner_libs,$$*,$$(sram_corner_$$*))" DLMAP_SPEF=$$< DLMAP_SDC=$(HANDOFF)/work/undriven.sdc DLMAP_CORNER=$$* DLMAP_MODE=shift DLMAP_LIB=$$@)

# constraints of each mode as signed off, with the port budgets resolved against the slow corner's tree
$(HANDOFF)/$(1)/dlmap_%.sdc: $(HANDOFF)/$(1)/dlmap_slow_1p08V_125C.spef constraints/dlmap.sdc flow/write_constraints.tcl
	$$(call run_layout_script,flow/write_constraints.tcl,$(HANDOFF)/work/$(1)/dlmap_$$*.sdc.log,DLMAP_DEF=$(2)/dlmap.def DLMAP_LEFS="$$(LAYOUT_LEFS)" \
	  DLMAP_LIBS="$$(call corner_libs,slow_1p08V_125C,slow_1p08V_125C)" DLMAP_SPEF=$$< DLMAP_SDC=constraints/dlmap.sdc DLMAP_MODE=$$* DLMAP_SDC_OUT=$$@)
endef

$(foreach revision,$(REVISIONS),$(eval $(call handoff_views,$(revision),$(final_dir_$(revision)))))
