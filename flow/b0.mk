# B0 layout settings, read after the A0 ones

# placement
export PLACE_DENSITY = 0.68

# clock tree: balanced for skew alone, since the gated branches are up to 0.5 ns deeper than the ungated sinks and
# a tree that spends skew on timing left 0.62 to 0.64 ns of routed skew. the builder keeps every buffer size, because
# each narrower list that was tried (runs b0-gating-1 and b0-gating-tree) balanced worse.
export CTS_ARGS = -sink_clustering_size 8 $(DLMAP_CTS_TOOL_ARGS) -repair_clock_nets $(DLMAP_CTS_SKEW_ONLY)

# timing ECO on the routed database, on extracted wires scaled to each RC extreme
export DLMAP_ECO_DIR = $(DLMAP_BUILD)/eco
export DLMAP_ECO_REPORT = $(DLMAP_BUILD)/eco/eco.rpt
export DLMAP_ECO_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export DLMAP_SRAM_CLOCK_PINS = $(FLOW_DIR)hooks/sram_clock_pins.tcl
export DLMAP_ECO_SETUP_MARGIN = 0.1
export DLMAP_ECO_HOLD_MARGIN = 0.05
export DLMAP_ECO_CLOCK_SKEW = 0.35
