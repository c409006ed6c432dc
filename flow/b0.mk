# B0 layout settings, read after the A0 ones

# placement
export PLACE_DENSITY = 0.68

# timing ECO on the routed database, on extracted wires scaled to each RC extreme
export DLMAP_ECO_DIR = $(DLMAP_BUILD)/eco
export DLMAP_ECO_REPORT = $(DLMAP_BUILD)/eco/eco.rpt
export DLMAP_ECO_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export DLMAP_SRAM_CLOCK_PINS = $(FLOW_DIR)hooks/sram_clock_pins.tcl
export DLMAP_ECO_SETUP_MARGIN = 0.1
export DLMAP_ECO_HOLD_MARGIN = 0.05
