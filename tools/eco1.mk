# synthesis of the ECO 1 netlist patch $(2) alone, with constraints $(3), into $(1)
synthesize_patch = $(GATESYN) --top eco1_patch --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --threads $(THREADS) --dont-use sg13g2_lgcp_1 --sdc $(3) --same-polarity \
	-o $(1) $(2) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }

# steps $(3) of the stock flow on the ECO 1 variant, worked in $(1), with B0's build folder $(2) and settings
layout_eco1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	OPENROAD_EXE=$(shell command -v $(LAYPNR)) \
	NUM_CORES=$(THREADS) \
	WORK_HOME=$(abspath $(1)) \
	FLOW_VARIANT=eco1 \
	DLMAP_BUILD=$(abspath $(2)) \
	DLMAP_VARIANT=b0 \
	$(3)
